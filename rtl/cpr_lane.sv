// One lane: phase, both rotations, decision and phase error.
module cpr_lane #(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic              first_valid,    // phase input registers, cycle -2
  input  logic [15:0]       first_base,
  input  logic [15:0]       first_freq,
  input  logic              symbol_valid,   // tile input register, cycle 0
  input  logic [13:0]       symbol,
  output logic              error_valid,    // cycle 4
  output logic signed [9:0] error,

  input  logic              second_valid,   // second phase input registers, cycle 12
  input  logic [15:0]       second_base,
  input  logic [15:0]       second_freq,
  input  logic              delayed_valid,  // delayed symbol register, cycle 14
  input  logic [13:0]       delayed_symbol,
  output logic              result_valid,   // cycle 16
  output logic [13:0]       result
);

  logic              first_phase_valid;     // cycle -1
  logic              product_valid;         // cycle 1
  logic              rotated_valid;         // cycle 2
  logic              detector_valid;        // cycle 3
  logic              second_phase_valid;    // cycle 13
  logic              second_product_valid;  // cycle 15

  logic              first_phase_clk;
  logic              first_sincos_clk;
  logic              product_clk;
  logic              rotated_clk;
  logic              detector_clk;
  logic              error_clk;
  logic              second_phase_clk;
  logic              second_sincos_clk;
  logic              second_product_clk;
  logic              result_clk;

  logic [15:7]       first_phase;
  logic [15:7]       second_phase;
  logic [8:0]        first_sine;      // sign and magnitude
  logic [8:0]        first_cosine;
  logic [8:0]        second_sine;
  logic [8:0]        second_cosine;
  logic signed [6:0] rotated_i;
  logic signed [6:0] rotated_q;
  logic signed [2:0] decision_i;
  logic signed [2:0] decision_q;
  logic signed [6:0] result_i;
  logic signed [6:0] result_q;

  // VALID FLAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      first_phase_valid <= 1'b0;
      product_valid <= 1'b0;
      rotated_valid <= 1'b0;
      detector_valid <= 1'b0;
      error_valid <= 1'b0;
      second_phase_valid <= 1'b0;
      second_product_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      first_phase_valid <= first_valid;
      product_valid <= symbol_valid;
      rotated_valid <= product_valid;
      detector_valid <= rotated_valid;
      error_valid <= detector_valid;
      second_phase_valid <= second_valid;
      second_product_valid <= delayed_valid;
      result_valid <= second_product_valid;
    end
  end

  // CLOCK GATES
  cpr_clock_gate u_first_phase_gate (
    .clk       (clk),
    .enable    (first_valid),
    .scan_en   (scan_en),
    .gated_clk (first_phase_clk)
  );

  cpr_clock_gate u_first_sincos_gate (
    .clk       (clk),
    .enable    (first_phase_valid),
    .scan_en   (scan_en),
    .gated_clk (first_sincos_clk)
  );

  cpr_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (symbol_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  cpr_clock_gate u_rotated_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (rotated_clk)
  );

  cpr_clock_gate u_detector_gate (
    .clk       (clk),
    .enable    (rotated_valid),
    .scan_en   (scan_en),
    .gated_clk (detector_clk)
  );

  cpr_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (detector_valid),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  cpr_clock_gate u_second_phase_gate (
    .clk       (clk),
    .enable    (second_valid),
    .scan_en   (scan_en),
    .gated_clk (second_phase_clk)
  );

  cpr_clock_gate u_second_sincos_gate (
    .clk       (clk),
    .enable    (second_phase_valid),
    .scan_en   (scan_en),
    .gated_clk (second_sincos_clk)
  );

  cpr_clock_gate u_second_product_gate (
    .clk       (clk),
    .enable    (delayed_valid),
    .scan_en   (scan_en),
    .gated_clk (second_product_clk)
  );

  cpr_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (second_product_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  // LANE PHASE
  cpr_lane_phase #(
    .INDEX (INDEX)
  ) u_lane_phase (
    .first_clk    (first_phase_clk),
    .first_base   (first_base),
    .first_freq   (first_freq),
    .first_phase  (first_phase),
    .second_clk   (second_phase_clk),
    .second_base  (second_base),
    .second_freq  (second_freq),
    .second_phase (second_phase)
  );

  // FIRST ROTATION AND PHASE ERROR
  cpr_sincos u_first_sincos (
    .clk    (first_sincos_clk),
    .phase  (first_phase),
    .sine   (first_sine),
    .cosine (first_cosine)
  );

  cpr_rotator u_first_rotator (
    .product_clk (product_clk),
    .sum_clk     (rotated_clk),
    .in_i        (symbol[13:7]),
    .in_q        (symbol[6:0]),
    .sine        (first_sine),
    .cosine      (first_cosine),
    .out_i       (rotated_i),
    .out_q       (rotated_q)
  );

  cpr_slicer u_slicer (
    .symbol_i   (rotated_i),
    .symbol_q   (rotated_q),
    .decision_i (decision_i),
    .decision_q (decision_q)
  );

  cpr_phase_detector u_phase_detector (
    .product_clk (detector_clk),
    .error_clk   (error_clk),
    .symbol_i    (rotated_i),
    .symbol_q    (rotated_q),
    .decision_i  (decision_i),
    .decision_q  (decision_q),
    .error       (error)
  );

  // SECOND ROTATION
  cpr_sincos u_second_sincos (
    .clk    (second_sincos_clk),
    .phase  (second_phase),
    .sine   (second_sine),
    .cosine (second_cosine)
  );

  cpr_rotator u_second_rotator (
    .product_clk (second_product_clk),
    .sum_clk     (result_clk),
    .in_i        (delayed_symbol[13:7]),
    .in_q        (delayed_symbol[6:0]),
    .sine        (second_sine),
    .cosine      (second_cosine),
    .out_i       (result_i),
    .out_q       (result_q)
  );

  assign result = {result_i, result_q};

endmodule
