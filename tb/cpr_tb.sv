`timescale 1ps/1ps

module cpr_tb;

  import cpr_ref_pkg::*;

  localparam int SYMBOLS = 8 * LANES;
  localparam int BUS = 14 * SYMBOLS;
  localparam real TWO_PI = 6.283185307179586;
  localparam longint REG_PERIOD_PS = 4000;
  localparam int ACK_TIMEOUT = 8;
  localparam int REPORT_LIMIT = 20;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_KP          = 8'h04;
  localparam logic [7:0] ADDR_KI          = 8'h05;
  localparam logic [7:0] ADDR_KF          = 8'h06;
  localparam logic [7:0] ADDR_FREQ_OFFSET = 8'h07;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_FREQ        = 8'h11;
  localparam logic [7:0] ADDR_BLOCKS      = 8'h12;
  localparam logic [7:0] ADDR_ERROR       = 8'h13;
  localparam logic [31:0] ID_VALUE = {24'h435052, 8'(LANES)};

  // CASE FILE WORDS
  localparam int CASE_SEED          = 0;
  localparam int CASE_BLOCKS        = 1;
  localparam int CASE_CARRIER_FREQ  = 2;   // 2^-32 turn per symbol
  localparam int CASE_CARRIER_PHASE = 3;   // 2^-32 turn
  localparam int CASE_NOISE         = 4;   // peak, in LSB
  localparam int CASE_VALID         = 5;   // chance of a valid cycle, in 1/256
  localparam int CASE_KP            = 6;
  localparam int CASE_KI            = 7;
  localparam int CASE_KF            = 8;
  localparam int CASE_FREQ_OFFSET   = 9;
  localparam int CASE_STEP          = 10;  // 2^-32 turn
  localparam int CASE_EVENT_BLOCK   = 11;
  localparam int CASE_EVENT_LENGTH  = 12;
  localparam int CASE_KP_LATER      = 13;
  localparam int CASE_KI_LATER      = 14;
  localparam int CASE_KF_LATER      = 15;
  localparam int CASE_FREQ_OFFSET_LATER = 16;
  localparam int CASE_SER_LIMIT     = 17;  // decision errors allowed per 10^6 symbols
  localparam int CASE_CARRIER_FREQ_LATER = 18;
  localparam int CASE_EVENT_BLOCK_LATER  = 19;

  // PORTS
  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           eq_valid = 1'b0;
  logic [BUS-1:0] eq_data = '0;
  wire            dm_valid;
  wire  [BUS-1:0] dm_data;
  logic           reg_clk = 1'b0;
  logic           reg_rst_n = 1'b0;
  logic           reg_req = 1'b0;
  logic           reg_we = 1'b0;
  logic [7:0]     reg_addr = '0;
  logic [31:0]    reg_wdata = '0;
  wire            reg_ack;
  wire  [31:0]    reg_rdata;
  logic           scan_en = 1'b0;
  logic [18:0]    scan_in = '0;
  wire  [18:0]    scan_out;

  wire            model_dm_valid;
  wire  [BUS-1:0] model_dm_data;
  wire            model_reg_ack;
  wire  [31:0]    model_reg_rdata;

  cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data),
    .dm_valid  (dm_valid),
    .dm_data   (dm_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  cpr_ref model (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data),
    .dm_valid  (model_dm_valid),
    .dm_data   (model_dm_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (model_reg_ack),
    .reg_rdata (model_reg_rdata)
  );

  // RUN STATE
  string       test_name = "workload";
  logic [31:0] case_words [32];
  int          errors = 0;
  bit          core_check = 1'b0;
  bit          reg_check = 1'b0;
  bit          reset_timing_check = 1'b0;
  longint      core_compares = 0;
  longint      block_compares = 0;
  longint      reg_compares = 0;
  longint      status_compares = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s: %s", test_name, message);
  endfunction

  // CLOCKS
  // Both clocks come from one loop, which moves a reg_clk rise by 1 ps when it would meet a clk rise.
  // Coincident edges would leave the order of the crossing flops to the simulator.
  real    period_ns = 0.941;
  bit     clk_enable = 1'b1;
  longint clk_edges = 0;

  initial begin
    longint high_ps;
    longint low_ps;
    longint now_ps;
    longint clk_next_ps;
    longint reg_next_ps;
    longint next_ps;
    bit     clk_rose;

    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = longint'(period_ns * 1000.0) / 2;
    low_ps = longint'(period_ns * 1000.0) - high_ps;
    now_ps = 0;
    clk_next_ps = 1000;
    reg_next_ps = 1700;
    forever begin
      next_ps = (clk_next_ps < reg_next_ps) ? clk_next_ps : reg_next_ps;
      #(next_ps - now_ps);
      now_ps = next_ps;
      clk_rose = 1'b0;
      if (clk_next_ps == now_ps) begin
        if (clk) begin
          clk = 1'b0;
          clk_next_ps += low_ps;
        end else begin
          clk = clk_enable;
          clk_rose = clk_enable;
          clk_next_ps += high_ps;
        end
      end
      if (reg_next_ps == now_ps) begin
        if (reg_clk) begin
          reg_clk = 1'b0;
          reg_next_ps += REG_PERIOD_PS / 2;
        end else if (clk_rose) begin
          reg_next_ps += 1;
        end else begin
          reg_clk = 1'b1;
          reg_next_ps += REG_PERIOD_PS / 2;
        end
      end
    end
  end

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: the run did not finish in 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // STIMULUS
  logic [31:0] prng = 32'h1;
  logic [31:0] carrier_phase = '0;
  logic [31:0] carrier_freq = '0;
  logic [31:0] step_phase = '0;
  int          step_block = -1;
  real         noise = 0.0;
  int          valid_chance = 256;
  int          valid_period = 0;     // cycles, zero for random gaps
  bit          traffic_on = 1'b0;
  bit          track_blocks = 1'b0;
  int          sent_blocks = 0;
  logic [BUS-1:0] sent_symbols [$];
  logic [BUS-1:0] sent_inputs [$];
  longint      sent_edges [$];

  function automatic logic [31:0] random_word();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic real uniform();
    return real'(random_word()) / 4294967296.0;
  endfunction

  function automatic logic [6:0] clip(real value);
    int rounded;
    rounded = int'($floor(value + 0.5));
    if (rounded > 63)
      rounded = 63;
    if (rounded < -64)
      rounded = -64;
    return 7'(rounded);
  endfunction

  function automatic logic [BUS-1:0] next_block(output logic [BUS-1:0] symbols);
    logic [BUS-1:0] block;
    int  level_i;
    int  level_q;
    real angle;
    real cosine;
    real sine;
    if (sent_blocks == step_block)
      carrier_phase += step_phase;
    for (int k = 0; k < SYMBOLS; k++) begin
      level_i = 32 * int'(random_word() & 3) - 48;
      level_q = 32 * int'(random_word() & 3) - 48;
      angle = TWO_PI * real'(carrier_phase) / 4294967296.0;
      cosine = $cos(angle);
      sine = $sin(angle);
      block[14*k +: 14] = {clip(level_i * cosine - level_q * sine + noise * (2.0 * uniform() - 1.0)),
                           clip(level_i * sine + level_q * cosine + noise * (2.0 * uniform() - 1.0))};
      symbols[14*k +: 14] = {7'(level_i), 7'(level_q)};
      carrier_phase += carrier_freq;
    end
    sent_blocks++;
    return block;
  endfunction

  function automatic bit valid_cycle();
    if (valid_period > 0)
      return clk_edges % valid_period == 0;
    return valid_chance >= 256 || int'(random_word() & 255) < valid_chance;
  endfunction

  always @(negedge clk) begin
    logic [BUS-1:0] symbols;
    if (traffic_on && valid_cycle()) begin
      eq_valid = 1'b1;
      eq_data = next_block(symbols);
      if (track_blocks) begin
        sent_symbols.push_back(symbols);
        sent_inputs.push_back(eq_data);
        sent_edges.push_back(clk_edges + 1);
      end
    end else begin
      eq_valid = 1'b0;
      for (int w = 0; w < (BUS + 31) / 32; w++)
        eq_data = {eq_data[BUS-33:0], random_word()};
    end
  end

  // CORE MONITOR
  longint      reg_edges = 0;
  longint      low_edges = 0;
  longint      high_edges = 0;
  longint      reset_position = 0;   // edges since E1, which counts as 1
  logic        first_accepted = 1'b0;
  longint      x6_reg_edge = -1;     // reg_clk edges before the last X6
  longint      first_delivery = -1;
  longint      last_delivery = -1;
  int          delivered_blocks = 0;
  int          ser_skip = 0;
  longint      ser_symbols = 0;
  longint      ser_errors = 0;
  longint      identity_faults = 0;
  int          loop_block = -1;

  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n) begin
      if (high_edges != 0)
        low_edges = 0;
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges == 6) begin
        first_accepted = eq_valid;
        x6_reg_edge = reg_edges;
      end
    end
    reset_position = low_edges + high_edges;
  end

  function automatic void report_data_mismatch();
    int differing;
    int lane;
    differing = 0;
    lane = -1;
    for (int k = 0; k < SYMBOLS; k++)
      if (dm_data[14*k +: 14] !== model_dm_data[14*k +: 14]) begin
        differing++;
        if (lane < 0)
          lane = k;
      end
    if (dm_valid !== model_dm_valid)
      fail($sformatf("clk edge %0d: dm_valid %b, model %b", clk_edges, dm_valid, model_dm_valid));
    if (lane >= 0)
      fail($sformatf("clk edge %0d (output block %0d): %0d lanes differ, lane %0d expected I %0d Q %0d, got I %0d Q %0d",
                     clk_edges, delivered_blocks, differing, lane,
                     $signed(model_dm_data[14*lane+7 +: 7]), $signed(model_dm_data[14*lane +: 7]),
                     $signed(dm_data[14*lane+7 +: 7]), $signed(dm_data[14*lane +: 7])));
  endfunction

  function automatic void score_block();
    logic [BUS-1:0] symbols;
    logic [BUS-1:0] inputs;
    longint         sampled;
    bit             turned;
    int             yi;
    int             yq;
    if (!track_blocks || sent_symbols.size() == 0) begin
      if (track_blocks)
        fail($sformatf("clk edge %0d: a block left that was never sent", clk_edges));
      return;
    end
    symbols = sent_symbols.pop_front();
    inputs = sent_inputs.pop_front();
    sampled = sent_edges.pop_front();
    if (clk_edges != sampled + 25)
      fail($sformatf("output block %0d left at clk edge %0d, sampled at edge %0d: latency %0d, not 25",
                     delivered_blocks, clk_edges, sampled, clk_edges - sampled));

    // decisions against the sent symbols
    if (delivered_blocks >= ser_skip)
      for (int k = 0; k < SYMBOLS; k++) begin
        yi = int'($signed(dm_data[14*k+7 +: 7]));
        yq = int'($signed(dm_data[14*k +: 7]));
        ser_symbols++;
        if (16 * (2 * (yi >>> 5) + 1) != int'($signed(symbols[14*k+7 +: 7]))
            || 16 * (2 * (yq >>> 5) + 1) != int'($signed(symbols[14*k +: 7])))
          ser_errors++;
      end

    // phase step: unturned before the step, then the first block turned on every lane
    if (step_block >= 0) begin
      if (delivered_blocks < step_block && dm_data !== inputs) begin
        identity_faults++;
        fail($sformatf("output block %0d: the loop at rest must pass symbols unchanged", delivered_blocks));
      end
      if (delivered_blocks >= step_block && loop_block < 0) begin
        turned = 1'b1;
        for (int k = 0; k < SYMBOLS; k++)
          if (dm_data[14*k +: 14] === inputs[14*k +: 14])
            turned = 1'b0;
        if (turned)
          loop_block = delivered_blocks;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (core_check) begin
      core_compares++;
      if (dm_valid !== model_dm_valid || dm_data !== model_dm_data)
        report_data_mismatch();
      if (reset_timing_check) begin
        if (reset_position == 5 && dm_valid !== 1'b1)
          fail($sformatf("clk edge %0d: dm_valid fell at E5, before the core enters reset at E6", clk_edges));
        if (reset_position >= 6 && high_edges <= 30 && (dm_valid !== 1'b0 || dm_data !== '0))
          fail($sformatf("clk edge %0d: dm_ bus not zero at %s%0d", clk_edges,
                         high_edges == 0 ? "E" : "X", high_edges == 0 ? low_edges : high_edges));
        if (reset_position >= 6 && high_edges == 31 && dm_valid !== first_accepted)
          fail($sformatf("clk edge %0d: dm_valid %b at X31, but eq_valid was %b at X6, the first edge out of reset",
                         clk_edges, dm_valid, first_accepted));
      end
      if (dm_valid === 1'b1) begin
        block_compares++;
        if (first_delivery < 0)
          first_delivery = clk_edges;
        last_delivery = clk_edges;
        score_block();
        delivered_blocks++;
      end
    end
  end

  // REGISTER MONITOR
  logic        sampled_we;
  logic [7:0]  sampled_addr;

  always @(posedge reg_clk) begin
    reg_edges++;
    sampled_we = reg_we;
    sampled_addr = reg_addr;
  end

  function automatic bit is_status(logic [7:0] addr);
    return addr >= ADDR_STATUS && addr <= ADDR_ERROR;
  endfunction

  always @(negedge reg_clk) begin
    string fault;
    if (reg_check) begin
      reg_compares++;
      if (reg_ack !== model_reg_ack) begin
        fail($sformatf("reg_clk edge: reg_ack %b, model %b (address 0x%02h)", reg_ack, model_reg_ack, sampled_addr));
      end else if (reg_ack === 1'b1 && sampled_we === 1'b0) begin
        if (is_status(sampled_addr))
          status_compares++;
        fault = (sampled_addr == ADDR_STATUS) ? model.core_down_fault(reg_rdata[0]) : "";
        if (sampled_addr == ADDR_STATUS && reg_rdata[31:1] !== model_reg_rdata[31:1])
          fail($sformatf("read of STATUS returned 0x%08h, expected 0x%08h apart from CORE_DOWN", reg_rdata, model_reg_rdata));
        else if (fault != "")
          fail($sformatf("read of STATUS returned 0x%08h: %s", reg_rdata, fault));
        else if (sampled_addr != ADDR_STATUS && reg_rdata !== model_reg_rdata)
          fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", sampled_addr, reg_rdata, model_reg_rdata));
      end else if (reg_rdata !== 32'd0) begin
        fail($sformatf("reg_rdata 0x%08h outside a read acknowledge", reg_rdata));
      end
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT);
    if (reg_ack !== 1'b1)
      fail($sformatf("no acknowledge for %s of 0x%02h in %0d cycles", write ? "write" : "read", addr, ACK_TIMEOUT));
    value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, addr, data, ignored);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'hA5A5_5A5A, value);
  endtask

  task automatic read_expect(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: read of 0x%02h returned 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic status_flags(output logic core_down, output logic sync);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    core_down = value[0];
    sync = value[1];
  endtask

  task automatic wait_sync(input string what);
    logic core_down;
    logic sync;
    int   reads;
    reads = 0;
    do begin
      status_flags(core_down, sync);
      reads++;
    end while (!(sync === 1'b1 && core_down === 1'b0) && reads < 40);
    if (!(sync === 1'b1 && core_down === 1'b0))
      fail($sformatf("%s: SYNC did not rise within %0d status reads", what, reads));
  endtask

  task automatic configure(input logic [11:0] kp, input logic [11:0] ki, input logic [11:0] kf,
                           input logic [15:0] freq_offset);
    reg_write(ADDR_KP, {20'd0, kp});
    reg_write(ADDR_KI, {20'd0, ki});
    reg_write(ADDR_KF, {20'd0, kf});
    reg_write(ADDR_FREQ_OFFSET, {16'd0, freq_offset});
    read_expect(ADDR_KP, {20'd0, kp}, "KP readback");
    read_expect(ADDR_KI, {20'd0, ki}, "KI readback");
    read_expect(ADDR_KF, {20'd0, kf}, "KF readback");
    read_expect(ADDR_FREQ_OFFSET, {16'd0, freq_offset}, "FREQ_OFFSET readback");
    wait_sync("settings copy");
  endtask

  task automatic status_sweep();
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    reg_read(ADDR_FREQ, value);
    reg_read(ADDR_BLOCKS, value);
    reg_read(ADDR_ERROR, value);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(negedge reg_clk);
  endtask

  task automatic stream(input int blocks);
    traffic_on = 1'b1;
    while (sent_blocks < blocks) begin
      status_sweep();
      reg_cycles(8);
    end
  endtask

  // RUNS
  task automatic run_workload();
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    track_blocks = 1'b1;
    stream(case_words[CASE_BLOCKS]);
  endtask

  task automatic run_phase_step();
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    step_block = case_words[CASE_EVENT_BLOCK];
    step_phase = case_words[CASE_STEP];
    track_blocks = 1'b1;
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_BLOCKS]);
  endtask

  task automatic run_core_reset();
    logic        core_down;
    logic        sync;
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    reset_timing_check = 1'b1;
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);

    // core reset with traffic running, register writes inside it
    @(negedge clk);
    rst_n = 1'b0;
    fork
      core_cycles(case_words[CASE_EVENT_LENGTH]);
      begin
        reg_cycles(3);
        reg_write(ADDR_KF, case_words[CASE_KF_LATER]);
        reg_write(ADDR_FREQ_OFFSET, case_words[CASE_FREQ_OFFSET_LATER]);
        read_expect(ADDR_KF, {20'd0, case_words[CASE_KF_LATER][11:0]}, "KF written during core reset");
        read_expect(ADDR_FREQ_OFFSET, {16'd0, case_words[CASE_FREQ_OFFSET_LATER][15:0]},
                    "FREQ_OFFSET written during core reset");
        reg_cycles(16);
        status_sweep();
        status_flags(core_down, sync);
        if (core_down !== 1'b1)
          fail("CORE_DOWN must be high while the core is in reset");
      end
    join
    @(negedge clk);
    rst_n = 1'b1;

    // out of reset
    wait_sync("copy after core reset");
    read_expect(ADDR_KF, {20'd0, case_words[CASE_KF_LATER][11:0]}, "KF after core reset");
    stream(case_words[CASE_BLOCKS]);
  endtask

  task automatic run_reg_reset();
    int          edges;
    bit          acknowledged;
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);

    // reset entry: a read sampled at R2 is served
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_KP;
    @(negedge reg_clk);
    if (reg_ack !== 1'b1 || reg_rdata !== {20'd0, case_words[CASE_KP][11:0]})
      fail($sformatf("a read sampled at R2 must be served: ack %b data 0x%08h", reg_ack, reg_rdata));

    // a write held through the reset is acknowledged at Y3 and not before
    reg_we = 1'b1;
    reg_addr = ADDR_KF;
    reg_wdata = case_words[CASE_KF_LATER];
    edges = 0;
    acknowledged = 1'b0;
    repeat (case_words[CASE_EVENT_LENGTH]) begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b0)
        fail("a request was acknowledged during register reset");
    end
    reg_rst_n = 1'b1;
    while (!acknowledged && edges < 8) begin
      @(negedge reg_clk);
      edges++;
      acknowledged = (reg_ack === 1'b1);
    end
    if (edges != 3 || !acknowledged)
      fail($sformatf("a request held through register reset was acknowledged at Y%0d, not Y3", edges));
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // the write at Y3 holds off the copy of the reset values, so the core gets both in one set
    read_expect(ADDR_KF, {20'd0, case_words[CASE_KF_LATER][11:0]}, "KF written at Y3");
    read_expect(ADDR_KP, 32'h100, "KP after register reset");
    read_expect(ADDR_KI, 32'h004, "KI after register reset");
    read_expect(ADDR_FREQ_OFFSET, 32'h0, "FREQ_OFFSET after register reset");
    wait_sync("copy after register reset");
    reg_cycles(20);
    reg_write(ADDR_KP, case_words[CASE_KP]);
    reg_write(ADDR_FREQ_OFFSET, case_words[CASE_FREQ_OFFSET_LATER]);
    read_expect(ADDR_FREQ_OFFSET, {16'd0, case_words[CASE_FREQ_OFFSET_LATER][15:0]}, "FREQ_OFFSET after register reset");
    wait_sync("second copy after register reset");
    stream(case_words[CASE_BLOCKS]);
  endtask

  // SYNC AFTER A SHORT CORE RESET
  // SYNC may read high until the first push that the core starts after X6 lands. A read returns the
  // flag as it stood before its acknowledging edge, so a read acknowledged later than this many
  // reg_clk edges after X6 must find it low, unless it has been seen low already.
  localparam int SYNC_STALE_EDGES = 10;
  localparam int SYNC_POLLS = 24;

  task automatic run_reset_pulse();
    logic [31:0] value;
    logic        core_down;
    logic        sync;
    bit          sync_fell;
    bit          sync_late;
    longint      offset;
    longint      low_offset;
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    reset_timing_check = 1'b1;
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);

    // short core reset with traffic running, then no traffic
    @(negedge clk);
    rst_n = 1'b0;
    x6_reg_edge = -1;
    core_cycles(case_words[CASE_EVENT_LENGTH]);
    rst_n = 1'b1;
    traffic_on = 1'b0;

    // No block was accepted after the reset, so the pushed status holds none. A push taken before E6
    // can still land and raise SYNC, so wait until the first push after X6 has landed.
    wait (x6_reg_edge >= 0);
    reg_cycles(SYNC_STALE_EDGES);
    wait_sync("copy after the reset pulse");
    read_expect(ADDR_ERROR, 32'd0, "ERROR after a core reset with no block since");
    read_expect(ADDR_BLOCKS, 32'd0, "BLOCKS after a core reset with no block since");
    stream(case_words[CASE_EVENT_BLOCK_LATER]);

    // Second reset at the edge after a push starts. The core enters reset five edges later, before
    // the register side can take the push, which needs at least two reg_clk periods.
    wait (model.stat_req === 1'b0);
    wait (model.stat_req === 1'b1);
    @(negedge clk);
    rst_n = 1'b0;
    x6_reg_edge = -1;
    core_cycles(case_words[CASE_EVENT_LENGTH]);
    rst_n = 1'b1;
    traffic_on = 1'b0;
    wait (model.core_running === 1'b0);
    @(negedge clk);
    if (model.stat_req_sync === 2'b00 || model.stat_ack !== 1'b0)
      fail("the core reset did not meet a push in the register side's synchronizer");

    // status around the landing of the push in flight
    repeat (3)
      reg_read(ADDR_BLOCKS, value);

    // SYNC until the first push after X6 lands
    sync_fell = 1'b0;
    sync_late = 1'b0;
    repeat (SYNC_POLLS) begin
      status_flags(core_down, sync);
      offset = reg_edges - x6_reg_edge;
      if (sync === 1'b0 && x6_reg_edge >= 0 && !sync_fell) begin
        sync_fell = 1'b1;
        low_offset = offset;
      end
      if (sync !== 1'b0 && !sync_fell && !sync_late && x6_reg_edge >= 0 && offset > SYNC_STALE_EDGES) begin
        sync_late = 1'b1;
        fail($sformatf("SYNC read high %0d reg_clk edges after X6, with no low read since", offset));
      end
    end
    if (!sync_fell)
      fail("SYNC never read low after the core reset");
    else
      $display("check SYNC after the core reset: first read low %0d reg_clk edges after X6, high allowed up to %0d",
               low_offset, SYNC_STALE_EDGES);

    // No block was accepted after the reset, so the status of the push that follows the copy holds none.
    wait_sync("copy after the core reset");
    read_expect(ADDR_ERROR, 32'd0, "ERROR after a core reset with no block since");
    read_expect(ADDR_BLOCKS, 32'd0, "BLOCKS after a core reset with no block since");
    stream(case_words[CASE_BLOCKS]);
  endtask

  // clk stops once the first synchronizer stage holds a copy request
  task automatic stop_in_copy();
    reg_write(ADDR_FREQ_OFFSET, case_words[CASE_FREQ_OFFSET_LATER]);
    @(posedge reg_clk);
    @(posedge clk);
    clk_enable = 1'b0;
    @(negedge reg_clk);
    if (model.set_req_sync !== 2'b01 || model.set_ack !== 1'b0)
      fail("clk did not stop with the copy request in the first synchronizer stage alone");
  endtask

  // A copy would start at the next reg_clk edge unless a write lands there
  function automatic bit copy_starts_next();
    return model.reg_running && !model.set_req && !model.set_ack_sync[1] && model.set_pending
           && model.core_running_sync[1];
  endfunction

  // A short core reset lands just after the register side has seen set_ack, and clk stops between X5
  // and X6 while the core's synchronizer still holds the acknowledged request, so the reset keeps
  // set_ack. The register side then drops set_req, and no copy may start until the core has been
  // seen to drop set_ack, which needs clk. After the restart the core answers nothing at X6, and a
  // write at the edge at which the pending copy would start holds that copy off for one edge, so the
  // core goes from the reset values straight to the set of that write.
  localparam int STOP_EDGES = 16;

  task automatic write_at_copy_start();
    logic [15:0] copied;
    logic [15:0] written;
    logic        core_down;
    logic        sync;
    int          polls;
    int          ready_edges;
    copied = case_words[CASE_FREQ_OFFSET][15:0];
    written = case_words[CASE_FREQ_OFFSET_LATER][15:0];

    // copy of one offset, the other written while it is in flight
    reg_write(ADDR_FREQ_OFFSET, {16'd0, copied});
    fork
      reg_write(ADDR_FREQ_OFFSET, {16'd0, written});
      begin
        wait (model.set_ack === 1'b1);
        wait (model.set_ack_sync[0] === 1'b1);
        @(negedge clk);
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        wait (high_edges == 5);
        clk_enable = 1'b0;
        @(negedge clk);
        if (model.set_req_sync[1] !== 1'b1 || model.set_ack !== 1'b1)
          fail("clk did not stop before X6 with the acknowledged request in the core's synchronizer and set_ack kept");
      end
    join

    // no copy while clk is stopped
    ready_edges = 0;
    repeat (STOP_EDGES) begin
      @(negedge reg_clk);
      if (copy_starts_next())
        ready_edges++;
    end
    if (ready_edges != 0 || model.set_req !== 1'b0)
      fail($sformatf("with clk stopped and set_ack high, set_req is %b and a copy could start at %0d edges",
                     model.set_req, ready_edges));
    status_flags(core_down, sync);
    if (sync !== 1'b0)
      fail("SYNC must be low while a written set waits for a stopped clk");

    // X6 answers nothing, then set_ack falls
    clk_enable = 1'b1;
    wait (high_edges == 6);
    @(negedge clk);
    if (model.set_loaded !== 1'b0 || model.set_core !== {12'h100, 12'h004, 12'h000, 16'h0000})
      fail($sformatf("at X6 the model holds FREQ_OFFSET 0x%04h with set_loaded %b, where it must run on the reset values",
                     model.set_core.freq_offset, model.set_loaded));

    // the copied offset again, at the edge at which the next copy would start
    polls = 0;
    do begin
      @(negedge reg_clk);
      polls++;
    end while (!copy_starts_next() && polls < STOP_EDGES);
    if (!copy_starts_next())
      fail("no copy became ready to start after clk restarted");
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_FREQ_OFFSET;
    reg_wdata = {16'd0, copied};
    @(negedge reg_clk);
    if (reg_ack !== 1'b1)
      fail("the write at the copy start edge was not acknowledged there");
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // the first set that the core takes after the reset
    wait (model.set_loaded === 1'b1);
    @(negedge clk);
    if (model.set_core.freq_offset !== copied)
      fail($sformatf("the first copy after the reset brought FREQ_OFFSET 0x%04h, where it must bring 0x%04h",
                     model.set_core.freq_offset, copied));
    wait_sync("copy of the write at the copy start edge");
    read_expect(ADDR_FREQ_OFFSET, {16'd0, copied}, "FREQ_OFFSET written at the copy start edge");
  endtask

  task automatic run_stopped_copy();
    logic core_down;
    logic sync;
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
    stop_in_copy();

    // register reset with a settings write held through it
    reg_rst_n = 1'b0;
    reg_cycles(3);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_FREQ_OFFSET;
    reg_wdata = case_words[CASE_FREQ_OFFSET_LATER];
    reg_cycles(case_words[CASE_EVENT_LENGTH]);
    reg_rst_n = 1'b1;

    // The core never saw the register reset, because clk was stopped through it, so it takes set_hold
    // two clk edges after the restart, between Y3 and Y4. set_req was kept through the reset, so
    // set_hold must still hold the copy from before the stop.
    repeat (3) @(posedge reg_clk);
    clk_enable = 1'b1;
    @(negedge reg_clk);
    if (reg_ack !== 1'b1)
      fail("a write held through register reset was not acknowledged at Y3");
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    wait_sync("copy after register reset with clk stopped");

    // The case's settings again, so that the next copy in flight differs from both the core's set
    // and the reset values.
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    stream(case_words[CASE_EVENT_BLOCK_LATER]);
    stop_in_copy();

    // register reset alone, with no request held through it
    reg_rst_n = 1'b0;
    reg_cycles(case_words[CASE_EVENT_LENGTH]);
    reg_rst_n = 1'b1;

    // clk stays stopped past Y3, with the copy from before the reset still in flight
    reg_cycles(4);
    read_expect(ADDR_FREQ_OFFSET, 32'd0, "FREQ_OFFSET after register reset");
    status_flags(core_down, sync);
    if (sync !== 1'b0)
      fail("SYNC must be low while a copy waits for a stopped clk");
    clk_enable = 1'b1;

    // the set from before the reset first, then the reset values
    wait_sync("copy of the reset values after clk restarts");
    read_expect(ADDR_KP, 32'h100, "KP after register reset");
    read_expect(ADDR_KI, 32'h004, "KI after register reset");
    read_expect(ADDR_KF, 32'h000, "KF after register reset");

    // core reset and clk stop against a copy, with a write at the next copy's start
    write_at_copy_start();
    stream(case_words[CASE_BLOCKS]);
  endtask

  task automatic run_status();
    logic core_down;
    logic sync;
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
    status_sweep();

    // clk stopped: reads are served and CORE_DOWN rises
    @(negedge clk);
    clk_enable = 1'b0;
    reg_write(ADDR_KF, case_words[CASE_KF_LATER]);
    read_expect(ADDR_KF, {20'd0, case_words[CASE_KF_LATER][11:0]}, "KF written with clk stopped");
    repeat (case_words[CASE_EVENT_LENGTH] / 8) begin
      status_sweep();
      reg_cycles(1);
    end
    status_flags(core_down, sync);
    if (core_down !== 1'b1)
      fail("CORE_DOWN must be high while clk is stopped");
    if (sync !== 1'b0)
      fail("SYNC must be low while a copy waits for a stopped clk");
    clk_enable = 1'b1;
    wait_sync("copy after clk restarts");

    // core in reset: reads are served and CORE_DOWN rises
    reg_cycles(10);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (case_words[CASE_EVENT_LENGTH] / 8) begin
      status_sweep();
      reg_cycles(1);
    end
    status_flags(core_down, sync);
    if (core_down !== 1'b1)
      fail("CORE_DOWN must be high while the core is in reset");
    @(negedge clk);
    rst_n = 1'b1;
    wait_sync("copy after core reset");
    stream(case_words[CASE_BLOCKS]);
  endtask

  task automatic run_collisions();
    logic [31:0] value;
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);

    // register map
    read_expect(ADDR_ID, ID_VALUE, "ID");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    read_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_FREQ, 32'hFFFF_FFFF);
    for (int addr = 0; addr < 256; addr += 7) begin
      if (8'(addr) inside {ADDR_ID, ADDR_KP, ADDR_KI, ADDR_KF, ADDR_FREQ_OFFSET} || is_status(8'(addr)))
        continue;
      reg_write(8'(addr), 32'hFFFF_FFFF);
      read_expect(8'(addr), 32'd0, "unused address");
    end
    reg_write(ADDR_KP, 32'hFFFF_F0C0);
    read_expect(ADDR_KP, 32'h0000_00C0, "KP unused bits");
    reg_write(ADDR_FREQ_OFFSET, {16'h1234, case_words[CASE_FREQ_OFFSET][15:0]});
    read_expect(ADDR_FREQ_OFFSET, {16'd0, case_words[CASE_FREQ_OFFSET][15:0]}, "FREQ_OFFSET unused bits");
    wait_sync("map writes");

    // write while a copy is in flight
    reg_write(ADDR_KF, 32'h0100);
    reg_write(ADDR_KF, case_words[CASE_KF_LATER]);
    read_expect(ADDR_KF, {20'd0, case_words[CASE_KF_LATER][11:0]}, "KF written during a copy");
    wait_sync("second copy");

    // two writes before a copy starts
    reg_write(ADDR_KP, 32'h0180);
    reg_write(ADDR_KF, 32'h0FFF);
    reg_write(ADDR_KF, 32'h0040);
    read_expect(ADDR_KF, 32'h0040, "KF after two writes");
    wait_sync("copy of the later value");

    // write then read at once, then back-to-back status reads
    reg_write(ADDR_KI, case_words[CASE_KI_LATER]);
    read_expect(ADDR_KI, {20'd0, case_words[CASE_KI_LATER][11:0]}, "KI read next to its write");
    repeat (12)
      status_sweep();
    stream(case_words[CASE_BLOCKS]);
  endtask

  task automatic run_ranges();
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    traffic_on = 1'b1;
    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);

    // every end of every range, changed while blocks stream
    reg_write(ADDR_KP, case_words[CASE_KP_LATER]);
    reg_write(ADDR_KI, case_words[CASE_KI_LATER]);
    reg_write(ADDR_KF, case_words[CASE_KF_LATER]);
    reg_write(ADDR_FREQ_OFFSET, case_words[CASE_FREQ_OFFSET_LATER]);
    wait_sync("far ends");
    reg_cycles(60);
    reg_write(ADDR_KP, case_words[CASE_KP]);
    reg_write(ADDR_KF, case_words[CASE_KF]);
    reg_cycles(60);
    reg_write(ADDR_KI, case_words[CASE_KI]);
    reg_write(ADDR_KP, case_words[CASE_KP_LATER]);
    reg_write(ADDR_FREQ_OFFSET, case_words[CASE_FREQ_OFFSET]);
    stream(case_words[CASE_BLOCKS]);
  endtask

  // SETTLING ON SPARSE BLOCKS
  // With a valid block every fourth cycle the block at cycle -4 is never valid when a P reaches acc,
  // so only the valid of cycle 9 lets P through. KP 0x100 makes P about 7% of the phase error per
  // valid block and KI 4 damps the loop about critically, so a pull-in of either sign or a step
  // settles within about 100 valid blocks. The bound adds room for the status lag. Without P the loop
  // is undamped and ERROR keeps swinging.
  localparam int SETTLE_BLOCKS = 150;
  localparam int SETTLED_ERROR = 512;   // E, about 2.5 degrees
  localparam int ACTING_ERROR = 1024;   // E that the loop must see before it settles

  task automatic settle_check(input int first, input int last, input string what);
    logic [31:0] value;
    int          error;
    int          peak;
    int          late;
    peak = 0;
    late = 0;
    while (sent_blocks < last) begin
      reg_read(ADDR_ERROR, value);
      error = int'($signed(value));
      if (error < 0)
        error = -error;
      if ($isunknown(value)) begin
        error = SETTLED_ERROR + 1;
        fail($sformatf("%s: ERROR read 0x%08h at block %0d", what, value, sent_blocks));
      end
      if (sent_blocks < first + SETTLE_BLOCKS && error > peak)
        peak = error;
      if (sent_blocks >= first + SETTLE_BLOCKS && error > SETTLED_ERROR) begin
        late++;
        if (late == 1)
          fail($sformatf("%s: ERROR %0d at block %0d, over %0d blocks after block %0d", what,
                         int'($signed(value)), sent_blocks, SETTLE_BLOCKS, first));
      end
      reg_cycles(4);
    end
    $display("check settling after %s: peak ERROR %0d before block %0d, %0d later reads above %0d",
             what, peak, first + SETTLE_BLOCKS, late, SETTLED_ERROR);
    if (peak < ACTING_ERROR)
      fail($sformatf("%s: ERROR peaked at %0d, too small for the loop to have acted", what, peak));
  endtask

  task automatic freq_check(input string what);
    logic [31:0] value;
    int          target;
    int          tolerance;
    reg_read(ADDR_FREQ, value);
    target = int'($signed(carrier_freq)) >>> 8;
    tolerance = (target < 0 ? -target : target) / 8;
    if ($isunknown(value)) begin
      fail($sformatf("%s: FREQ read 0x%08h", what, value));
      return;
    end
    $display("check FREQ after %s: %0d, carrier %0d", what, int'($signed(value)), target);
    if (int'($signed(value)) - target > tolerance || target - int'($signed(value)) > tolerance)
      fail($sformatf("%s: FREQ %0d is not within 1/8 of the carrier frequency %0d", what,
                     int'($signed(value)), target));
  endtask

  task automatic run_sparse_valid();
    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
              case_words[CASE_FREQ_OFFSET][15:0]);
    valid_period = 4;
    ser_skip = SETTLE_BLOCKS;
    track_blocks = 1'b1;
    traffic_on = 1'b1;

    // frequency pull-in from F at FREQ_OFFSET
    settle_check(0, case_words[CASE_EVENT_BLOCK], "start");
    freq_check("pull-in");

    // carrier phase step on a settled loop
    carrier_phase += case_words[CASE_STEP];
    settle_check(sent_blocks, case_words[CASE_EVENT_BLOCK_LATER], "phase step");
    freq_check("phase step");

    // A core reset with no block in flight starts the loop again from acc and F at zero. The carrier
    // restarts at phase zero too, because the loop would otherwise lock a quarter turn away.
    traffic_on = 1'b0;
    wait (sent_symbols.size() == 0);
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(8);
    rst_n = 1'b1;
    core_cycles(6);
    reg_cycles(12);
    wait_sync("copy after the core reset");
    carrier_freq = case_words[CASE_CARRIER_FREQ_LATER];
    carrier_phase = '0;
    traffic_on = 1'b1;
    settle_check(sent_blocks, case_words[CASE_BLOCKS], "negative carrier");
    freq_check("negative carrier");
  endtask

  // SINE TABLE CHECK
  task automatic check_table();
    real exact;
    for (int n = 0; n <= 64; n++) begin
      exact = $floor(255.0 * $sin(TWO_PI * real'(n) / 256.0) + 0.5);
      if (model.table_entry(n) != int'(exact))
        fail($sformatf("model sine table entry %0d is %0d, the formula gives %0d", n, model.table_entry(n), int'(exact)));
    end
  endtask

  // MAIN
  initial begin
    string  path;
    real    ser;
    real    throughput;

    void'($value$plusargs("test=%s", test_name));
    path = {"tests/cases/", test_name, ".hex"};
    foreach (case_words[i])
      case_words[i] = '0;
    $readmemh(path, case_words);
    if (case_words[CASE_BLOCKS] == 0) begin
      fail($sformatf("no case file %s", path));
      $display("BENCH FAIL");
      $finish;
    end
    prng = case_words[CASE_SEED] | 32'h1;
    carrier_freq = case_words[CASE_CARRIER_FREQ];
    carrier_phase = case_words[CASE_CARRIER_PHASE];
    noise = real'(case_words[CASE_NOISE]);
    valid_chance = int'(case_words[CASE_VALID]);
    ser_skip = case_words[CASE_EVENT_BLOCK];
    $display("run %s: %0d blocks, period %0.3f ns", test_name, case_words[CASE_BLOCKS], period_ns);
    check_table();

    // both resets held together for 8 reg_clk cycles from time zero, then the core's alone
    reg_cycles(8);
    reg_check = 1'b1;
    reg_rst_n = 1'b1;
    core_cycles(30);
    core_check = 1'b1;
    rst_n = 1'b1;
    core_cycles(10);

    case (test_name)
      "workload":    run_workload();
      "phase_step":  run_phase_step();
      "freq_offset": run_workload();
      "gaps":        run_workload();
      "core_reset":  run_core_reset();
      "reg_reset":   run_reg_reset();
      "reset_pulse": run_reset_pulse();
      "stopped_copy": run_stopped_copy();
      "status":      run_status();
      "collisions":  run_collisions();
      "ranges":      run_ranges();
      "sparse_valid": run_sparse_valid();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    // drain
    traffic_on = 1'b0;
    core_cycles(40);
    status_sweep();
    reg_cycles(4);

    // RESULTS
    $display("check dm_ bus: %0d clk cycles and %0d blocks compared with the model", core_compares, block_compares);
    $display("check register port: %0d reg_clk cycles compared, %0d status reads checked", reg_compares, status_compares);
    if (block_compares < 100 || reg_compares < 50)
      fail("too little was compared for the run to count");

    if (track_blocks) begin
      if (delivered_blocks != sent_blocks)
        fail($sformatf("%0d blocks sent, %0d delivered", sent_blocks, delivered_blocks));
      if (sent_symbols.size() != 0)
        fail($sformatf("%0d sent blocks never left", sent_symbols.size()));
    end

    if (test_name == "workload") begin
      throughput = real'(SYMBOLS * delivered_blocks) / real'(last_delivery - first_delivery + 1);
      $display("FIGURE symbols_per_cycle %0.2f", throughput);
    end

    if (step_block >= 0) begin
      if (identity_faults != 0)
        fail($sformatf("%0d blocks before the step were turned", identity_faults));
      if (loop_block < 0)
        fail("no output block after the step was turned on every lane");
      else
        $display("FIGURE loop_cycles %0d", loop_block - step_block);
    end else if (track_blocks) begin
      ser = real'(ser_errors) / real'(ser_symbols > 0 ? ser_symbols : 1);
      $display("check decisions: %0d of %0d symbols after block %0d decided wrongly (%0.6f)",
               ser_errors, ser_symbols, ser_skip, ser);
      if (ser_symbols == 0 || ser_errors * 1000000 > ser_symbols * case_words[CASE_SER_LIMIT])
        fail($sformatf("symbol error rate %0.6f above %0d per million", ser, case_words[CASE_SER_LIMIT]));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
