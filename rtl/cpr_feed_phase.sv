// Broadcast registers of both phase sets, one copy per tile.
module cpr_feed_phase (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             relay_valid,    // cycle -5
  input  logic [7:0][15:0] first_base,     // B1, cycle -4
  input  logic [15:0]      first_freq,     // F[23:8], cycle -4
  input  logic             second_valid,   // cycle 10
  input  logic [7:0][15:0] second_base,    // B2, cycle 10
  input  logic [15:0]      second_freq,    // F2[23:8], cycle 10
  output logic [7:0]       ph1_valid,      // cycle -3
  output logic [7:0][15:0] ph1_base,
  output logic [7:0][15:0] ph1_freq,
  output logic [7:0]       ph2_valid,      // cycle 11
  output logic [7:0][15:0] ph2_base,
  output logic [7:0][15:0] ph2_freq
);

  // The first set takes its valid at cycle -4 once per column, next to the
  // NCO, so no valid or enable flop here drives more than 16 sinks.
  logic [3:0] first_valid;                 // cycle -4
  logic [3:0] first_clk;
  logic [3:0] second_clk;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= '0;
      ph1_valid <= '0;
      ph2_valid <= '0;
    end else begin
      first_valid <= {4{relay_valid}};
      for (int tile = 0; tile < 8; tile++) begin
        ph1_valid[tile] <= first_valid[tile%4];
        ph2_valid[tile] <= second_valid;
      end
    end
  end

  // BROADCAST REGISTERS
  // One gate per column serves the north and the south tile.
  for (genvar column = 0; column < 4; column++) begin : g_column
    cpr_clock_gate u_first_gate (
      .clk       (clk),
      .enable    (first_valid[column]),
      .scan_en   (scan_en),
      .gated_clk (first_clk[column])
    );

    cpr_clock_gate u_second_gate (
      .clk       (clk),
      .enable    (second_valid),
      .scan_en   (scan_en),
      .gated_clk (second_clk[column])
    );

    logic [1:0][15:0] first_base_held;
    logic [1:0][15:0] first_freq_held;
    logic [1:0][15:0] second_base_held;
    logic [1:0][15:0] second_freq_held;

    always_ff @(posedge first_clk[column]) begin
      first_base_held <= {first_base[column+4], first_base[column]};
      first_freq_held <= {2{first_freq}};
    end

    always_ff @(posedge second_clk[column]) begin
      second_base_held <= {second_base[column+4], second_base[column]};
      second_freq_held <= {2{second_freq}};
    end

    assign ph1_base[column] = first_base_held[0];
    assign ph1_base[column+4] = first_base_held[1];
    assign ph1_freq[column] = first_freq_held[0];
    assign ph1_freq[column+4] = first_freq_held[1];
    assign ph2_base[column] = second_base_held[0];
    assign ph2_base[column+4] = second_base_held[1];
    assign ph2_freq[column] = second_freq_held[0];
    assign ph2_freq[column+4] = second_freq_held[1];
  end

endmodule
