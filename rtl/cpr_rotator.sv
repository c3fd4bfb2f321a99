// Complex rotator with rounding to nearest and saturation to 7 bits.
module cpr_rotator (
  input  logic              product_clk,
  input  logic              sum_clk,
  input  logic signed [6:0] in_i,
  input  logic signed [6:0] in_q,
  input  logic signed [8:0] sine,
  input  logic signed [8:0] cosine,
  output logic signed [6:0] out_i,
  output logic signed [6:0] out_q
);

  logic signed [15:0] i_cosine;
  logic signed [15:0] q_sine;
  logic signed [15:0] q_cosine;
  logic signed [15:0] i_sine;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  // A negative sum takes a bias of 127, which makes the arithmetic shift equal
  // to -((128 - v) >> 8) without a second adder.
  function automatic logic signed [6:0] round_saturate(input logic signed [16:0] value);
    logic signed [16:0] biased;
    logic signed [8:0]  rounded;
    biased = value + (value[16] ? 17'sd127 : 17'sd128);
    rounded = 9'(biased >>> 8);
    if (rounded > 9'sd63) begin
      return 7'sd63;
    end else if (rounded < -9'sd64) begin
      return -7'sd64;
    end
    return rounded[6:0];
  endfunction

  // PRODUCTS
  always_ff @(posedge product_clk) begin
    i_cosine <= in_i * cosine;
    q_sine <= in_q * sine;
    q_cosine <= in_q * cosine;
    i_sine <= in_i * sine;
  end

  // SUMS, ROUNDING AND SATURATION
  assign sum_i = i_cosine + q_sine;
  assign sum_q = q_cosine - i_sine;

  always_ff @(posedge sum_clk) begin
    out_i <= round_saturate(sum_i);
    out_q <= round_saturate(sum_q);
  end

endmodule
