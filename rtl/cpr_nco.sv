// Loop frequency, phase accumulator and the first set of tile base phases.
module cpr_nco
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               relay_valid,       // cycle -5
  input  logic [1:0]         proportional_valid, // cycle 9, one copy a byte of the step
  input  logic signed [15:0] proportional,      // P
  input  logic [23:0]        integrator,        // I
  input  logic [23:0]        integrator_step,
  input  logic signed [15:0] freq_offset,
  output logic [23:0]        phase,             // acc, cycle -4
  output logic [23:0]        frequency,         // F, cycle -4
  output logic [7:0][15:0]   base_phase,        // B1, from acc and F at cycle -4
  output logic [31:0]        block_count
);

  (* dont_touch = "true" *) logic [2:0] block_valid; // cycle -4, one copy per half of the step and one for the count
  logic [23:PHASE_LSB] phase_high;
  logic [23:0] frequency_per_tile;              // LANES*F, cycle -4
  logic [23:0] block_step;
  logic [23:0] loop_step;

  // ACCUMULATOR AND FREQUENCY
  // Both close in one cycle. A block with eq_valid low moves neither. F is
  // summed from I and its step in one adder instead of from the new I, to
  // keep the integrator path to a single carry chain.
  // LANES*F is held beside F and loaded from the same terms at the same edge,
  // so the base phases and the block step need no constant multiply of F.
  assign block_step[11:0] = block_valid[0] ? {frequency_per_tile[8:0], 3'b000} : '0;
  assign block_step[23:12] = block_valid[1] ? frequency_per_tile[20:9] : '0;
  assign loop_step[7:0] = '0;
  assign loop_step[15:8] = proportional_valid[0] ? proportional[7:0] : '0;
  assign loop_step[23:16] = proportional_valid[1] ? proportional[15:8] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= '0;
      phase_high <= '0;
      frequency <= '0;
      frequency_per_tile <= '0;
      block_count <= '0;
    end else begin
      block_valid <= {3{relay_valid}};
      phase_high <= phase_high + block_step[23:PHASE_LSB] + loop_step[23:PHASE_LSB];
      frequency <= integrator + integrator_step + {freq_offset, 8'h00};
      frequency_per_tile <= 24'(LANES * integrator) + 24'(LANES * integrator_step) + 24'(LANES * {freq_offset, 8'h00});
      block_count <= block_count + 32'(block_valid[2]);
    end
  end

  assign phase = {phase_high, PHASE_LSB'(0)};

  // TILE BASE PHASES
  for (genvar tile = 0; tile < 8; tile++) begin : g_base
    logic [23:0] tile_phase;

    assign tile_phase = phase + 24'(frequency_per_tile * 24'(tile));
    assign base_phase[tile] = tile_phase[23:8];
  end

endmodule
