// 16QAM decision of one rotated symbol.
module cpr_slicer (
  input  logic signed [6:0] symbol_i,
  input  logic signed [6:0] symbol_q,
  output logic signed [2:0] decision_i,
  output logic signed [2:0] decision_q
);

  // 2 * (y >>> 5) + 1 is the top two bits of y with a one below them
  assign decision_i = {symbol_i[6:5], 1'b1};
  assign decision_q = {symbol_q[6:5], 1'b1};

endmodule
