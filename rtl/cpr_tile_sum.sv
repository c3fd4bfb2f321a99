// Sum of the lane errors of one tile.
module cpr_tile_sum
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               error_valid,
  input  logic signed [9:0]  errors [LANES],
  output logic               sum_valid,
  output logic signed [12:0] sum
);

  logic signed [12:0] total;

  always_comb begin
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 13'(errors[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= error_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum <= total;
  end

endmodule
