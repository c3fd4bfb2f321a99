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

  logic              capture_valid;        // cycle 7, for error_valid
  // Copies of capture_valid, one for each byte of E and of its three copies,
  // so that no copy drives more than 16 gates. The attribute keeps synthesis
  // from joining them.
  (* dont_touch = "true" *) logic [7:0] capture_copy;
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
      capture_copy <= '0;
      error_valid <= 1'b0;
      error_sum <= '0;
    end else begin
      capture_valid <= err_valid[0];
      capture_copy <= {8{err_valid[0]}};
      error_valid <= capture_valid;
      if (capture_copy[0]) begin
        error_sum[7:0] <= total[7:0];
      end
      if (capture_copy[1]) begin
        error_sum[15:8] <= total[15:8];
      end
    end
  end

  // The copies are read only behind error_valid, so they need no reset.
  for (genvar product = 0; product < 3; product++) begin : g_copy
    always_ff @(posedge clk) begin
      if (capture_copy[2 + 2 * product]) begin
        error_copy[product][7:0] <= total[7:0];
      end
      if (capture_copy[3 + 2 * product]) begin
        error_copy[product][15:8] <= total[15:8];
      end
    end
  end

  assign product_error = error_copy;

endmodule
