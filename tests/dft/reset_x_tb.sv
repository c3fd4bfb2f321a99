`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD = 0.941;
  localparam int RESET_EDGES = 8;           // low time of each reset, in edges of its own clock
  localparam int RUN_EDGES = 64;            // core edges checked after rst_n rises

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_valid = 1'bx;                  // unknown until rst_n rises, then low
  int   core_edges = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) core_edges++;

  // RECORD OF UNKNOWNS
  int      samples [string];
  int      unknown [string];
  realtime first_unknown [string];

  function automatic void sample(string name, logic is_unknown);
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown[name] = 0;
    end
    samples[name]++;
    if (is_unknown) begin
      if (unknown[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endfunction

  // DESIGN
  // Data inputs stay unknown throughout and valid inputs until their reset ends, since the design
  // must ignore both. scan_en is low for functional mode. Each output is sampled at every falling
  // edge of its clock, from the edge after the stated reset entry latency (E6 for the core, R3 for
  // the register block, E2 inside the tile) until the end of the run.
`ifdef TOP_LEVEL
  localparam realtime REG_CLK_PERIOD = 4.0;
  localparam int CORE_ENTRY = 6;
  localparam int REGISTER_ENTRY = 3;
  localparam int REGISTER_CHAIN = 18;       // the one chain on reg_clk

  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         register_request = 1'bx;   // unknown until reg_rst_n rises, then low
  int           register_edges = 0;

  cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_valid  (core_valid),
    .eq_data   ('x),
    .dm_valid  (),
    .dm_data   (),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (register_request),
    .reg_we    (1'bx),
    .reg_addr  ('x),
    .reg_wdata ('x),
    .reg_ack   (),
    .reg_rdata (),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  always @(posedge reg_clk) register_edges++;

  initial begin
    repeat (RESET_EDGES) @(posedge reg_clk);
    reg_rst_n <= 1'b1;
    register_request <= 1'b0;
  end

  always @(negedge clk) begin
    if (core_edges >= CORE_ENTRY) begin
      sample("dm_valid", $isunknown(dut.dm_valid));
      sample("dm_data", $isunknown(dut.dm_data));
      for (int chain = 0; chain < REGISTER_CHAIN; chain++) begin
        sample($sformatf("scan_out[%0d]", chain), $isunknown(dut.scan_out[chain]));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (register_edges >= REGISTER_ENTRY) begin
      sample("reg_ack", $isunknown(dut.reg_ack));
      sample("reg_rdata", $isunknown(dut.reg_rdata));
      sample($sformatf("scan_out[%0d]", REGISTER_CHAIN), $isunknown(dut.scan_out[REGISTER_CHAIN]));
    end
  end
`else
  localparam int CORE_ENTRY = 2;

  logic         reg_rst_n = 1'b1;          // the tile has no register port

  cpr_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .sym_valid (core_valid),
    .sym_data  ('x),
    .ph1_valid (core_valid),
    .ph1_base  ('x),
    .ph1_freq  ('x),
    .ph2_valid (core_valid),
    .ph2_base  ('x),
    .ph2_freq  ('x),
    .dly_valid (core_valid),
    .dly_data  ('x),
    .err_valid (),
    .err_sum   (),
    .out_valid (),
    .out_data  (),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  ()
  );

  always @(negedge clk) begin
    if (core_edges >= CORE_ENTRY) begin
      sample("err_valid", $isunknown(dut.err_valid));
      sample("err_sum", $isunknown(dut.err_sum));
      sample("out_valid", $isunknown(dut.out_valid));
      sample("out_data", $isunknown(dut.out_data));
      for (int chain = 0; chain < $bits(dut.scan_out); chain++) begin
        sample($sformatf("scan_out[%0d]", chain), $isunknown(dut.scan_out[chain]));
      end
    end
  end
`endif

  // CORE RESET
  initial begin
    repeat (RESET_EDGES) @(posedge clk);
    rst_n <= 1'b1;
    core_valid <= 1'b0;
  end

  // RESULT
  initial begin
    int failed;
    int total;

    wait (rst_n && reg_rst_n);
    repeat (RUN_EDGES) @(posedge clk);
    @(negedge clk);
    failed = 0;
    total = 0;
    foreach (samples[name]) begin
      total += samples[name];
      if (unknown[name] != 0) begin
        $display("reset x: %s unknown in %0d of %0d samples, first at %0.3f ns", name,
                 unknown[name], samples[name], first_unknown[name]);
        failed++;
      end
    end
    if (failed != 0 || total == 0) begin
      $display("FAIL reset x: %0d of %0d outputs unknown once reset took effect", failed, samples.num());
      $fatal(1);
    end
    $display("PASS reset x: %0d outputs known in all %0d samples", samples.num(), total);
    $finish;
  end

endmodule
