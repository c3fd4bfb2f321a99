// Phases of one lane for both rotations.
module cpr_lane_phase #(
  parameter int INDEX = 0
) (
  input  logic        first_clk,
  input  logic [15:0] first_base,
  input  logic [15:0] first_freq,
  output logic [15:7] first_phase,
  input  logic        second_clk,
  input  logic [15:0] second_base,
  input  logic [15:0] second_freq,
  output logic [15:7] second_phase
);

  localparam logic [15:0] MULTIPLIER = 16'(INDEX);

  logic [15:0] first_sum;
  logic [15:0] second_sum;

  // The sine table reads phase bits 15 to 7 alone, and only those are
  // registered.
  assign first_sum = first_base + first_freq * MULTIPLIER;
  assign second_sum = second_base + second_freq * MULTIPLIER;

  always_ff @(posedge first_clk) begin
    first_phase <= first_sum[15:7];
  end

  always_ff @(posedge second_clk) begin
    second_phase <= second_sum[15:7];
  end

endmodule
