// Carrier recovery tile of LANES lanes, registered at every port.
module cpr_tile
  import cpr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                sym_valid,
  input  logic [14*LANES-1:0] sym_data,
  input  logic                ph1_valid,
  input  logic [15:0]         ph1_base,
  input  logic [15:0]         ph1_freq,
  input  logic                ph2_valid,
  input  logic [15:0]         ph2_base,
  input  logic [15:0]         ph2_freq,
  input  logic                dly_valid,
  input  logic [14*LANES-1:0] dly_data,
  output logic                err_valid,
  output logic [12:0]         err_sum,
  output logic                out_valid,
  output logic [14*LANES-1:0] out_data,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  // The valid flags and phase inputs are registered once for every four lanes
  // to hold each copy to 16 sinks. Synthesis must keep these copies and the
  // lanes' own valid flags, which it would otherwise merge.
  localparam int LANES_PER_COPY = 4;
  localparam int COPIES = (LANES + LANES_PER_COPY - 1) / LANES_PER_COPY;

  logic                reset;                       // third stage of the reset pipeline

  logic                first_valid [COPIES];        // cycle -2
  logic [15:0]         first_base [COPIES];
  logic [15:0]         first_freq [COPIES];
  logic                symbol_valid [COPIES];       // cycle 0
  logic [14*LANES-1:0] symbol_data;
  logic                second_valid [COPIES];       // cycle 12
  logic [15:0]         second_base [COPIES];
  logic [15:0]         second_freq [COPIES];
  logic                delayed_valid [COPIES];      // cycle 14
  logic [14*LANES-1:0] delayed_data;

  logic                lane_error_valid [LANES];
  logic signed [9:0]   lane_error [LANES];
  logic                lane_result_valid [LANES];
  logic [13:0]         lane_result [LANES];
  logic                sum_valid;
  logic signed [12:0]  sum;

  // RESET STAGE
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
  end

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      if (reset) begin
        first_valid[copy] <= 1'b0;
        symbol_valid[copy] <= 1'b0;
        second_valid[copy] <= 1'b0;
        delayed_valid[copy] <= 1'b0;
      end else begin
        first_valid[copy] <= ph1_valid;
        symbol_valid[copy] <= sym_valid;
        second_valid[copy] <= ph2_valid;
        delayed_valid[copy] <= dly_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      first_base[copy] <= ph1_base;
      first_freq[copy] <= ph1_freq;
      second_base[copy] <= ph2_base;
      second_freq[copy] <= ph2_freq;
    end
    symbol_data <= sym_data;
    delayed_data <= dly_data;
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cpr_lane #(
      .INDEX (lane)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .first_valid    (first_valid[lane / LANES_PER_COPY]),
      .first_base     (first_base[lane / LANES_PER_COPY]),
      .first_freq     (first_freq[lane / LANES_PER_COPY]),
      .symbol_valid   (symbol_valid[lane / LANES_PER_COPY]),
      .symbol         (symbol_data[14*lane +: 14]),
      .error_valid    (lane_error_valid[lane]),
      .error          (lane_error[lane]),
      .second_valid   (second_valid[lane / LANES_PER_COPY]),
      .second_base    (second_base[lane / LANES_PER_COPY]),
      .second_freq    (second_freq[lane / LANES_PER_COPY]),
      .delayed_valid  (delayed_valid[lane / LANES_PER_COPY]),
      .delayed_symbol (delayed_data[14*lane +: 14]),
      .result_valid   (lane_result_valid[lane]),
      .result         (lane_result[lane])
    );
  end

  // TILE ERROR SUM
  cpr_tile_sum u_tile_sum (
    .clk         (clk),
    .reset       (reset),
    .error_valid (lane_error_valid[0]),
    .errors      (lane_error),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  // OUTPUT REGISTERS
  // Both outputs are cleared while their valid is low, to keep stale lane
  // values and unknowns away from the top.
  always_ff @(posedge clk) begin
    if (reset) begin
      err_valid <= 1'b0;
      err_sum <= '0;
    end else begin
      err_valid <= sum_valid;
      err_sum <= sum_valid ? sum : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= lane_result_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (reset || !lane_result_valid[lane]) begin
        out_data[14*lane +: 14] <= '0;
      end else begin
        out_data[14*lane +: 14] <= lane_result[lane];
      end
    end
  end

  // SCAN
  assign scan_out = '0;

endmodule
