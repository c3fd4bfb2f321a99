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

  logic signed [9:0] difference;   // yq * di - yi * dq, -384 to 384

  // PRODUCTS AND DIFFERENCE
  always_ff @(posedge product_clk) begin
    difference <= 10'(symbol_q * decision_i) - 10'(symbol_i * decision_q);
  end

  // LANE ERROR
  // The error stage only delays the difference, which the products stage has time to form.
  always_ff @(posedge error_clk) begin
    error <= difference;
  end

endmodule
