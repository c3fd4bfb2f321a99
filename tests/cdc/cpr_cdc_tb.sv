`timescale 1ps/1fs

`ifndef CDC_PATH
`define CDC_PATH u_dut
`endif

module cpr_cdc_tb;

  localparam logic [51:0] SETTINGS_RESET = {12'h100, 12'h004, 12'h000, 16'h0000};
  localparam int CLK_LOW = 471;                  // 941 ps period
  localparam int CLK_HIGH = 470;
  localparam int REG_HALF = 2000;                // 4 ns period
  localparam int POWER_UP_CYCLES = 8;            // reg_clk cycles with both resets low
  localparam int REG_EDGES [3] = '{1, 2, 12};    // register reset lengths, reg_clk edges
  localparam int CORE_EDGES [3] = '{1, 3, 40};   // core reset lengths, clk edges
  localparam int STOP_TIME = 120_000;            // ps
  localparam int STOP_LENGTHS [3] = '{2_500, 13_000, 45_000};  // ps, stops after a reset
  localparam int PAIRS = 7;                      // reset lengths of the stops after a reset
  localparam int PAIR_REG_EDGES [PAIRS] = '{1, 2, 12, 12, 12, 4, 5};
  localparam int PAIR_CORE_EDGES [PAIRS] = '{1, 3, 40, 20, 24, 40, 40};
  localparam int SETTLE_LIMIT = 16;              // reg_clk cycles from both domains running to agreement
  localparam int PUSH_LIMIT = 10;                // reg_clk cycles from X6 to the first new push
  localparam int COPY_EDGES = 3;                 // clk edges from set_req rising to the new set
  localparam int PUSH_PERIOD = 6;                // reg_clk cycles between landings while both clocks run
  localparam int RATE_CYCLES = 36;
  localparam int WAIT_LIMIT = 64;
  localparam int LINES_PER_CASE = 6;
  localparam int LINES_PER_RULE = 2;             // a miss that repeats at every edge leaves room for the others
  localparam int RULES = 7;
  localparam realtime AFTER = 0.001;             // after an edge, before any edge of the other clock

  // CASE AXES
  localparam int COPY = 0;                       // transfers: COPY, then the status push
  localparam int STEPS = 9;
  localparam int REG_DOMAIN = 0;                 // domains: REG_DOMAIN, CORE_DOMAIN, then both
  localparam int CORE_DOMAIN = 1;
  localparam int BOTH_DOMAINS = 2;
  localparam int RUNNING = 0;
  localparam int CLK_STOPPED = 1;
  localparam int REG_STOPPED = 2;
  localparam int LATE = 1;                       // positions: early, then LATE
  localparam int PHASES = 8;
  localparam int STOP_POINTS = 6;                // reg_clk after Y2, Y3, Y4, then clk after X5, X6, X7

  // TESTS
  localparam int RESET_SWEEP = 0;
  localparam int LOST_WRITE = 1;
  localparam int HOLD_RELOAD = 2;
  localparam int DOUBLED_PUSH = 3;
  localparam int SHORT_REG_RESET = 4;
  localparam int STOP_AFTER_RESET = 5;
  localparam int RESET_HANDOVER = 6;
  localparam int TESTS = 7;

  string transfer_names [2] = '{"copy", "push"};
  string step_names [STEPS] = '{"before", "sender", "sync1", "sync2", "capture", "ack1", "ack2", "falling", "ackfall"};
  string domain_names [3] = '{"reg", "core", "both"};
  string length_names [3] = '{"short", "medium", "long"};
  string clock_names [3] = '{"running", "clk-stopped", "reg-stopped"};
  string position_names [2] = '{"early", "late"};
  string stop_names [STOP_POINTS] = '{"reg-y2", "reg-y3", "reg-y4", "clk-x5", "clk-x6", "clk-x7"};
  string pair_names [PAIRS] = '{"short", "medium", "long", "core20-in-reg12", "core24-in-reg12", "reg4-in-core40",
                                "reg5-in-core40"};
  string test_names [TESTS] = '{"reset", "lost-write", "hold-reload", "doubled-push", "short-reg-reset",
                                "stop-after-reset", "reset-handover"};

  // CLOCKS
  // A stop suppresses the next rising edge, so a clock stops low within the step that asked for it.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  bit   clk_run = 1'b1;
  bit   reg_run = 1'b1;

  always begin
    wait (clk_run);
    #CLK_LOW;
    if (clk_run) clk = 1'b1;
    #CLK_HIGH;
    clk = 1'b0;
  end

  always begin
    wait (reg_run);
    #REG_HALF;
    if (reg_run) reg_clk = 1'b1;
    #REG_HALF;
    reg_clk = 1'b0;
  end

  // DESIGN
  logic                 core_rst_n = 1'b0;       // as the core's registers see it, E6 to X5 low
  logic                 reg_rst_n = 1'b0;        // as the register block sees it, R3 to Y2 low
  logic [23:0]          frequency;
  logic [31:0]          block_count;
  logic [15:0]          error_sum;
  logic [15:0]          freq_offset;
  logic [1:0][2:0][5:0] gain_one;
  logic [1:0][2:0][5:0] gain_two;
  logic [1:0][2:0][5:0] gain_negative;
  logic [1:0][2:0]      gain_top;
  logic                 settings_written;
  logic [51:0]          settings = SETTINGS_RESET;
  logic                 copy_idle;
  logic [23:0]          status_frequency;
  logic [31:0]          status_blocks;
  logic [15:0]          status_error;
  logic                 status_loaded;
  logic                 core_down;

  cpr_cdc #(
    .SETTINGS_RESET (SETTINGS_RESET)
  ) u_dut (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .frequency        (frequency),
    .block_count      (block_count),
    .error_sum        (error_sum),
    .freq_offset      (freq_offset),
    .gain_one         (gain_one),
    .gain_two         (gain_two),
    .gain_negative    (gain_negative),
    .gain_top         (gain_top),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .settings_written (settings_written),
    .settings         (settings),
    .copy_idle        (copy_idle),
    .status_frequency (status_frequency),
    .status_blocks    (status_blocks),
    .status_error     (status_error),
    .status_loaded    (status_loaded),
    .core_down        (core_down)
  );

  // RESULTS
  string case_label = "power-up";
  int    case_misses [RULES];
  int    rule_passes [RULES];
  int    rule_misses [RULES];
  int    test_cases [TESTS];
  int    test_misses [TESTS][RULES];
  int    test_failed [TESTS];
  int    lines_left = LINES_PER_CASE;
  int    worst_settle = 0;
  string worst_settle_case = "";
  bit    x_check = 1'b0;

  function automatic void miss(int rule, string text);
    case_misses[rule-1]++;
    if (lines_left > 0 && case_misses[rule-1] <= LINES_PER_RULE) begin
      $display("MISS %s rule %0d at %t: %s", case_label, rule, $realtime, text);
      lines_left--;
    end
  endfunction

  // CORE STATUS SOURCE
  // Every status field is a function of the block count, which carries a count of core resets in its
  // top byte, so a copy that mixes two pushes or two resets shows. The count skips zero, so no push
  // equals the cleared copies.
  function automatic logic [23:0] frequency_of(logic [31:0] blocks);
    logic [31:0] product;
    product = blocks * 32'h9E37_79B1;
    return product[31:8];
  endfunction

  function automatic logic [15:0] error_of(logic [31:0] blocks);
    logic [31:0] product;
    product = blocks * 32'h2545_F491;
    return product[31:16];
  endfunction

  logic [7:0]  reset_count = '0;
  logic [23:0] block_index = '0;
  logic        core_reset_seen = 1'b0;           // the core took a reset at the last clk edge

  always @(posedge clk) begin
    core_reset_seen <= !core_rst_n;
    if (!core_rst_n) begin
      if (!core_reset_seen) reset_count <= (reset_count == 8'hFF) ? 8'd1 : reset_count + 8'd1;
      block_index <= '0;
    end else begin
      block_index <= block_index + 24'd1;
    end
  end

  assign block_count = {reset_count, block_index};
  assign frequency = frequency_of(block_count);
  assign error_sum = error_of(block_count);

  // REGISTER BLOCK MODEL
  // settings_written is high in the cycle that ends with the write's acknowledge, and the settings
  // registers take the new value at that edge.
  logic        write_request = 1'b0;
  logic [51:0] write_value = '0;
  logic [51:0] history [$];                     // every set the register block has held, oldest first
  logic        reg_reset_seen = 1'b0;

  assign settings_written = write_request && reg_rst_n;

  always @(posedge reg_clk) begin
    logic [51:0] next;
    next = settings;
    if (!reg_rst_n) next = SETTINGS_RESET;
    else if (write_request) next = write_value;
    if (next != settings) history.push_back(next);
    settings <= next;
    reg_reset_seen <= !reg_rst_n;
  end

  // A write is held through a register reset and lands at the first edge after it.
  task automatic write_settings(input logic [51:0] value);
    @(posedge reg_clk);
    #AFTER;
    write_value = value;
    write_request = 1'b1;
    @(posedge reg_clk);
    while (reg_rst_n !== 1'b1) @(posedge reg_clk);
    #AFTER;
    write_request = 1'b0;
  endtask

  // CORE SET
  // Each gain reaches the loop as radix-4 digits in two copies, so it is decoded back to its value.
  logic bad_digits;

  function automatic logic [51:0] core_set();
    logic [11:0] gains [3];
    bad_digits = 1'b0;
    for (int gain = 0; gain < 3; gain++) begin
      int value = 0;
      for (int digit = 0; digit < 6; digit++) begin
        int magnitude;
        if (gain_one[0][gain][digit] !== gain_one[1][gain][digit]
            || gain_two[0][gain][digit] !== gain_two[1][gain][digit]
            || gain_negative[0][gain][digit] !== gain_negative[1][gain][digit]) bad_digits = 1'b1;
        if (gain_one[0][gain][digit] && gain_two[0][gain][digit]) bad_digits = 1'b1;
        magnitude = gain_one[0][gain][digit] ? 1 : (gain_two[0][gain][digit] ? 2 : 0);
        value += (gain_negative[0][gain][digit] ? -magnitude : magnitude) * (1 << (2 * digit));
      end
      if (gain_top[0][gain] !== gain_top[1][gain]) bad_digits = 1'b1;
      value += gain_top[0][gain] ? 4096 : 0;
      if (value < 0 || value > 4095) bad_digits = 1'b1;
      gains[gain] = 12'(value);
    end
    return {gains[0], gains[1], gains[2], freq_offset};
  endfunction

  function automatic bit core_set_unknown();
    return $isunknown({freq_offset, gain_one, gain_two, gain_negative, gain_top});
  endfunction

  // RULE 1: HELD SETS
  // The receiver can capture a held set while the request is high and until two of its own edges
  // have sampled the request low, since its synchronizer has no reset. A receiver that is in reset,
  // or sees the sender in reset, takes nothing until it has seen the sender running at two edges.
  // A request falls unanswered only within a joint reset, before the sender leaves its reset, so by
  // then the receiver's synchronizer shows the request low.
  int copy_flush = 2;
  int push_flush = 2;

  always @(posedge clk) copy_flush <= (`CDC_PATH.set_req !== 1'b0) ? 0 : (copy_flush < 2 ? copy_flush + 1 : 2);
  always @(posedge reg_clk) push_flush <= (`CDC_PATH.stat_req !== 1'b0) ? 0 : (push_flush < 2 ? push_flush + 1 : 2);

  always @(posedge reg_clk) begin
    logic [51:0] hold_before;
    logic        request_before;
    logic        dropped;
    hold_before = `CDC_PATH.set_hold;
    request_before = `CDC_PATH.set_req;
    dropped = core_rst_n === 1'b0 || `CDC_PATH.regs_running === 1'b0;
    #AFTER;
    if (!$isunknown(hold_before) && `CDC_PATH.set_hold !== hold_before) begin
      assert (request_before === 1'b0 && (copy_flush >= 2 || dropped))
      else miss(1, $sformatf("set_hold changed %h -> %h with set_req %b before the edge and %0d clk edges since it fell",
                             hold_before, `CDC_PATH.set_hold, request_before, copy_flush));
    end
  end

  always @(posedge clk) begin
    logic [72:0] hold_before;
    logic        request_before;
    logic        dropped;
    hold_before = 73'(`CDC_PATH.stat_hold);
    request_before = `CDC_PATH.stat_req;
    dropped = reg_rst_n === 1'b0 || `CDC_PATH.core_running === 1'b0;
    #AFTER;
    if (!$isunknown(hold_before) && 73'(`CDC_PATH.stat_hold) !== hold_before) begin
      assert (request_before === 1'b0 && (push_flush >= 2 || dropped))
      else miss(1, $sformatf("stat_hold changed with stat_req %b before the edge and %0d reg_clk edges since it fell",
                             request_before, push_flush));
    end
  end

  // RULE 2: SETTINGS THE CORE APPLIES
  // Every set the core applies must be one the register block held, no older than the last one it
  // applied unless the core was reset since, and the reset values while the core is in reset.
  logic [51:0] applied = SETTINGS_RESET;
  int          applied_index = -1;
  bit          order_free = 1'b1;

  function automatic int newest_index(logic [51:0] value);
    for (int index = history.size() - 1; index >= 0; index--) begin
      if (history[index] == value) return index;
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    logic [51:0] now;
    now = core_set();
    if (core_set_unknown()) begin
      if (x_check) miss(4, "core set unknown");
    end else begin
      if (bad_digits) miss(2, $sformatf("gain digits malformed or copies differ (%h)", now));
      if (core_reset_seen) begin
        order_free = 1'b1;
        if (now != SETTINGS_RESET) miss(2, $sformatf("core in reset applies %h, not the reset values", now));
      end
      if (now != applied) begin
        int index;
        index = newest_index(now);
        if (index < 0 && !(core_reset_seen && now == SETTINGS_RESET)) begin
          miss(2, $sformatf("core applies %h, a set the register block never held", now));
        end else if (index < applied_index && !order_free && !(core_reset_seen && now == SETTINGS_RESET)) begin
          miss(2, $sformatf("core applies %h (set %0d) after the newer set %0d", now, index, applied_index));
        end
        applied = now;
        applied_index = index;
        order_free = core_reset_seen;
      end
    end
  end

  // FIRST EDGE AFTER A RESET
  // A receiver takes a request only when it was out of reset at the edge before, so it takes nothing
  // at the first edge after its reset: no copy at X6 and no push at Y3.
  always @(posedge clk) begin
    logic ack_before;
    logic reset_before;
    logic running;
    ack_before = `CDC_PATH.set_ack;
    reset_before = core_reset_seen;
    running = core_rst_n;
    #AFTER;
    if (x_check && reset_before && running === 1'b1 && ack_before === 1'b0 && `CDC_PATH.set_ack === 1'b1) begin
      miss(2, "the core takes a copy at X6");
    end
  end

  always @(posedge reg_clk) begin
    logic ack_before;
    logic reset_before;
    logic running;
    ack_before = `CDC_PATH.stat_ack;
    reset_before = reg_reset_seen;
    running = reg_rst_n;
    #AFTER;
    if (x_check && reset_before && running === 1'b1 && ack_before === 1'b0 && `CDC_PATH.stat_ack === 1'b1) begin
      miss(3, "a push lands at Y3");
    end
  end

  // RULE 3: STATUS COPIES
  always @(negedge reg_clk) begin
    if ($isunknown({status_frequency, status_blocks, status_error, status_loaded, core_down, copy_idle})) begin
      if (x_check) miss(4, "register-side output unknown");
    end else begin
      if (status_frequency != frequency_of(status_blocks) || status_error != error_of(status_blocks)) begin
        miss(3, $sformatf("status mixes pushes: blocks %h frequency %h error %h",
                          status_blocks, status_frequency, status_error));
      end
      if (reg_reset_seen && ({status_frequency, status_blocks, status_error, status_loaded} != '0 || !core_down)) begin
        miss(3, "register block in reset but the copies are not cleared");
      end
    end
  end

  // CORE_DOWN follows stat_age, which clears when a push lands and counts up to 16 at other edges.
  int since_landing = 16;

  always @(posedge reg_clk) begin
    logic [31:0] blocks_before;
    blocks_before = status_blocks;
    #AFTER;
    if (reg_reset_seen) since_landing = 16;
    else if (status_blocks !== blocks_before) since_landing = 0;
    else if (since_landing < 16) since_landing++;
    if (x_check && !$isunknown(core_down) && core_down !== (since_landing == 16)) begin
      miss(3, $sformatf("core_down %b with the last push %0d reg_clk edges ago", core_down, since_landing));
    end
  end

  // RULE 5: SYNC
  // SYNC is copy_idle with status_loaded. After a core reset it may read 1 over another set until the
  // first push that the core started after X6 has landed, which is the first push whose block count
  // carries the new reset count. Outside that window it must mean that the core holds the register
  // block's set.
  longint sync_checks = 0;

  function automatic void check_sync(string edge_name);
    if (!x_check || copy_idle !== 1'b1 || status_loaded !== 1'b1 || status_blocks[31:24] !== reset_count) return;
    sync_checks++;
    if (core_set_unknown() || core_set() !== settings) begin
      miss(5, $sformatf("SYNC reads 1 at a %s edge while the core holds %h and the register block %h", edge_name,
                        core_set(), settings));
    end
  endfunction

  always @(posedge clk) begin
    #AFTER;
    check_sync("clk");
  end

  always @(posedge reg_clk) begin
    #AFTER;
    check_sync("reg_clk");
  end

  // CASE STEPS
  // Each wait returns just after the edge that ends the step's search, or flags a stall.
  bit stalled;

  task automatic reg_edges(int count);
    repeat (count) @(posedge reg_clk);
    #AFTER;
  endtask

  task automatic clk_edges(int count);
    repeat (count) @(posedge clk);
    #AFTER;
  endtask

  task automatic wait_copy_request(logic level);
    int edges;
    for (edges = 0; edges < WAIT_LIMIT && `CDC_PATH.set_req !== level; edges++) reg_edges(1);
    if (edges == WAIT_LIMIT) stalled = 1'b1;
  endtask

  task automatic wait_copy_ack(logic level);
    int edges;
    for (edges = 0; edges < WAIT_LIMIT && `CDC_PATH.set_ack !== level; edges++) clk_edges(1);
    if (edges == WAIT_LIMIT) stalled = 1'b1;
  endtask

  task automatic wait_push_request(logic level);
    int edges;
    for (edges = 0; edges < WAIT_LIMIT && `CDC_PATH.stat_req !== level; edges++) clk_edges(1);
    if (edges == WAIT_LIMIT) stalled = 1'b1;
  endtask

  task automatic wait_push_ack(logic level);
    int edges;
    for (edges = 0; edges < WAIT_LIMIT && `CDC_PATH.stat_ack !== level; edges++) reg_edges(1);
    if (edges == WAIT_LIMIT) stalled = 1'b1;
  endtask

  // Settings copy: the write lands, set_req rises, two core synchronizer flops, set_ack rises, two
  // register synchronizer flops, set_req falls, set_ack falls.
  // For the last two steps a second write lands while the copy is in flight, so a set is pending
  // when the handshake is disturbed.
  task automatic reach_copy_step(int step, logic [51:0] value);
    write_settings(value);
    if (step >= 1) wait_copy_request(1'b1);
    if (step >= 7) begin
      fork
        write_settings(next_set());
      join_none
    end
    if (step >= 2) clk_edges(1);
    if (step >= 3) clk_edges(1);
    if (step >= 4) wait_copy_ack(1'b1);
    if (step >= 5) reg_edges(1);
    if (step >= 6) reg_edges(1);
    if (step >= 7) wait_copy_request(1'b0);
    if (step >= 8) wait_copy_ack(1'b0);
  endtask

  // Status push: "before" is two reg_clk edges after the previous stat_req falls, with stat_ack
  // about to fall and the next request not yet raised.
  task automatic reach_push_step(int step);
    wait_push_request(1'b1);
    wait_push_request(1'b0);
    reg_edges(2);
    if (step >= 1) wait_push_request(1'b1);
    if (step >= 2) reg_edges(1);
    if (step >= 3) reg_edges(1);
    if (step >= 4) wait_push_ack(1'b1);
    if (step >= 5) clk_edges(1);
    if (step >= 6) clk_edges(1);
    if (step >= 7) wait_push_request(1'b0);
    if (step >= 8) wait_push_ack(1'b0);
  endtask

  // DISTURBANCE
  // A reset is lowered just after the step's edge, so its own domain first samples it at its next
  // edge, and rises just after the last edge that samples it low. A stopped clock restarts after
  // STOP_TIME. A stopped domain's reset is first sampled when its clock restarts.
  task automatic release_core(int edges);
    clk_edges(edges);
    core_rst_n = 1'b1;
  endtask

  task automatic release_reg(int edges);
    reg_edges(edges);
    reg_rst_n = 1'b1;
  endtask

  // A late core reset is first sampled at the last clk edge before the next reg_clk edge, so that a
  // one-edge reset can show in the register block's synchronizers.
  realtime last_clk_edge = 0.0;
  realtime last_reg_edge = 0.0;

  always @(posedge clk) last_clk_edge = $realtime;
  always @(posedge reg_clk) last_reg_edge = $realtime;

  task automatic move_late();
    while (last_clk_edge + 2 * (CLK_LOW + CLK_HIGH) < last_reg_edge + 2 * REG_HALF) clk_edges(1);
  endtask

  task automatic disturb(int domain, int length, int clock_state);
    if (clock_state == CLK_STOPPED) clk_run = 1'b0;
    if (clock_state == REG_STOPPED) reg_run = 1'b0;
    if (domain != REG_DOMAIN) core_rst_n = 1'b0;
    if (domain != CORE_DOMAIN) reg_rst_n = 1'b0;
    fork
      if (clock_state != RUNNING) begin
        #STOP_TIME;
        clk_run = 1'b1;
        reg_run = 1'b1;
      end
      if (domain != REG_DOMAIN) release_core(CORE_EDGES[length]);
      if (domain != CORE_DOMAIN) release_reg(REG_EDGES[length]);
    join
  endtask

  // A core reset alone keeps both transfers in flight: a push that the register block had not
  // taken at E6 lands with the values from before the reset, and a copy that the core had not
  // acknowledged is taken at X7 at the earliest and within the core's synchronizer delay after X6,
  // since the register block runs. A copy that the core had acknowledged is not taken again, so the
  // core keeps the reset values until the next copy starts. The first push that the core starts
  // after X6 carries the new reset count.
  int    worst_push = 0;
  string worst_push_case = "";

  task automatic check_core_reset(bit push_timed);
    bit push_in_flight;
    logic [7:0] count_before;
    logic [51:0] held;
    while (core_rst_n !== 1'b0) @(core_rst_n);
    @(posedge clk);
    push_in_flight = `CDC_PATH.stat_req === 1'b1 && `CDC_PATH.stat_ack === 1'b0;
    count_before = reset_count;
    fork
      if (push_in_flight) begin
        int landing_edges;
        logic [31:0] blocks_before;
        blocks_before = status_blocks;
        for (landing_edges = 0; landing_edges < WAIT_LIMIT && status_blocks === blocks_before; landing_edges++) begin
          reg_edges(1);
        end
        if (status_blocks[31:24] !== count_before) begin
          miss(3, $sformatf("push in flight at E6 lands as %h, not with the values from before the reset",
                            status_blocks));
        end
      end
      begin
        while (core_rst_n !== 1'b1) @(core_rst_n);
        clk_edges(1);
        if (core_set() !== SETTINGS_RESET) miss(2, $sformatf("core applies %h at X6, not the reset values", core_set()));
        fork
          if (`CDC_PATH.set_req === 1'b1 && `CDC_PATH.set_ack === 1'b0) begin
            int copy_edges;
            held = `CDC_PATH.set_hold;
            for (copy_edges = 0; copy_edges < COPY_EDGES && core_set() !== held; copy_edges++) clk_edges(1);
            if (core_set() !== held) begin
              miss(2, $sformatf("request high at X6 not taken: core %h, set_hold %h", core_set(), held));
            end
          end
          if (`CDC_PATH.set_req === 1'b1 && `CDC_PATH.set_ack === 1'b1) begin
            bit fallen = 1'b0;
            for (int watch_edges = 0; watch_edges < 16 * WAIT_LIMIT; watch_edges++) begin
              if (`CDC_PATH.set_req === 1'b0) fallen = 1'b1;
              if (fallen && `CDC_PATH.set_req === 1'b1) break;
              if (core_set() !== SETTINGS_RESET) begin
                miss(2, $sformatf("core takes %h again after X6 for a copy it acknowledged before E6", core_set()));
                break;
              end
              clk_edges(1);
            end
          end
          if (push_timed) begin
            int push_edges;
            for (push_edges = 0; push_edges < PUSH_LIMIT && status_blocks[31:24] !== reset_count; push_edges++) begin
              reg_edges(1);
            end
            if (status_blocks[31:24] !== reset_count) begin
              miss(4, $sformatf("no push from after X6 landed within %0d reg_clk cycles", PUSH_LIMIT));
            end else if (push_edges > worst_push) begin
              worst_push = push_edges;
              worst_push_case = case_label;
            end
          end
        join
      end
    join
  endtask

  // LIVENESS AND AGREEMENT
  task automatic check_settle();
    int cycles;
    for (cycles = 0; cycles < WAIT_LIMIT; cycles++) begin
      if (core_set() === settings && copy_idle === 1'b1) break;
      reg_edges(1);
    end
    if (cycles == WAIT_LIMIT) begin
      if (copy_idle !== 1'b1) begin
        miss(4, $sformatf("copy never ends: copy_idle %b, core %h, register block %h", copy_idle, core_set(), settings));
      end else begin
        miss(2, $sformatf("core keeps %h while the register block holds %h", core_set(), settings));
      end
    end else begin
      if (cycles > SETTLE_LIMIT) begin
        miss(2, $sformatf("core agrees only %0d reg_clk cycles after both domains run", cycles));
      end
      if (cycles > worst_settle) begin
        worst_settle = cycles;
        worst_settle_case = case_label;
      end
    end
    repeat (16) begin
      reg_edges(1);
      if (core_set() !== settings) miss(2, $sformatf("core leaves the agreed set for %h", core_set()));
    end
  endtask

  task automatic check_pushes();
    int landed = 0;
    logic [31:0] last;
    last = status_blocks;
    repeat (24) begin
      reg_edges(1);
      if (status_blocks !== last) landed++;
      last = status_blocks;
    end
    if (landed < 2 || core_down !== 1'b0) begin
      miss(4, $sformatf("%0d pushes in 24 reg_clk cycles, core_down %b", landed, core_down));
    end
  endtask

  // RULE 6: ONE PUSH AT A TIME
  // With both clocks running the core answers a change of stat_ack within three of its edges, less
  // than a reg_clk period, so a single request lands exactly every six reg_clk cycles. A second
  // request in the loop shows as a shorter interval.
  longint rate_intervals = 0;

  task automatic check_push_rate(int cycles);
    int landings = 0;
    int last_landing = -1;
    logic ack_before;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      ack_before = `CDC_PATH.stat_ack;
      reg_edges(1);
      if (ack_before === 1'b0 && `CDC_PATH.stat_ack === 1'b1) begin
        if (last_landing >= 0) begin
          rate_intervals++;
          if (cycle - last_landing != PUSH_PERIOD) miss(6, $sformatf("pushes land %0d reg_clk cycles apart", cycle - last_landing));
        end
        last_landing = cycle;
        landings++;
      end
    end
    if (landings < cycles / PUSH_PERIOD - 1) begin
      miss(6, $sformatf("%0d pushes land in %0d reg_clk cycles", landings, cycles));
    end
  endtask

  // RULE 7: BOUND CHECK
  // The held-set check bound into the crossing counts held sets changed under a pending capture,
  // captures that act on a request sampled before their held set last changed, and acknowledges
  // raised for a request that had fallen.
  function automatic int bound_faults();
    return `CDC_PATH.u_held_set_check.faults + `CDC_PATH.u_held_set_check.fallen_acks;
  endfunction

  // A new write must start its copy at the next reg_clk edge and change the core's set at the
  // third clk edge after that. A clk edge at the same time as set_req rising does not count.
  int clk_count = 0;
  int rise_count = 0;

  always @(posedge clk) clk_count++;
  always @(posedge `CDC_PATH.set_req) rise_count = clk_count;

  task automatic check_copy(logic [51:0] value);
    int edges;
    write_settings(value);
    reg_edges(1);
    if (`CDC_PATH.set_req !== 1'b1) miss(2, "copy did not start at the first reg_clk edge after the write");
    wait_copy_request(1'b1);
    for (edges = 0; edges < 16 && core_set() !== value; edges++) clk_edges(1);
    if (core_set() !== value) miss(4, $sformatf("written set %h never reached the core", value));
    else if (clk_count - rise_count != COPY_EDGES) begin
      miss(2, $sformatf("core took the set at clk edge %0d after set_req rose", clk_count - rise_count));
    end
    for (edges = 0; edges < WAIT_LIMIT && copy_idle !== 1'b1; edges++) reg_edges(1);
    if (copy_idle !== 1'b1) miss(4, "copy_idle stays low after a write");
  endtask

  function automatic bit internal_unknown();
    return $isunknown({`CDC_PATH.set_req, `CDC_PATH.set_ack, `CDC_PATH.set_pending, `CDC_PATH.set_loaded,
                       `CDC_PATH.set_hold, `CDC_PATH.stat_req, `CDC_PATH.stat_ack, `CDC_PATH.stat_age,
                       `CDC_PATH.stat_hold});
  endfunction

  // POWER-UP
  task automatic power_up(int phase);
    int cycles;
    clk_run = 1'b0;
    reg_run = 1'b0;
    #10_000;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_run = 1'b1;
    #(phase);
    reg_run = 1'b1;
    reg_edges(POWER_UP_CYCLES);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    for (cycles = 0; cycles < WAIT_LIMIT; cycles++) begin
      if (core_set() === SETTINGS_RESET && copy_idle === 1'b1 && status_loaded === 1'b1 && core_down === 1'b0) break;
      reg_edges(1);
    end
    if (cycles == WAIT_LIMIT) miss(4, $sformatf("power-up never settles: copy_idle %b status_loaded %b core_down %b",
                                                copy_idle, status_loaded, core_down));
    if (internal_unknown()) miss(4, "crossing register unknown after the power-up reset");
    x_check = 1'b1;
  endtask

  // CASES
  int          case_count = 0;
  logic [51:0] write_number = 52'd1;

  function automatic logic [51:0] next_set();
    write_number++;
    return {12'(write_number * 37 + 1), 12'(write_number * 91 + 2), 12'(write_number * 13 + 3),
            16'(write_number * 1234 + 5)};
  endfunction

  function automatic string label(int transfer, int step, int domain, int length, int clock_state, int position,
                                  int phase);
    return $sformatf("%s/%s/%s/%s/%s/%s/p%0d", transfer_names[transfer], step_names[step], domain_names[domain],
                     length_names[length], clock_names[clock_state], position_names[position], phase);
  endfunction

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++) begin
      if (text.substr(start, start + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A run can be narrowed to the cases whose label contains +case=TEXT.
  string only = "";

  function automatic bit selected(string text);
    return only == "" || contains(text, only);
  endfunction

  // Every case starts from the power-up reset and a timed copy, and ends with both clocks running:
  // agreement, pushes, another timed copy and the push rate.
  int current_test;
  int bound_before;

  task automatic start_case(int test, string name, int phase);
    current_test = test;
    case_label = name;
    case_misses = '{default: 0};
    lines_left = LINES_PER_CASE;
    stalled = 1'b0;
    history.delete();
    history.push_back(settings);
    history.push_back(SETTINGS_RESET);
    order_free = 1'b1;
    bound_before = bound_faults();
    power_up(phase);
    check_copy(next_set());
  endtask

  task automatic finish_case();
    int misses;
    fork
      check_settle();
      check_pushes();
    join
    check_copy(next_set());
    check_pushes();
    check_push_rate(RATE_CYCLES);
    if (status_loaded !== 1'b1) miss(4, "status_loaded low after a copy and two pushes");
    if (internal_unknown()) miss(4, "crossing register unknown");
    if (bound_faults() != bound_before) miss(7, $sformatf("%0d faults of the bound check", bound_faults() - bound_before));

    misses = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (case_misses[rule] == 0) begin
        rule_passes[rule]++;
      end else begin
        rule_misses[rule]++;
        test_misses[current_test][rule]++;
      end
      misses += case_misses[rule];
    end
    if (misses != 0) begin
      test_failed[current_test]++;
      $display("FAIL %s misses by rule %0d %0d %0d %0d %0d %0d %0d", case_label, case_misses[0], case_misses[1],
               case_misses[2], case_misses[3], case_misses[4], case_misses[5], case_misses[6]);
    end
    test_cases[current_test]++;
    case_count++;
  endtask

  // RESET SWEEP
  task automatic run_case(int transfer, int step, int domain, int length, int clock_state, int position, int phase);
    int index;
    index = ((((transfer * STEPS + step) * 3 + domain) * 3 + length) * 3 + clock_state) * 2 + position;

    // the phase between the clocks follows the case, so a case alone runs as in the sweep
    start_case(RESET_SWEEP, label(transfer, step, domain, length, clock_state, position, phase),
               (index * 337 + phase * 503) % 4000 + 1);

    if (transfer == COPY) reach_copy_step(step, next_set());
    else reach_push_step(step);
    if (stalled) miss(4, $sformatf("handshake stalled before step %s", step_names[step]));
    if (position == LATE) move_late();

    fork
      disturb(domain, length, clock_state);
      if (transfer == COPY) write_settings(next_set());
      if (domain == CORE_DOMAIN) check_core_reset(clock_state != REG_STOPPED);
    join
    finish_case();
  endtask

  // LOST WRITE
  // A one-edge core reset, 1 to 14 clk edges after the core takes a copy, meets the register side
  // dropping that copy's request, with the next write pending. In the first form clk stops right
  // after X6. In the second it also stops between X5 and X6 until the request has fallen, and X6
  // follows the edge of the next write.
  localparam int X6_STOP = 0;
  localparam int X5_STOP = 1;

  task automatic run_lost_write(string name, int form, int offset, int phase);
    logic [51:0] first;
    logic [51:0] second;
    start_case(LOST_WRITE, name, (form * 1013 + offset * 337 + phase * 503) % 4000 + 1);
    first = next_set();
    second = next_set();
    write_settings(first);
    wait_copy_request(1'b1);
    fork
      if (form == X6_STOP) write_settings(second);
      begin
        wait_copy_ack(1'b1);
        clk_edges(offset - 1);
        core_rst_n = 1'b0;
        clk_edges(1);
        core_rst_n = 1'b1;
        if (form == X5_STOP) begin
          clk_run = 1'b0;
          for (int edges = 0; edges < 8 && `CDC_PATH.set_req !== 1'b0; edges++) reg_edges(1);
          write_settings(second);
          clk_run = 1'b1;
        end
        clk_edges(1);
        clk_run = 1'b0;
        reg_edges(8);
        clk_run = 1'b1;
      end
    join
    finish_case();
  endtask

  // HELD SET RELOAD
  // A one-edge core reset just after the core takes a copy, clk stopped between X5 and X6, and a
  // write during the stop. X6 comes at a swept time after the write's edge.
  localparam int RESTART_TIMES [8] = '{500, 2_000, 4_001, 6_000, 8_001, 12_001, 20_000, 40_000};  // ps

  task automatic run_hold_reload(string name, int offset, int restart, int phase);
    start_case(HOLD_RELOAD, name, (offset * 337 + restart * 1013 + phase * 503) % 4000 + 1);
    write_settings(next_set());
    wait_copy_ack(1'b1);
    clk_edges(offset - 1);
    core_rst_n = 1'b0;
    clk_edges(1);
    core_rst_n = 1'b1;
    clk_run = 1'b0;
    write_settings(next_set());
    #(RESTART_TIMES[restart] - CLK_LOW);
    clk_run = 1'b1;
    finish_case();
  endtask

  // DOUBLED PUSH
  // A one-edge register reset just after a push lands, with reg_clk stopped right after it.
  localparam int DOUBLED_STOPS [3] = '{12, 40, 100};  // clk cycles

  task automatic run_doubled_push(string name, int offset, int stop, int phase);
    start_case(DOUBLED_PUSH, name, (offset * 337 + stop * 1013 + phase * 503) % 4000 + 1);
    wait_push_ack(1'b0);
    wait_push_ack(1'b1);
    reg_edges(offset);
    reg_rst_n = 1'b0;
    reg_edges(1);
    reg_rst_n = 1'b1;
    reg_run = 1'b0;
    clk_edges(DOUBLED_STOPS[stop]);
    reg_run = 1'b1;
    finish_case();
  endtask

  // SHORT REGISTER RESET WITH CLK STOPPED
  // Some cycles after a push lands the reg_rst_n pin is sampled low at one edge (R1), so the register
  // block is in reset at R3 alone. clk stops shortly after R1 and restarts up to 7 ns after R2.
  localparam int CLK_STOP_DELAYS [4] = '{0, 300, 600, 900};  // ps after R1

  task automatic run_short_reg_reset(string name, int delay, int stop, int restart);
    start_case(SHORT_REG_RESET, name, (delay * 337 + stop * 1013 + restart * 503) % 4000 + 1);
    wait_push_ack(1'b0);
    wait_push_ack(1'b1);
    reg_edges(delay);
    #(CLK_STOP_DELAYS[stop]);
    clk_run = 1'b0;
    reg_edges(1);
    reg_rst_n = 1'b0;
    fork
      begin
        #(restart * 1000);
        clk_run = 1'b1;
      end
      begin
        reg_edges(1);
        reg_rst_n = 1'b1;
      end
    join
    finish_case();
  endtask

  // CLOCK STOPPED AFTER A RESET
  // Each reset ends with its clock running, and then one clock stops at a chosen edge after its own
  // domain's reset ended: reg_clk after Y2, Y3 or Y4, clk after X5, X6 or X7. A write lands during a
  // stop of clk, and as soon as reg_clk runs again after a stop of reg_clk. The last four pairs of
  // reset lengths apply to both resets together: one reset ends while the other side still sees it,
  // so the other side's joint-reset count can drop its request after the stopped clock's domain has
  // left reset, and a sample of that request stays in the stopped domain's synchronizer.
  task automatic reset_then_stop(int domain, int pair, int stop_point, int stop_length);
    if (domain != REG_DOMAIN) core_rst_n = 1'b0;
    if (domain != CORE_DOMAIN) reg_rst_n = 1'b0;
    fork
      if (domain != REG_DOMAIN) begin
        release_core(PAIR_CORE_EDGES[pair]);
        if (stop_point >= 3) begin
          clk_edges(stop_point - 3);
          clk_run = 1'b0;
          fork
            write_settings(next_set());
            begin
              #(stop_length);
              clk_run = 1'b1;
            end
          join
        end
      end
      if (domain != CORE_DOMAIN) begin
        release_reg(PAIR_REG_EDGES[pair]);
        if (stop_point < 3) begin
          reg_edges(stop_point);
          reg_run = 1'b0;
          fork
            write_settings(next_set());
            begin
              #(stop_length);
              reg_run = 1'b1;
            end
          join
        end
      end
    join
  endtask

  task automatic run_stop_after(string name, int transfer, int step, int domain, int pair, int stop_point,
                                int stop_length, int phase);
    int index;
    index = ((((transfer * STEPS + step) * 3 + domain) * PAIRS + pair) * STOP_POINTS + stop_point) * 3 + stop_length;
    start_case(STOP_AFTER_RESET, name, (index * 337 + phase * 503) % 4000 + 1);

    if (transfer == COPY) reach_copy_step(step, next_set());
    else reach_push_step(step);
    if (stalled) miss(4, $sformatf("handshake stalled before step %s", step_names[step]));
    if (domain != REG_DOMAIN && phase % 2 == LATE) move_late();

    fork
      reset_then_stop(domain, pair, stop_point, STOP_LENGTHS[stop_length]);
      if (domain == CORE_DOMAIN) check_core_reset(1'b0);
    join
    finish_case();
  endtask

  // RESET HANDOVER
  // One reset ends and the other domain's reset starts shortly after, while that domain may still
  // see the first one in reset. A sender's joint-reset count must not then drop a request that its
  // receiver has just taken or is about to take.
  localparam int HANDOVER_CORE_FIRST = 10;       // clk edges, then the register reset
  localparam int HANDOVER_REG_AFTER = 12;        // reg_clk edges
  localparam int HANDOVER_REG_FIRST = 2;         // reg_clk edges, then the core reset
  localparam int HANDOVER_CORE_AFTER = 40;       // clk edges
  localparam int HANDOVER_GAP = 250;             // ps

  task automatic run_handover(string name, int transfer, int step, int first_domain, int gap, int phase);
    start_case(RESET_HANDOVER, name,
               (((transfer * STEPS + step) * 2 + first_domain) * 337 + gap * 1013 + phase * 503) % 4000 + 1);
    if (transfer == COPY) reach_copy_step(step, next_set());
    else reach_push_step(step);
    if (stalled) miss(4, $sformatf("handshake stalled before step %s", step_names[step]));
    if (first_domain == CORE_DOMAIN) begin
      core_rst_n = 1'b0;
      release_core(HANDOVER_CORE_FIRST);
      #(gap * HANDOVER_GAP);
      reg_rst_n = 1'b0;
      release_reg(HANDOVER_REG_AFTER);
    end else begin
      reg_rst_n = 1'b0;
      release_reg(HANDOVER_REG_FIRST);
      #(gap * HANDOVER_GAP);
      core_rst_n = 1'b0;
      release_core(HANDOVER_CORE_AFTER);
    end
    finish_case();
  endtask

  initial begin
    string name;
    int    failed;
    $timeformat(-12, 0, " ps", 0);
    void'($value$plusargs("case=%s", only));

    // resets at every step, with a clock stopped while a reset is held
    for (int transfer = 0; transfer < 2; transfer++)
      for (int step = 0; step < STEPS; step++)
        for (int domain = 0; domain < 3; domain++)
          for (int length = 0; length < 3; length++)
            for (int clock_state = 0; clock_state < 3; clock_state++)
              for (int position = 0; position < (domain == REG_DOMAIN ? 1 : 2); position++)
                for (int phase = 0; phase < PHASES; phase++)
                  if (selected(label(transfer, step, domain, length, clock_state, position, phase)))
                    run_case(transfer, step, domain, length, clock_state, position, phase);

    // the four cases of the crossing's defects
    for (int form = 0; form < 2; form++)
      for (int offset = 1; offset <= 14; offset++)
        for (int phase = 0; phase < 4; phase++) begin
          name = $sformatf("lost-write/%s/e%0d/p%0d", form == X6_STOP ? "x6-stop" : "x5-stop", offset, phase);
          if (selected(name)) run_lost_write(name, form, offset, phase);
        end

    for (int offset = 1; offset <= 8; offset++)
      for (int restart = 0; restart < 8; restart++)
        for (int phase = 0; phase < 2; phase++) begin
          name = $sformatf("hold-reload/e%0d/x6-%0dps/p%0d", offset, RESTART_TIMES[restart], phase);
          if (selected(name)) run_hold_reload(name, offset, restart, phase);
        end

    for (int offset = 0; offset < 3; offset++)
      for (int stop = 0; stop < 3; stop++)
        for (int phase = 0; phase < 4; phase++) begin
          name = $sformatf("doubled-push/r%0d/stop%0d/p%0d", offset, DOUBLED_STOPS[stop], phase);
          if (selected(name)) run_doubled_push(name, offset, stop, phase);
        end

    for (int delay = 0; delay < 6; delay++)
      for (int stop = 0; stop < 4; stop++)
        for (int restart = 0; restart < 8; restart++) begin
          name = $sformatf("short-reg-reset/w%0d/stop%0dps/restart%0dns", delay, CLK_STOP_DELAYS[stop], restart);
          if (selected(name)) run_short_reg_reset(name, delay, stop, restart);
        end

    // a clock stopped after a reset has ended
    for (int transfer = 0; transfer < 2; transfer++)
      for (int step = 0; step < STEPS; step++)
        for (int domain = 0; domain < 3; domain++)
          for (int pair = 0; pair < PAIRS; pair++)
            for (int stop_point = 0; stop_point < STOP_POINTS; stop_point++)
              for (int stop_length = 0; stop_length < 3; stop_length++)
                for (int phase = 0; phase < 2; phase++) begin
                  if (stop_point < 3 ? domain == CORE_DOMAIN : domain == REG_DOMAIN) continue;
                  if (pair >= 3 && domain != BOTH_DOMAINS) continue;
                  name = $sformatf("stop-after-reset/%s/%s/%s/%s/%s/%0dps/p%0d", transfer_names[transfer],
                                   step_names[step], domain_names[domain], pair_names[pair], stop_names[stop_point],
                                   STOP_LENGTHS[stop_length], phase);
                  if (selected(name)) run_stop_after(name, transfer, step, domain, pair, stop_point, stop_length, phase);
                end

    // one domain's reset starting as the other's ends, with a transfer in flight
    for (int transfer = 0; transfer < 2; transfer++)
      for (int step = 1; step < 4; step++)
        for (int first_domain = 0; first_domain < 2; first_domain++)
          for (int gap = 0; gap < 20; gap++)
            for (int phase = 0; phase < 2; phase++) begin
              name = $sformatf("reset-handover/%s/%s/%s-first/gap%0dps/p%0d", transfer_names[transfer], step_names[step],
                               domain_names[first_domain], gap * HANDOVER_GAP, phase);
              if (selected(name)) run_handover(name, transfer, step, first_domain, gap, phase);
            end

    // RESULTS
    for (int rule = 0; rule < RULES; rule++) begin
      $display("RULE %0d: %0d cases pass, %0d cases miss", rule + 1, rule_passes[rule], rule_misses[rule]);
    end
    failed = 0;
    for (int test = 0; test < TESTS; test++) begin
      $display("CDC RESULT test %s: %0d cases, %0d miss, by rule %0d %0d %0d %0d %0d %0d %0d", test_names[test],
               test_cases[test], test_failed[test], test_misses[test][0], test_misses[test][1], test_misses[test][2],
               test_misses[test][3], test_misses[test][4], test_misses[test][5], test_misses[test][6]);
      failed += test_failed[test];
    end
    $display("SETTLE worst %0d reg_clk cycles in %s", worst_settle, worst_settle_case);
    $display("PUSH worst %0d reg_clk cycles from X6 in %s, %0d intervals between landings checked", worst_push,
             worst_push_case, rate_intervals);
    $display("SYNC read 1 outside the window after a core reset at %0d checked edges", sync_checks);
    if (case_count == 0) $fatal(1, "CDC RESULT no case ran");
    if (failed != 0) $fatal(1, "CDC RESULT %0d cases, %0d miss", case_count, failed);
    $display("CDC RESULT %0d cases, all pass", case_count);
    $finish;
  end

endmodule
