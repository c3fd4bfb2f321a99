// Sine and cosine of a 16-bit phase from the quarter-wave table.
module cpr_sincos
  import cpr_pkg::*;
(
  input  logic              clk,
  input  logic [15:7]       phase,   // bits 6 to 0 do not change the index
  output logic [8:0]        sine,    // sign and magnitude
  output logic [8:0]        cosine   // sign and magnitude
);

  logic [1:0]        quadrant;
  logic [6:0]        index;             // 0 to 64
  logic [7:0]        near_value;        // T[n]
  logic [7:0]        far_value;         // T[64-n]
  logic [7:0]        sine_magnitude;
  logic [7:0]        cosine_magnitude;

  // TABLE LOOKUP
  assign quadrant = phase[15:14];

  // The index (phase[13:0] + 128) >> 8 is written as the upper bits plus the
  // rounding bit, so synthesis can see that it never passes 64.
  assign index = {1'b0, phase[13:8]} + 7'(phase[7]);
  assign near_value = SINE_TABLE[index];
  assign far_value = SINE_TABLE[7'd64 - index];

  // QUADRANT FOLDING
  assign sine_magnitude = quadrant[0] ? far_value : near_value;
  assign cosine_magnitude = quadrant[0] ? near_value : far_value;

  // The rotator applies the sign, so no negation is needed here.
  always_ff @(posedge clk) begin
    sine <= {quadrant[1], sine_magnitude};
    cosine <= {quadrant[1] ^ quadrant[0], cosine_magnitude};
  end

endmodule
