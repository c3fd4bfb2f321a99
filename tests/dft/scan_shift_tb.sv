`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int PATTERN_BITS = 64;
  localparam int MARK = 16;                 // the walking one, shifted in at this cycle

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  // DESIGN IN SHIFT MODE
  // Every clock runs on the shift clock, the resets are held and the functional inputs are tied low.
`ifdef TOP_LEVEL
  cpr dut (
    .clk       (shift_clk),
    .rst_n     (1'b0),
    .eq_valid  (1'b0),
    .eq_data   ('0),
    .dm_valid  (),
    .dm_data   (),
    .reg_clk   (shift_clk),
    .reg_rst_n (1'b0),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  ('0),
    .reg_wdata ('0),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  cpr_tile dut (
    .clk       (shift_clk),
    .rst_n     (1'b0),
    .sym_valid (1'b0),
    .sym_data  ('0),
    .ph1_valid (1'b0),
    .ph1_base  ('0),
    .ph1_freq  ('0),
    .ph2_valid (1'b0),
    .ph2_base  ('0),
    .ph2_freq  ('0),
    .dly_valid (1'b0),
    .dly_data  ('0),
    .err_valid (),
    .err_sum   (),
    .out_valid (),
    .out_data  (),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERNS
  // The first half of each pattern is a single one among zeros, the second a random word of the
  // chain's own.
  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int                      errors [CHAINS];
  int                      first_error [CHAINS];

  initial begin
    int failed;
    int cycle;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom(), 32'b0};
      pattern[chain][MARK] = 1'b1;
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // SHIFT
    // Bit n of a pattern is driven at the falling edge of cycle n and enters the chain at the next
    // rising edge. scan_out is sampled first, so at cycle n a chain of length L shows bit n - L,
    // inverted when the chain inverts.
    for (cycle = 0; cycle < LONGEST + PATTERN_BITS; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN_BITS) begin
          expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0) begin
        $display("scan shift: chain %0d of %0d flops, %0d of %0d bits wrong, first at cycle %0d",
                 chain, LENGTH[chain], errors[chain], PATTERN_BITS, first_error[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("FAIL scan shift: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("PASS scan shift: %0d chains, %0d flops, %0d bits each at %0.0f ns", CHAINS,
             LENGTH.sum(), PATTERN_BITS, SHIFT_PERIOD);
    $finish;
  end

endmodule
