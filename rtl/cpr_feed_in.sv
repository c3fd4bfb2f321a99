// Input registers on the west edge and the feeders to the tiles and macros.
module cpr_feed_in
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     eq_valid,
  input  logic [14*8*LANES-1:0]    eq_data,
  output logic                     relay_valid,   // cycle -5, on its way to the NCO
  output logic [7:0]               sym_valid,     // cycle -1
  output logic [7:0][14*LANES-1:0] sym_data       // cycle -1, also the macro write data
);

  localparam int TILE_BITS = 14 * LANES;
  localparam int STAGES = 5;

  // Stage 0 is the input register (cycle -6) and stage 5 the last feeder
  // (cycle -1). Valid flags are kept once per column.
  logic [STAGES:0][3:0]  valid;
  logic                  nco_input_valid;
  logic [STAGES:0][7:0]  enable;
  logic [STAGES:0][7:0]  gated_clk;
  logic [TILE_BITS-1:0]  source [STAGES+1][8];
  logic [TILE_BITS-1:0]  data [STAGES+1][8];

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      nco_input_valid <= 1'b0;
      relay_valid <= 1'b0;
    end else begin
      valid[0] <= {4{eq_valid}};
      for (int stage = 1; stage <= STAGES; stage++) begin
        valid[stage] <= valid[stage-1];
      end
      nco_input_valid <= eq_valid;
      relay_valid <= nco_input_valid;
    end
  end

  // DATA STAGES
  // The input register is gated by the port's own valid, and each feeder by
  // the valid of the stage before it, one gate per tile.
  for (genvar tile = 0; tile < 8; tile++) begin : g_tile
    assign enable[0][tile] = eq_valid;

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_enable
      assign enable[stage][tile] = valid[stage-1][tile%4];
    end

    for (genvar stage = 0; stage <= STAGES; stage++) begin : g_stage
      cpr_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable[stage][tile]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk[stage][tile])
      );
    end

    assign source[0][tile] = eq_data[tile*TILE_BITS +: TILE_BITS];

    for (genvar stage = 1; stage <= STAGES; stage++) begin : g_source
      assign source[stage][tile] = data[stage-1][tile];
    end

    for (genvar stage = 0; stage <= STAGES; stage++) begin : g_data
      logic [TILE_BITS-1:0] held;

      always_ff @(posedge gated_clk[stage][tile]) begin
        held <= source[stage][tile];
      end

      assign data[stage][tile] = held;
    end

    // OUTPUTS
    assign sym_valid[tile] = valid[STAGES][tile%4];
    assign sym_data[tile] = data[STAGES][tile];
  end

endmodule
