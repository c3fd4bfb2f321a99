// Proportional, integral and feedforward products and the loop integrator.
module cpr_loop_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               error_valid,      // cycle 8
  input  logic [2:0][15:0]   product_error,    // copies of E, cycle 8
  input  logic [1:0][2:0][5:0] gain_one,       // two copies of the digits of KP, KI and KF
  input  logic [1:0][2:0][5:0] gain_two,
  input  logic [1:0][2:0][5:0] gain_negative,
  input  logic [1:0][2:0]      gain_top,
  output logic               loop_valid,       // cycle 9
  output logic [1:0]         proportional_valid, // copies of loop_valid for the NCO's step, one a byte
  output logic signed [15:0] proportional,     // P, 2^-16 turn
  output logic signed [15:0] offset,           // O, 2^-16 turn
  output logic [23:0]        integrator,       // I
  output logic [23:0]        integrator_step   // D of a valid block, else zero
);

  // Gains in the order of the digit ports
  localparam int PROPORTIONAL = 0;
  localparam int INTEGRAL = 1;
  localparam int FEEDFORWARD = 2;
  localparam int SHIFT [3] = '{12, 10, 12};

  // Every row enters the sum with its sign bit inverted, and this constant
  // takes back the sign weights 2^16 to 2^26 of rows 0 to 5 and 2^27 of row 6.
  // No row is then sign-extended.
  localparam logic [27:0] SIGN_CONSTANT = 28'h2AB_0000;

  logic [2:0][27:0]   product_sum;             // E*gain plus rounding, modulo 2^28
  logic signed [17:0] integral_step;           // D, 2^-24 turn per symbol
  logic               product_clk;
  (* dont_touch = "true" *) logic [3:0] step_valid;

  // PRODUCTS
  for (genvar gain = 0; gain < 3; gain++) begin : g_product
    logic [6:0][27:0] rows;
    logic [15:0]      top_row;
    logic [11:0]      negative_bits;
    logic [27:0]      correction;
    logic [15:0]      error;

    assign error = product_error[gain];

    for (genvar digit = 0; digit < 6; digit++) begin : g_row
      logic [16:0] one;
      logic [16:0] two;
      logic [16:0] negative;
      logic [16:0] magnitude;
      logic [16:0] row;

      // low nine bits from copy 0, high eight from copy 1
      assign one = {{8{gain_one[1][gain][digit]}}, {9{gain_one[0][gain][digit]}}};
      assign two = {{8{gain_two[1][gain][digit]}}, {9{gain_two[0][gain][digit]}}};
      assign negative = {{8{gain_negative[1][gain][digit]}}, {9{gain_negative[0][gain][digit]}}};

      assign magnitude = (one & {error[15], error}) | (two & {error, 1'b0});
      assign row = magnitude ^ negative;
      assign rows[digit] = 28'({~row[16], row[15:0]}) << (2 * digit);

      // a negative row is completed by a one at its own least significant bit
      assign negative_bits[2*digit] = gain_negative[0][gain][digit];
      assign negative_bits[2*digit+1] = 1'b0;
    end

    assign top_row = error & {{8{gain_top[1][gain]}}, {8{gain_top[0][gain]}}};
    assign rows[6] = 28'({~top_row[15], top_row[14:0]}) << 12;

    // Rounding, sign and negation constants share one row of the sum.
    assign correction = SIGN_CONSTANT | (28'd1 << (SHIFT[gain] - 1)) | 28'(negative_bits);

    assign product_sum[gain] = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + correction;
  end

  cpr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (error_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    proportional <= product_sum[PROPORTIONAL][27:12];
    integral_step <= product_sum[INTEGRAL][27:10];
    offset <= product_sum[FEEDFORWARD][27:12];
  end

  // INTEGRATOR
  // The valid flag is copied, one copy for each nibble of the step's lower
  // half, one for its upper half and two for the NCO, so that no copy drives
  // more than 16 gates. Each bit of the step feeds three adders.
  for (genvar nibble = 0; nibble < 3; nibble++) begin : g_step
    assign integrator_step[4*nibble+3:4*nibble] = step_valid[nibble] ? integral_step[4*nibble+3:4*nibble] : '0;
  end
  assign integrator_step[23:12] = step_valid[3] ? {{6{integral_step[17]}}, integral_step[17:12]} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      proportional_valid <= '0;
      step_valid <= '0;
      integrator <= '0;
    end else begin
      loop_valid <= error_valid;
      proportional_valid <= {2{error_valid}};
      step_valid <= {4{error_valid}};
      integrator <= integrator + integrator_step;
    end
  end

endmodule
