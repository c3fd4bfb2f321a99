// Proportional, integral and feedforward products and the loop integrator.
module cpr_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               error_valid,      // cycle 8
  input  logic signed [15:0] error_sum,        // E
  input  logic [11:0]        kp,
  input  logic [11:0]        ki,
  input  logic [11:0]        kf,
  output logic               loop_valid,       // cycle 9
  output logic signed [15:0] proportional,     // P, 2^-16 turn
  output logic signed [15:0] offset,           // O, 2^-16 turn
  output logic [23:0]        integrator,       // I
  output logic [23:0]        integrator_step   // D of a valid block, else zero
);

  logic signed [28:0] proportional_product;
  logic signed [28:0] integral_product;
  logic signed [28:0] offset_product;
  logic signed [28:0] proportional_rounded;
  logic signed [28:0] integral_rounded;
  logic signed [28:0] offset_rounded;
  logic signed [17:0] integral_step;           // D, 2^-24 turn per symbol
  logic               product_clk;

  // PRODUCTS
  assign proportional_product = error_sum * $signed({1'b0, kp});
  assign integral_product = error_sum * $signed({1'b0, ki});
  assign offset_product = error_sum * $signed({1'b0, kf});

  assign proportional_rounded = (proportional_product + 29'sd2048) >>> 12;
  assign integral_rounded = (integral_product + 29'sd512) >>> 10;
  assign offset_rounded = (offset_product + 29'sd2048) >>> 12;

  cpr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (error_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    proportional <= proportional_rounded[15:0];
    integral_step <= integral_rounded[17:0];
    offset <= offset_rounded[15:0];
  end

  // INTEGRATOR
  assign integrator_step = loop_valid ? 24'(integral_step) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      integrator <= '0;
    end else begin
      loop_valid <= error_valid;
      integrator <= integrator + integrator_step;
    end
  end

endmodule
