// Two-flop synchronizer for one level signal.
module cpr_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;  // samples the foreign signal and may go metastable

  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
