// Feedforward offset and the second set of tile base phases.
module cpr_ffe
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               relay_valid,       // cycle -5
  input  logic [23:0]        phase,             // acc, cycle -4
  input  logic [23:0]        frequency,         // F, cycle -4
  input  logic               loop_valid,        // cycle 9
  input  logic signed [15:0] offset,            // O, cycle 9
  output logic               block_valid,       // cycle 10
  output logic [23:0]        second_frequency,  // F2, cycle 10
  output logic [7:0][15:0]   base_phase         // B2, from acc2 and F2 at cycle 10
);

  // acc and F of a block are delayed from cycle -4 to cycle 9, where the
  // block's own error and offset join them.
  localparam int DELAY = 13;

  logic [DELAY-1:0] delay_valid;                // cycles -4 to 8
  logic [DELAY:1]   delay_clk;
  logic [23:0]      delay_phase [DELAY+1];
  logic [23:0]      delay_frequency [DELAY+1];
  logic [23:PHASE_LSB] second_phase_high;      // acc2, cycle 10
  logic [23:0]      second_phase;
  logic [23:0]      second_frequency_per_tile;  // LANES*F2, cycle 10
  logic             second_clk;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
      block_valid <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], relay_valid};
      block_valid <= loop_valid;
    end
  end

  // PHASE DELAY
  assign delay_phase[0] = phase;
  assign delay_frequency[0] = frequency;

  for (genvar stage = 1; stage <= DELAY; stage++) begin : g_delay
    cpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (delay_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (delay_clk[stage])
    );

    logic [23:PHASE_LSB] held_phase;
    logic [23:0] held_frequency;

    always_ff @(posedge delay_clk[stage]) begin
      held_phase <= delay_phase[stage-1][23:PHASE_LSB];
      held_frequency <= delay_frequency[stage-1];
    end

    assign delay_phase[stage] = {held_phase, PHASE_LSB'(0)};
    assign delay_frequency[stage] = held_frequency;
  end

  // OFFSET
  // The offset moves the phase only. The frequency passes unchanged.
  cpr_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (loop_valid),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_phase_high <= delay_phase[DELAY][23:PHASE_LSB] + {offset, (8 - PHASE_LSB)'(0)};
    second_frequency <= delay_frequency[DELAY];
    second_frequency_per_tile <= 24'(LANES * delay_frequency[DELAY]);
  end

  assign second_phase = {second_phase_high, PHASE_LSB'(0)};

  // TILE BASE PHASES
  for (genvar tile = 0; tile < 8; tile++) begin : g_base
    logic [23:0] tile_phase;

    assign tile_phase = second_phase + 24'(second_frequency_per_tile * 24'(tile));
    assign base_phase[tile] = tile_phase[23:8];
  end

endmodule
