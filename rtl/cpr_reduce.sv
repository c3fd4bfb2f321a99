// Capture and sum of the eight tile error sums.
module cpr_reduce (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [7:0]        err_valid,     // cycle 6
  input  logic [7:0][12:0]  err_sum,
  output logic              error_valid,   // cycle 8
  output logic signed [15:0] error_sum,    // E, held from the last valid block
  output logic [2:0][15:0]  product_error  // copies of E, one for each product
);

  logic              capture_valid;        // cycle 7
  logic [7:0]        capture_clk;
  logic signed [12:0] capture_sum [8];
  logic signed [15:0] total;

  // Every product reads its own copy of E, so no bit of E drives all three
  // multipliers. The attribute keeps synthesis from joining the copies.
  (* dont_touch = "true" *) logic [2:0][15:0] error_copy;

  // CAPTURE
  for (genvar tile = 0; tile < 8; tile++) begin : g_capture
    cpr_clock_gate u_gate (
      .clk       (clk),
      .enable    (err_valid[tile]),
      .scan_en   (scan_en),
      .gated_clk (capture_clk[tile])
    );

    logic signed [12:0] held;

    always_ff @(posedge capture_clk[tile]) begin
      held <= err_sum[tile];
    end

    assign capture_sum[tile] = held;
  end

  // SUM OF EIGHT TILES
  always_comb begin
    total = '0;
    for (int tile = 0; tile < 8; tile++) begin
      total = total + 16'(capture_sum[tile]);
    end
  end

  // E has an enable instead of a gate, because its reset must act while no
  // block is valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      error_valid <= 1'b0;
      error_sum <= '0;
    end else begin
      capture_valid <= err_valid[0];
      error_valid <= capture_valid;
      if (capture_valid) begin
        error_sum <= total;
      end
    end
  end

  // The copies are read only behind error_valid, so they need no reset.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      error_copy <= {3{total}};
    end
  end

  assign product_error = error_copy;

endmodule
