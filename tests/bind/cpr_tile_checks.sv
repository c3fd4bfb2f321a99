`timescale 1ps/1ps

package cpr_tile_check_pkg;

  localparam int REPORT_LIMIT = 20;
  localparam int MINIMUM_TILE_CYCLES = 800;

  int     faults = 0;
  longint tile_cycles = 0;
  longint lane_cycles = 0;

  function automatic void report(string message);
    faults++;
    if (faults <= REPORT_LIMIT)
      $error("%s", message);
  endfunction

endpackage

// TILE PORT CHECK
// The tile registers its rst_n once, so it is in reset at the edge after the port is sampled low.
module cpr_tile_check
  import cpr_ref_pkg::*;
  import cpr_tile_check_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sym_valid,
  input  logic                ph1_valid,
  input  logic                ph2_valid,
  input  logic                dly_valid,
  input  logic                out_valid,
  input  logic [14*LANES-1:0] out_data,
  input  logic                first_out_valid    // out_valid of u_tile0
);

  localparam int DEPTH = 6;

  // port values by cycle, the current one in bit 0
  logic [DEPTH-1:0] run_history = '1;
  logic [DEPTH-1:0] sym_history = '0;
  logic [DEPTH-1:0] ph1_history = '0;
  logic [DEPTH-1:0] ph2_history = '0;
  logic [DEPTH-1:0] dly_history = '0;
  int               low_cycles = 0;
  longint           clk_edges = 0;

  logic             armed = 1'b0;
  logic [9:0]       lane_enable = '0;         // in the gate order of cpr_lane_check
  logic             expected;

  // a flag sampled k edges ago, cleared by the tile's reset at any edge since
  function automatic logic delayed(logic [DEPTH-1:0] history, int edges);
    logic value;
    value = history[edges];
    for (int back = 2; back <= edges + 1; back++)
      value = value & run_history[back];
    return value;
  endfunction

  always @(posedge clk)
    clk_edges++;

  always @(negedge clk) begin
    run_history = {run_history[DEPTH-2:0], rst_n};
    sym_history = {sym_history[DEPTH-2:0], sym_valid};
    ph1_history = {ph1_history[DEPTH-2:0], ph1_valid};
    ph2_history = {ph2_history[DEPTH-2:0], ph2_valid};
    dly_history = {dly_history[DEPTH-2:0], dly_valid};

    // nothing is judged until the whole history lies inside a reset
    low_cycles = (rst_n === 1'b0) ? low_cycles + 1 : 0;
    if (low_cycles >= DEPTH)
      armed = 1'b1;

    lane_enable = {delayed(ph1_history, 1), delayed(ph1_history, 2),
                   delayed(sym_history, 1), delayed(sym_history, 2),
                   delayed(sym_history, 3), delayed(sym_history, 4),
                   delayed(ph2_history, 1), delayed(ph2_history, 2),
                   delayed(dly_history, 1), delayed(dly_history, 2)};

    if (armed) begin
      tile_cycles++;
      expected = delayed(dly_history, 4);
      if ($isunknown(expected) || out_valid !== expected)
        report($sformatf("clk edge %0d: %m: out_valid %b, but dly_valid four edges earlier gives %b",
                         clk_edges, out_valid, expected));
      if (out_valid === 1'b0 && out_data !== '0)
        report($sformatf("clk edge %0d: %m: out_data 0x%0h while out_valid is low", clk_edges, out_data));
      if (out_valid !== first_out_valid)
        report($sformatf("clk edge %0d: %m: out_valid %b, u_tile0 has %b", clk_edges, out_valid, first_out_valid));
    end
  end

endmodule

// u_tile0 is found by name from inside each tile, upward through the top.
bind cpr_tile cpr_tile_check u_tile_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .sym_valid       (sym_valid),
  .ph1_valid       (ph1_valid),
  .ph2_valid       (ph2_valid),
  .dly_valid       (dly_valid),
  .out_valid       (out_valid),
  .out_data        (out_data),
  .first_out_valid (u_tile0.out_valid)
);

// LANE GATE CHECK
// The enables and the tile check's expectation are both taken at the falling edge, and compared at
// the next rising edge so that neither depends on the order of the two checks.
module cpr_lane_check
  import cpr_tile_check_pkg::*;
(
  input  logic       clk,
  input  logic       armed,
  input  logic [9:0] expected,
  input  logic [9:0] enable
);

  localparam string GATES [10] = '{"result", "second product", "second sine and cosine", "second phase",
                                   "error", "detector", "rotated", "product", "first sine and cosine",
                                   "first phase"};

  logic [9:0] sampled;
  longint     clk_edges = 0;
  longint     sampled_edge;

  always @(negedge clk) begin
    sampled = enable;
    sampled_edge = clk_edges;
  end

  always @(posedge clk) begin
    clk_edges++;
    if (armed) begin
      lane_cycles++;
      for (int gate = 0; gate < 10; gate++)
        if ($isunknown(expected[gate]) || sampled[gate] !== expected[gate])
          report($sformatf("clk edge %0d: %m: enable of the %s gate %b, expected %b from the tile's inputs",
                           sampled_edge, GATES[gate], sampled[gate], expected[gate]));
    end
  end

endmodule

// u_tile_check is the check bound into the lane's own tile, found by name upward from the lane.
bind cpr_lane cpr_lane_check u_gate_check (
  .clk      (clk),
  .armed    (u_tile_check.armed),
  .expected (u_tile_check.lane_enable),
  .enable   ({u_first_phase_gate.enable, u_first_sincos_gate.enable,
              u_product_gate.enable, u_rotated_gate.enable, u_detector_gate.enable, u_error_gate.enable,
              u_second_phase_gate.enable, u_second_sincos_gate.enable,
              u_second_product_gate.enable, u_result_gate.enable})
);

// SUMMARY
module cpr_tile_check_summary;

  import cpr_ref_pkg::*;
  import cpr_tile_check_pkg::*;

  final begin
    $display("check tile ports: %0d tile cycles of out_valid and out_data checked", tile_cycles);
    $display("check lane clock gates: %0d lane cycles of ten enables checked", lane_cycles);
    if (tile_cycles < MINIMUM_TILE_CYCLES || lane_cycles < MINIMUM_TILE_CYCLES * LANES)
      $error("tile checks: too few cycles checked for the run to count");
    if (faults != 0)
      $error("tile checks: %0d faults", faults);
  end

endmodule

bind cpr cpr_tile_check_summary u_tile_check_summary ();
