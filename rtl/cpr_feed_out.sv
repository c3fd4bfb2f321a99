// Output relay and output registers on the east edge.
module cpr_feed_out
  import cpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [7:0]               out_valid,   // cycle 17
  input  logic [7:0][14*LANES-1:0] out_data,
  output logic                     dm_valid,    // cycle 19
  output logic [14*8*LANES-1:0]    dm_data
);

  localparam int TILE_BITS = 14 * LANES;

  logic [7:0]           relay_valid;            // cycle 18
  logic [7:0]           relay_clk;
  logic [TILE_BITS-1:0] relay_data [8];

  // RELAY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= '0;
    end else begin
      relay_valid <= out_valid;
    end
  end

  for (genvar tile = 0; tile < 8; tile++) begin : g_relay
    cpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (out_valid[tile]),
      .scan_en   (scan_en),
      .gated_clk (relay_clk[tile])
    );

    logic [TILE_BITS-1:0] held;

    always_ff @(posedge relay_clk[tile]) begin
      held <= out_data[tile];
    end

    assign relay_data[tile] = held;
  end

  // OUTPUT REGISTERS
  // The relay holds stale data between blocks, so each tile's symbols are
  // cleared here whenever its relay valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_data <= '0;
    end else begin
      dm_valid <= relay_valid[0];
      for (int tile = 0; tile < 8; tile++) begin
        dm_data[tile*TILE_BITS +: TILE_BITS] <= relay_valid[tile] ? relay_data[tile] : '0;
      end
    end
  end

endmodule
