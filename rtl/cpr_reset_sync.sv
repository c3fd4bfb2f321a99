// Reset synchronizers and the core reset pipeline.
module cpr_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       reg_clk,
  input  logic       reg_rst_n,
  output logic [7:0] tile_rst_n,       // second stage, one per tile
  output logic       west_rst_n,       // third stage, feeders
  output logic       spine_rst_n,      // third stage, loop, phases and delay line
  output logic       east_rst_n,       // third stage, output registers
  output logic       cdc_rst_n,        // third stage, core side of the crossings
  output logic       reg_block_rst_n
);

  logic       core_synced;
  logic       core_first;             // first stage, southwest corner
  logic [3:0] group_second;           // second stage of the top's own groups

  // SYNCHRONIZERS
  cpr_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_synced)
  );

  cpr_sync u_reg_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_block_rst_n)
  );

  // CORE PIPELINE
  // The tiles register their own third stage, so every core register enters
  // and leaves reset at the same edge.
  always_ff @(posedge clk) begin
    core_first <= core_synced;
    tile_rst_n <= {8{core_first}};
    group_second <= {4{core_first}};
    west_rst_n <= group_second[0];
    spine_rst_n <= group_second[1];
    east_rst_n <= group_second[2];
    cdc_rst_n <= group_second[3];
  end

endmodule
