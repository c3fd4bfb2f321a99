// Decision-directed phase error of one lane.
module cpr_phase_detector (
  input  logic              product_clk,
  input  logic              error_clk,
  input  logic signed [6:0] symbol_i,
  input  logic signed [6:0] symbol_q,
  input  logic signed [2:0] decision_i,
  input  logic signed [2:0] decision_q,
  output logic signed [9:0] error
);

  logic signed [8:0] q_by_decision_i;   // yq * di, -192 to 192
  logic signed [8:0] i_by_decision_q;   // yi * dq

  // PRODUCTS
  always_ff @(posedge product_clk) begin
    q_by_decision_i <= symbol_q * decision_i;
    i_by_decision_q <= symbol_i * decision_q;
  end

  // LANE ERROR
  always_ff @(posedge error_clk) begin
    error <= q_by_decision_i - i_by_decision_q;
  end

endmodule
