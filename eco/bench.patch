diff --git a/tb/cpr_tb.sv b/tb/cpr_tb.sv
index b591c52..08a33b1 100644
--- a/tb/cpr_tb.sv
+++ b/tb/cpr_tb.sv
@@ -17,6 +17,7 @@ module cpr_tb;
   localparam logic [7:0] ADDR_KI          = 8'h05;
   localparam logic [7:0] ADDR_KF          = 8'h06;
   localparam logic [7:0] ADDR_FREQ_OFFSET = 8'h07;
+  localparam logic [7:0] ADDR_CONTROL     = 8'h08;
   localparam logic [7:0] ADDR_STATUS      = 8'h10;
   localparam logic [7:0] ADDR_FREQ        = 8'h11;
   localparam logic [7:0] ADDR_BLOCKS      = 8'h12;
@@ -274,6 +275,7 @@ module cpr_tb;
   longint      reset_position = 0;   // edges since E1, which counts as 1
   logic        first_accepted = 1'b0;
   longint      x6_reg_edge = -1;     // reg_clk edges before the last X6
+  longint      x6_clk_edge = -1;
   longint      first_delivery = -1;
   longint      last_delivery = -1;
   int          delivered_blocks = 0;
@@ -282,6 +284,7 @@ module cpr_tb;
   longint      ser_errors = 0;
   longint      identity_faults = 0;
   int          loop_block = -1;
+  real         residuals [$];        // turns, one for each tracked output block
 
   always @(posedge clk) begin
     clk_edges++;
@@ -295,6 +298,7 @@ module cpr_tb;
       if (high_edges == 6) begin
         first_accepted = eq_valid;
         x6_reg_edge = reg_edges;
+        x6_clk_edge = clk_edges;
       end
     end
     reset_position = low_edges + high_edges;
@@ -327,6 +331,10 @@ module cpr_tb;
     bit             turned;
     int             yi;
     int             yq;
+    int             si;
+    int             sq;
+    longint         quadrature;
+    longint         in_phase;
     if (!track_blocks || sent_symbols.size() == 0) begin
       if (track_blocks)
         fail($sformatf("clk edge %0d: a block left that was never sent", clk_edges));
@@ -350,6 +358,19 @@ module cpr_tb;
           ser_errors++;
       end
 
+    // residual phase against the sent symbols
+    quadrature = 0;
+    in_phase = 0;
+    for (int k = 0; k < SYMBOLS; k++) begin
+      yi = int'($signed(dm_data[14*k+7 +: 7]));
+      yq = int'($signed(dm_data[14*k +: 7]));
+      si = int'($signed(symbols[14*k+7 +: 7]));
+      sq = int'($signed(symbols[14*k +: 7]));
+      quadrature += longint'(si * yq - sq * yi);
+      in_phase += longint'(si * yi + sq * yq);
+    end
+    residuals.push_back($atan2(real'(quadrature), real'(in_phase)) / TWO_PI);
+
     // phase step: unturned before the step, then the first block turned on every lane
     if (step_block >= 0) begin
       if (delivered_blocks < step_block && dm_data !== inputs) begin
@@ -393,6 +414,90 @@ module cpr_tb;
     end
   end
 
+  // MODEL HOLD MONITOR
+  // A valid block whose products the model formed with the hold in set_core must carry P and D of
+  // zero, and the edge that takes them must leave the integrator and add only 8*LANES*F to acc.
+  // Each change of the model's set_core is logged for the runs to check.
+  typedef struct {
+    longint      clk_edge;
+    bit          copied;      // loaded by a settings copy, else by the core's reset
+    logic        hold;
+    logic [11:0] kp;
+    logic [11:0] ki;
+    logic [11:0] kf;
+    logic [15:0] freq_offset;
+  } core_set_t;
+
+  core_set_t   core_sets [$];
+  core_set_t   expected_sets [$];
+  core_set_t   last_set;
+  longint      held_blocks = 0;
+  longint      held_steps = 0;
+  bit          formed_held = 1'b0;
+  logic        was_running = 1'b0;
+  logic        was_held = 1'b0;
+  logic [11:0] was_kf = '0;
+  logic        was_ack = 1'b0;
+  logic        was_valid = 1'b0;
+  logic [23:0] was_acc = '0;
+  logic [23:0] was_integrator = '0;
+  logic [23:0] was_freq = '0;
+
+  function automatic string set_text(core_set_t entry);
+    return $sformatf("%s with HOLD %b, KP 0x%03h, KI 0x%03h, KF 0x%03h, FREQ_OFFSET 0x%04h",
+                     entry.copied ? "copy" : "reset", entry.hold, entry.kp, entry.ki, entry.kf, entry.freq_offset);
+  endfunction
+
+  function automatic bit same_fields(core_set_t a, core_set_t b);
+    return a.hold === b.hold && a.kp === b.kp && a.ki === b.ki && a.kf === b.kf && a.freq_offset === b.freq_offset;
+  endfunction
+
+  always @(negedge clk) begin
+    core_set_t now;
+    now.clk_edge = clk_edges;
+    now.copied = model.set_ack === 1'b1 && was_ack === 1'b0;
+    now.hold = model.set_core.hold;
+    now.kp = model.set_core.kp;
+    now.ki = model.set_core.ki;
+    now.kf = model.set_core.kf;
+    now.freq_offset = model.set_core.freq_offset;
+
+    if (model.core_running === 1'b1 && was_running === 1'b1) begin
+      if (was_held === 1'b1 && model.stage[9].valid === 1'b1) begin
+        held_blocks++;
+        if (model.stage[9].p !== 16'd0 || model.stage[9].d !== 18'd0)
+          fail($sformatf("clk edge %0d: the model formed P %0d and D %0d with the hold in set_core",
+                         clk_edges, $signed(model.stage[9].p), $signed(model.stage[9].d)));
+      end
+      if (model.stage[9].valid === 1'b1 && model.stage[9].o !== 16'(model.scale(model.stage[9].error, was_kf, 12)))
+        fail($sformatf("clk edge %0d: the model's O %0d does not follow E %0d and KF 0x%03h", clk_edges,
+                       $signed(model.stage[9].o), $signed(model.stage[9].error), was_kf));
+      if (formed_held) begin
+        held_steps++;
+        if (model.integrator !== was_integrator)
+          fail($sformatf("clk edge %0d: the model's integrator moved from %0d to %0d on held products",
+                         clk_edges, $signed(was_integrator), $signed(model.integrator)));
+        if (model.acc !== was_acc + (was_valid ? 24'(SYMBOLS) * was_freq : 24'd0))
+          fail($sformatf("clk edge %0d: the model's acc moved by %0d on held products, F %0d, block valid %b",
+                         clk_edges, $signed(model.acc - was_acc), $signed(was_freq), was_valid));
+      end
+    end
+    formed_held = model.core_running === 1'b1 && was_running === 1'b1 && was_held === 1'b1;
+
+    if (now.copied || !same_fields(now, last_set)) begin
+      core_sets.push_back(now);
+      last_set = now;
+    end
+    was_running = model.core_running;
+    was_held = model.set_core.hold;
+    was_kf = model.set_core.kf;
+    was_ack = model.set_ack;
+    was_valid = model.stage[-4].valid;
+    was_acc = model.acc;
+    was_integrator = model.integrator;
+    was_freq = model.freq;
+  end
+
   // REGISTER MONITOR
   logic        sampled_we;
   logic [7:0]  sampled_addr;
@@ -1069,6 +1174,673 @@ module cpr_tb;
     freq_check("negative carrier");
   endtask
 
+  // LOOP HOLD
+  localparam int TRACE_READS = 30;        // STATUS reads after a reset, about ten pushes
+  localparam int STILL_READS = 8;         // FREQ reads over a held span
+  localparam int STILL_PUSHES = 3;        // pushes that those reads must span
+  localparam int HELD_ERROR = 256;        // E at which an unheld loop would move I
+  localparam int MIN_HELD_BLOCKS = 100;
+  localparam real RESIDUAL_SETTLED = 1.0 / 128.0;   // turns
+
+  task automatic wait_held(input logic held, input string what);
+    logic [31:0] value;
+    int          reads;
+    reads = 0;
+    do begin
+      reg_read(ADDR_STATUS, value);
+      reads++;
+    end while (!(value[2] === held && value[1] === 1'b1 && value[0] === 1'b0) && reads < 40);
+    if (!(value[2] === held && value[1] === 1'b1 && value[0] === 1'b0))
+      fail($sformatf("%s: STATUS read 0x%08h after %0d reads, never HELD %b with SYNC", what, value, reads, held));
+  endtask
+
+  task automatic hold_loop(input logic held, input string what);
+    reg_write(ADDR_CONTROL, {31'd0, held});
+    read_expect(ADDR_CONTROL, {31'd0, held}, what);
+    wait_held(held, what);
+  endtask
+
+  // F must stay while the loop is held and FREQ_OFFSET is unchanged. The first push after the hold
+  // can still carry the integrator's last step, so the reference is read two pushes later. BLOCKS
+  // tells how many pushes the reads spanned, and ERROR that the loop had an error to act on.
+  task automatic freq_still(input string what, output logic [31:0] held_freq);
+    logic [31:0] value;
+    logic [31:0] blocks;
+    int          pushes;
+    int          error;
+    int          peak;
+    reg_cycles(16);
+    reg_read(ADDR_FREQ, held_freq);
+    reg_read(ADDR_BLOCKS, blocks);
+    pushes = 0;
+    peak = 0;
+    repeat (STILL_READS) begin
+      reg_read(ADDR_ERROR, value);
+      error = int'($signed(value));
+      if (error < 0)
+        error = -error;
+      if (error > peak)
+        peak = error;
+      reg_read(ADDR_BLOCKS, value);
+      if (value !== blocks)
+        pushes++;
+      blocks = value;
+      reg_read(ADDR_FREQ, value);
+      if (value !== held_freq)
+        fail($sformatf("%s: FREQ moved from %0d to %0d while the loop was held", what,
+                       $signed(held_freq), $signed(value)));
+    end
+    $display("check FREQ while held (%s): %0d at %0d reads over %0d pushes, ERROR peak %0d", what,
+             $signed(held_freq), STILL_READS, pushes, peak);
+    if (pushes < STILL_PUSHES)
+      fail($sformatf("%s: the FREQ reads spanned %0d pushes, fewer than %0d", what, pushes, STILL_PUSHES));
+    if (peak < HELD_ERROR)
+      fail($sformatf("%s: ERROR peaked at %0d, too small for a held F to mean anything", what, peak));
+  endtask
+
+  // The equalizer's retraining is stood in for by a carrier phase step once the hold has reached the
+  // core, so that any block that the loop took unheld moves acc and shows at the dm_ bus.
+  task automatic hold_with_step(input string what);
+    logic [31:0] held_freq;
+    hold_loop(1'b1, what);
+    carrier_phase += case_words[CASE_STEP];
+    freq_still(what, held_freq);
+  endtask
+
+  // HELD as successive STATUS reads show it, with runs of one value merged
+  task automatic held_trace(input string allowed [$], input logic final_held, input string what);
+    logic [31:0] value;
+    string       trace;
+    string       runs;
+    bit          found;
+    trace = "";
+    runs = "";
+    repeat (TRACE_READS) begin
+      reg_read(ADDR_STATUS, value);
+      trace = {trace, value[2] === 1'b1 ? "1" : value[2] === 1'b0 ? "0" : "x"};
+      if (runs.len() == 0 || runs[runs.len() - 1] != trace[trace.len() - 1])
+        runs = {runs, trace.substr(trace.len() - 1, trace.len() - 1)};
+    end
+    $display("check HELD after %s: %s", what, trace);
+    found = 1'b0;
+    foreach (allowed[i])
+      if (runs == allowed[i])
+        found = 1'b1;
+    if (!found)
+      fail($sformatf("%s: HELD read %s", what, trace));
+    if (value[2] !== final_held || value[1] !== 1'b1 || value[0] !== 1'b0)
+      fail($sformatf("%s: STATUS ended at 0x%08h, expected HELD %b with SYNC", what, value, final_held));
+  endtask
+
+  function automatic core_set_t case_set(bit copied, logic hold, logic [11:0] kp);
+    core_set_t entry;
+    entry.clk_edge = 0;
+    entry.copied = copied;
+    entry.hold = hold;
+    entry.kp = kp;
+    entry.ki = case_words[CASE_KI][11:0];
+    entry.kf = case_words[CASE_KF][11:0];
+    entry.freq_offset = case_words[CASE_FREQ_OFFSET][15:0];
+    return entry;
+  endfunction
+
+  function automatic core_set_t reset_set(bit copied);
+    core_set_t entry;
+    entry.clk_edge = 0;
+    entry.copied = copied;
+    entry.hold = 1'b0;
+    entry.kp = 12'h100;
+    entry.ki = 12'h004;
+    entry.kf = 12'h000;
+    entry.freq_offset = 16'h0000;
+    return entry;
+  endfunction
+
+  // the model's set_core from log entry `first` on, against expected_sets
+  function automatic void check_sets(int first, string what);
+    int count;
+    count = core_sets.size() - first;
+    for (int i = 0; i < count || i < expected_sets.size(); i++) begin
+      if (i >= expected_sets.size())
+        fail($sformatf("%s: set_core then took an unexpected %s at clk edge %0d", what,
+                       set_text(core_sets[first + i]), core_sets[first + i].clk_edge));
+      else if (i >= count)
+        fail($sformatf("%s: set_core never took the expected %s", what, set_text(expected_sets[i])));
+      else if (!same_fields(core_sets[first + i], expected_sets[i]) || core_sets[first + i].copied != expected_sets[i].copied)
+        fail($sformatf("%s: set_core took %s at clk edge %0d, expected %s", what, set_text(core_sets[first + i]),
+                       core_sets[first + i].clk_edge, set_text(expected_sets[i])));
+    end
+    expected_sets.delete();
+  endfunction
+
+  function automatic void held_count_check();
+    $display("check hold arithmetic of the model: %0d valid blocks formed held, %0d held loop steps",
+             held_blocks, held_steps);
+    if (held_blocks < MIN_HELD_BLOCKS)
+      fail($sformatf("only %0d valid blocks were formed with the hold", held_blocks));
+  endfunction
+
+  // A read held through a register reset, alone or with the core's, is acknowledged at Y3
+  task automatic read_through_reset(input logic [7:0] addr, input bit with_core, output logic [31:0] value);
+    int edges;
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    if (with_core) begin
+      @(negedge clk);
+      rst_n = 1'b0;
+    end
+    reg_cycles(3);
+    reg_req = 1'b1;
+    reg_we = 1'b0;
+    reg_addr = addr;
+    reg_wdata = 32'hA5A5_5A5A;
+    repeat (case_words[CASE_EVENT_LENGTH]) begin
+      @(negedge reg_clk);
+      if (reg_ack !== 1'b0)
+        fail("a request was acknowledged during register reset");
+    end
+    if (with_core) begin
+      @(negedge clk);
+      rst_n = 1'b1;
+      @(negedge reg_clk);
+      if (reg_ack !== 1'b0)
+        fail("a request was acknowledged during register reset");
+    end
+    reg_rst_n = 1'b1;
+    edges = 0;
+    do begin
+      @(negedge reg_clk);
+      edges++;
+    end while (reg_ack !== 1'b1 && edges < 8);
+    value = reg_rdata;
+    if (reg_ack !== 1'b1 || edges != 3)
+      fail($sformatf("a read of 0x%02h held through register reset was acknowledged at Y%0d, not Y3", addr, edges));
+    reg_req = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+  endtask
+
+  // rst_n rises just after a fall of reg_clk, so that the next rise of reg_clk is the first after it
+  task automatic read_after_core_reset(input logic [7:0] addr, output logic [31:0] value);
+    @(negedge reg_clk);
+    @(negedge clk);
+    rst_n = 1'b1;
+    reg_req = 1'b1;
+    reg_we = 1'b0;
+    reg_addr = addr;
+    reg_wdata = 32'hA5A5_5A5A;
+    @(negedge reg_clk);
+    value = reg_rdata;
+    if (reg_ack !== 1'b1)
+      fail($sformatf("a read of 0x%02h at the first reg_clk edge after rst_n rises was not acknowledged there", addr));
+    reg_req = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+  endtask
+
+  task automatic run_hold_traffic();
+    logic [31:0] held_freq;
+    logic [31:0] value;
+    real         step;
+    real         offset;
+    real         feedforward_mean;
+    int          held_step_block;
+    int          feedforward_block;
+    int          settled_block;
+    int          release_block;
+    int          released_block;
+    int          reads;
+    int          faults;
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    track_blocks = 1'b1;
+    traffic_on = 1'b1;
+    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
+
+    // hold on a settled loop, then a phase step that the held loop must leave alone
+    hold_loop(1'b1, "hold on a settled loop");
+    read_expect(ADDR_KP, {20'd0, case_words[CASE_KP][11:0]}, "KP while held");
+    read_expect(ADDR_KI, {20'd0, case_words[CASE_KI][11:0]}, "KI while held");
+    held_step_block = sent_blocks;
+    carrier_phase += case_words[CASE_STEP];
+    freq_still("phase step while held", held_freq);
+
+    // feedforward while held: O still follows E, and F stays
+    feedforward_block = sent_blocks;
+    reg_write(ADDR_KF, case_words[CASE_KF_LATER]);
+    wait_sync("KF written while held");
+    settled_block = sent_blocks;
+    freq_still("KF written while held", value);
+    if (value !== held_freq)
+      fail($sformatf("FREQ %0d after the KF write, %0d before it, with the loop held", $signed(value), $signed(held_freq)));
+
+    // release: the loop goes on from the held I and acc and takes the step out
+    release_block = sent_blocks;
+    reg_write(ADDR_KF, case_words[CASE_KF]);
+    hold_loop(1'b0, "release");
+    released_block = sent_blocks;
+    reads = 0;
+    do begin
+      reg_cycles(4);
+      reg_read(ADDR_FREQ, value);
+      reads++;
+    end while (value === held_freq && reads < 20);
+    if (value === held_freq)
+      fail("FREQ did not move after the release");
+    stream(case_words[CASE_BLOCKS]);
+
+    // residual phase of the output, block by block
+    step = real'(case_words[CASE_STEP]) / 4294967296.0;
+    faults = 0;
+    // Settled before the step, the step kept whole while held, cut by the feedforward on average,
+    // and taken out once released. A block takes KF at cycle 9, 15 edges after it was sent, and two
+    // blocks of margin cover a step that lands beside a block boundary.
+    step = real'(case_words[CASE_STEP]) / 4294967296.0;
+    faults = 0;
+    feedforward_mean = 0.0;
+    for (int b = 0; b < residuals.size(); b++) begin
+      offset = 0.0;
+      if (b >= held_step_block + 2 && b < feedforward_block - 16)
+        offset = step;
+      if (b >= int'(case_words[CASE_EVENT_BLOCK]) - 100 && b < held_step_block
+          || b >= held_step_block + 2 && b < feedforward_block - 16
+          || b >= released_block + SETTLE_BLOCKS) begin
+        if (residuals[b] - offset > RESIDUAL_SETTLED || offset - residuals[b] > RESIDUAL_SETTLED) begin
+          faults++;
+          if (faults <= 5)
+            fail($sformatf("output block %0d: residual phase %0.5f turn, expected %0.5f", b, residuals[b], offset));
+        end
+      end
+      if (b >= settled_block && b < release_block)
+        feedforward_mean += residuals[b] / real'(release_block - settled_block);
+    end
+    $display("check residual phase: step of %0.5f turn at block %0d, KF from %0d to %0d with mean %0.5f, settled from %0d, %0d of %0d blocks off",
+             step, held_step_block, settled_block, release_block, feedforward_mean, released_block + SETTLE_BLOCKS,
+             faults, residuals.size());
+    if (feedforward_mean > step / 2.0 || feedforward_mean < -step / 2.0)
+      fail($sformatf("mean residual phase %0.5f turn with the feedforward on while held, over half the step", feedforward_mean));
+    if (residuals.size() < released_block + SETTLE_BLOCKS + 100)
+      fail("too few blocks after the release to see the loop settle");
+    held_count_check();
+  endtask
+
+  task automatic run_hold_copies();
+    logic [11:0] kp;
+    logic [11:0] kp_later;
+    logic [15:0] offset;
+    logic        core_down;
+    logic        sync;
+    core_set_t   entry;
+    int          first;
+    int          polls;
+    kp = case_words[CASE_KP][11:0];
+    kp_later = case_words[CASE_KP_LATER][11:0];
+    offset = case_words[CASE_FREQ_OFFSET][15:0];
+    configure(kp, case_words[CASE_KI][11:0], case_words[CASE_KF][11:0], offset);
+    track_blocks = 1'b1;
+    traffic_on = 1'b1;
+    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
+
+    // a CONTROL write that leaves HOLD at 0 starts no copy, so SYNC stays high
+    wait_sync("before CONTROL is written with HOLD unchanged");
+    reg_write(ADDR_CONTROL, 32'h0);
+    repeat (2) begin
+      status_flags(core_down, sync);
+      if (sync !== 1'b1)
+        fail("SYNC fell after a CONTROL write that left HOLD at 0");
+    end
+
+    // The same write at the edge at which a pending copy starts must not hold it off. Each copy
+    // moves FREQ_OFFSET, so an edge's delay moves acc and shows at the dm_ bus.
+    first = core_sets.size();
+    reg_write(ADDR_FREQ_OFFSET, {16'd0, offset + 16'd1});
+    reg_write(ADDR_KP, {20'd0, kp_later});
+    reg_write(ADDR_FREQ_OFFSET, {16'd0, offset});
+    polls = 0;
+    do begin
+      @(negedge reg_clk);
+      polls++;
+    end while (!(copy_starts_next() && reg_ack === 1'b0) && polls < 16);
+    if (!copy_starts_next() || model.set_req !== 1'b0)
+      fail("no copy became ready to start after two writes during a copy");
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = ADDR_CONTROL;
+    reg_wdata = 32'h0;
+    @(negedge reg_clk);
+    if (reg_ack !== 1'b1)
+      fail("the CONTROL write at the copy start edge was not acknowledged there");
+    if (model.set_req !== 1'b1)
+      fail("a CONTROL write that left HOLD at 0 held off the pending copy");
+    reg_req = 1'b0;
+    reg_we = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    wait_sync("pending copy met by a CONTROL write");
+    reg_write(ADDR_KP, {20'd0, kp});
+    wait_sync("KP restored");
+    entry = case_set(1'b1, 1'b0, kp);
+    entry.freq_offset = offset + 16'd1;
+    expected_sets.push_back(entry);
+    expected_sets.push_back(case_set(1'b1, 1'b0, kp_later));
+    expected_sets.push_back(case_set(1'b1, 1'b0, kp));
+    check_sets(first, "pending copy met by a CONTROL write");
+
+    // CONTROL holds bit 0 alone
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
+    read_expect(ADDR_CONTROL, 32'h0, "CONTROL written with bit 0 clear");
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
+    read_expect(ADDR_CONTROL, 32'h1, "CONTROL read next to its write");
+    wait_held(1'b1, "CONTROL written with every bit set");
+    hold_loop(1'b0, "first release");
+
+    // HOLD and KP written while a copy is in flight reach the core in one copy
+    first = core_sets.size();
+    reg_write(ADDR_FREQ_OFFSET, case_words[CASE_FREQ_OFFSET]);
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_write(ADDR_KP, {20'd0, kp_later});
+    wait_held(1'b1, "HOLD and KP in one copy");
+    read_expect(ADDR_KP, {20'd0, kp_later}, "KP written with HOLD");
+    expected_sets.push_back(case_set(1'b1, 1'b0, kp));
+    expected_sets.push_back(case_set(1'b1, 1'b1, kp_later));
+    check_sets(first, "HOLD and KP in one copy");
+    stream(sent_blocks + 60);
+
+    // successive copies, each taking effect at its own edge in their order
+    first = core_sets.size();
+    hold_loop(1'b0, "release before KP");
+    stream(sent_blocks + 40);
+    reg_write(ADDR_KP, {20'd0, kp});
+    wait_sync("KP after the release");
+    stream(sent_blocks + 40);
+    hold_loop(1'b1, "hold after KP");
+    stream(sent_blocks + 40);
+    reg_write(ADDR_KP, {20'd0, kp_later});
+    wait_sync("KP while held");
+    stream(sent_blocks + 40);
+    hold_loop(1'b0, "release after KP");
+    expected_sets.push_back(case_set(1'b1, 1'b0, kp_later));
+    expected_sets.push_back(case_set(1'b1, 1'b0, kp));
+    expected_sets.push_back(case_set(1'b1, 1'b1, kp));
+    expected_sets.push_back(case_set(1'b1, 1'b1, kp_later));
+    expected_sets.push_back(case_set(1'b1, 1'b0, kp_later));
+    check_sets(first, "HOLD and KP in successive copies");
+    stream(case_words[CASE_BLOCKS]);
+    held_count_check();
+  endtask
+
+  task automatic run_hold_reg_reset();
+    logic [31:0] value;
+    longint      held_before;
+    longint      release_edge;
+    int          first;
+    int          edges;
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    traffic_on = 1'b1;
+    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
+
+    // register reset alone with the loop held, a read of CONTROL held through it
+    hold_with_step("hold before the first register reset");
+    first = core_sets.size();
+    read_through_reset(ADDR_CONTROL, 1'b0, value);
+    if (value !== 32'h0)
+      fail($sformatf("CONTROL read 0x%08h at Y3 after register reset, expected 0x0", value));
+    held_trace('{"0", "010"}, 1'b0, "register reset");
+    read_expect(ADDR_CONTROL, 32'h0, "CONTROL after register reset");
+    read_expect(ADDR_KP, 32'h100, "KP after register reset");
+    read_expect(ADDR_FREQ_OFFSET, 32'h0, "FREQ_OFFSET after register reset");
+    expected_sets.push_back(reset_set(1'b1));
+    check_sets(first, "core's set through register reset");
+    stream(sent_blocks + 100);
+
+    // HOLD written at R2 on a running loop is never applied, and a read of STATUS is held through the
+    // reset
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    first = core_sets.size();
+    held_before = held_blocks;
+    carrier_phase += case_words[CASE_STEP];
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    @(negedge reg_clk);
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = ADDR_CONTROL;
+    reg_wdata = 32'h1;
+    @(negedge reg_clk);
+    if (reg_ack !== 1'b1)
+      fail("a write of CONTROL sampled at R2 was not acknowledged");
+    reg_we = 1'b0;
+    reg_addr = ADDR_STATUS;
+    reg_wdata = 32'hA5A5_5A5A;
+    repeat (case_words[CASE_EVENT_LENGTH]) begin
+      @(negedge reg_clk);
+      if (reg_ack !== 1'b0)
+        fail("a request was acknowledged during register reset");
+    end
+    reg_rst_n = 1'b1;
+    edges = 0;
+    do begin
+      @(negedge reg_clk);
+      edges++;
+    end while (reg_ack !== 1'b1 && edges < 8);
+    value = reg_rdata;
+    if (reg_ack !== 1'b1 || edges != 3)
+      fail($sformatf("a read of STATUS held through register reset was acknowledged at Y%0d, not Y3", edges));
+    reg_req = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    if (value !== 32'h1)
+      fail($sformatf("STATUS read 0x%08h at Y3 after register reset, expected 0x1", value));
+    read_expect(ADDR_CONTROL, 32'h0, "HOLD written at R2");
+    held_trace('{"0"}, 1'b0, "register reset with HOLD written at R2");
+    if (held_blocks != held_before)
+      fail($sformatf("%0d blocks were formed held after HOLD was written at R2", held_blocks - held_before));
+    expected_sets.push_back(reset_set(1'b1));
+    check_sets(first, "core's set through register reset with HOLD written at R2");
+    stream(sent_blocks + 100);
+
+    // HOLD written at R1 is copied at R2, before the register block enters reset, so the core holds
+    // until the copy of the reset values after the reset
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    first = core_sets.size();
+    held_before = held_blocks;
+    carrier_phase += case_words[CASE_STEP];
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    reg_req = 1'b1;
+    reg_we = 1'b1;
+    reg_addr = ADDR_CONTROL;
+    reg_wdata = 32'h1;
+    @(negedge reg_clk);
+    if (reg_ack !== 1'b1)
+      fail("a write of CONTROL sampled at R1 was not acknowledged");
+    reg_we = 1'b0;
+    reg_wdata = 32'hA5A5_5A5A;
+    repeat (case_words[CASE_EVENT_LENGTH]) begin
+      @(negedge reg_clk);
+      if (reg_ack !== 1'b0)
+        fail("a request was acknowledged after the write at R1 or during register reset");
+    end
+    reg_rst_n = 1'b1;
+    release_edge = clk_edges;
+    edges = 0;
+    do begin
+      @(negedge reg_clk);
+      edges++;
+    end while (reg_ack !== 1'b1 && edges < 8);
+    value = reg_rdata;
+    if (reg_ack !== 1'b1 || edges != 3)
+      fail($sformatf("a read of CONTROL held through register reset was acknowledged at Y%0d, not Y3", edges));
+    reg_req = 1'b0;
+    reg_addr = '0;
+    reg_wdata = '0;
+    if (value !== 32'h0)
+      fail($sformatf("CONTROL read 0x%08h at Y3 after HOLD was written at R1, expected 0x0", value));
+    held_trace('{"0", "010"}, 1'b0, "register reset with HOLD written at R1");
+    if (core_sets.size() >= first + 2
+        && (core_sets[first].clk_edge >= release_edge || core_sets[first + 1].clk_edge <= release_edge))
+      fail($sformatf("the hold written at R1 reached set_core at clk edge %0d and left at %0d, with reg_rst_n released at %0d",
+                     core_sets[first].clk_edge, core_sets[first + 1].clk_edge, release_edge));
+    $display("check hold written at R1: %0d valid blocks formed held through the register reset", held_blocks - held_before);
+    if (held_blocks == held_before)
+      fail("no block was formed held after HOLD was written at R1");
+    expected_sets.push_back(case_set(1'b1, 1'b1, case_words[CASE_KP][11:0]));
+    expected_sets.push_back(reset_set(1'b1));
+    check_sets(first, "core's set through register reset with HOLD written at R1");
+    stream(case_words[CASE_BLOCKS]);
+    held_count_check();
+  endtask
+
+  task automatic run_hold_core_reset();
+    logic [31:0] value;
+    logic [31:0] held_freq;
+    logic        core_down;
+    logic        sync;
+    int          first;
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    reset_timing_check = 1'b1;
+    traffic_on = 1'b1;
+    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
+
+    // core reset alone with the loop held: HOLD stays, the core runs unheld until the copy after X6
+    hold_with_step("hold before the first core reset");
+    first = core_sets.size();
+    @(negedge clk);
+    rst_n = 1'b0;
+    fork
+      core_cycles(case_words[CASE_EVENT_LENGTH]);
+      begin
+        reg_cycles(3);
+        read_expect(ADDR_CONTROL, 32'h1, "CONTROL during core reset");
+        reg_cycles(24);
+        status_flags(core_down, sync);
+        if (core_down !== 1'b1)
+          fail("CORE_DOWN must be high while the core is in reset");
+      end
+    join
+    read_after_core_reset(ADDR_CONTROL, value);
+    if (value !== 32'h1)
+      fail($sformatf("CONTROL read 0x%08h at the first reg_clk edge after core reset, expected 0x1", value));
+    held_trace('{"101", "01"}, 1'b1, "core reset");
+    expected_sets.push_back(reset_set(1'b0));
+    expected_sets.push_back(case_set(1'b1, 1'b1, case_words[CASE_KP][11:0]));
+    check_sets(first, "core's set through core reset");
+    carrier_phase += case_words[CASE_STEP];
+    freq_still("hold brought back after core reset", held_freq);
+    stream(sent_blocks + 100);
+
+    // core reset with no access inside it, STATUS read at the first reg_clk edge after it
+    @(negedge clk);
+    rst_n = 1'b0;
+    core_cycles(case_words[CASE_EVENT_LENGTH]);
+    read_after_core_reset(ADDR_STATUS, value);
+    if (value !== 32'h7)
+      fail($sformatf("STATUS read 0x%08h at the first reg_clk edge after core reset, expected 0x7", value));
+    held_trace('{"101", "01"}, 1'b1, "second core reset");
+    stream(sent_blocks + 100);
+
+    // HOLD cleared during a core reset
+    first = core_sets.size();
+    @(negedge clk);
+    rst_n = 1'b0;
+    fork
+      core_cycles(case_words[CASE_EVENT_LENGTH]);
+      begin
+        reg_cycles(3);
+        reg_write(ADDR_CONTROL, 32'h0);
+        read_expect(ADDR_CONTROL, 32'h0, "CONTROL written during core reset");
+      end
+    join
+    read_after_core_reset(ADDR_CONTROL, value);
+    if (value !== 32'h0)
+      fail($sformatf("CONTROL read 0x%08h at the first reg_clk edge after core reset, expected 0x0", value));
+    held_trace('{"10", "0"}, 1'b0, "core reset with HOLD cleared inside it");
+    expected_sets.push_back(reset_set(1'b0));
+    expected_sets.push_back(case_set(1'b1, 1'b0, case_words[CASE_KP][11:0]));
+    check_sets(first, "core's set through core reset with HOLD cleared");
+    stream(sent_blocks + 100);
+
+    // HOLD written just before rst_n falls, so that its copy is still in flight at E6
+    first = core_sets.size();
+    fork
+      reg_write(ADDR_CONTROL, 32'h1);
+      begin
+        @(negedge reg_clk);
+        #1000;
+        @(negedge clk);
+        rst_n = 1'b0;
+      end
+    join
+    wait (low_edges == 6);
+    @(negedge clk);
+    if (model.set_req !== 1'b1 || model.set_ack !== 1'b0 || model.set_hold.hold !== 1'b1)
+      fail($sformatf("the copy of HOLD was not in flight at E6: set_req %b, set_ack %b, HOLD in set_hold %b",
+                     model.set_req, model.set_ack, model.set_hold.hold));
+    core_cycles(case_words[CASE_EVENT_LENGTH]);
+    read_after_core_reset(ADDR_STATUS, value);
+    if (value !== 32'h1)
+      fail($sformatf("STATUS read 0x%08h at the first reg_clk edge after core reset, expected 0x1", value));
+
+    // the core takes the copy at X6 and holds from there
+    wait (high_edges == 8);
+    core_cycles(2);
+    if (core_sets.size() < first + 2)
+      fail("set_core took no copy by X8");
+    else if (core_sets[first + 1].clk_edge != x6_clk_edge)
+      fail($sformatf("set_core took the copy in flight at clk edge %0d, X6 is edge %0d", core_sets[first + 1].clk_edge,
+                     x6_clk_edge));
+    held_trace('{"01"}, 1'b1, "core reset with the HOLD copy in flight");
+    expected_sets.push_back(reset_set(1'b0));
+    expected_sets.push_back(case_set(1'b1, 1'b1, case_words[CASE_KP][11:0]));
+    check_sets(first, "core's set through core reset with the HOLD copy in flight");
+    carrier_phase += case_words[CASE_STEP];
+    freq_still("HOLD copy taken at X6", held_freq);
+    stream(case_words[CASE_BLOCKS]);
+    held_count_check();
+  endtask
+
+  task automatic run_hold_both_reset();
+    logic [31:0] value;
+    int          first;
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    reset_timing_check = 1'b1;
+    traffic_on = 1'b1;
+    wait (sent_blocks >= case_words[CASE_EVENT_BLOCK]);
+
+    // both resets with the loop held, a read of CONTROL held through them
+    hold_with_step("hold before the first pair of resets");
+    first = core_sets.size();
+    read_through_reset(ADDR_CONTROL, 1'b1, value);
+    if (value !== 32'h0)
+      fail($sformatf("CONTROL read 0x%08h at Y3 after both resets, expected 0x0", value));
+    held_trace('{"0"}, 1'b0, "both resets");
+    expected_sets.push_back(reset_set(1'b0));
+    expected_sets.push_back(reset_set(1'b1));
+    check_sets(first, "core's set through both resets");
+    stream(sent_blocks + 100);
+
+    // again with a read of STATUS
+    configure(case_words[CASE_KP][11:0], case_words[CASE_KI][11:0], case_words[CASE_KF][11:0],
+              case_words[CASE_FREQ_OFFSET][15:0]);
+    hold_with_step("hold before the second pair of resets");
+    first = core_sets.size();
+    read_through_reset(ADDR_STATUS, 1'b1, value);
+    if (value !== 32'h1)
+      fail($sformatf("STATUS read 0x%08h at Y3 after both resets, expected 0x1", value));
+    read_expect(ADDR_CONTROL, 32'h0, "CONTROL after both resets");
+    held_trace('{"0"}, 1'b0, "second pair of resets");
+    expected_sets.push_back(reset_set(1'b0));
+    expected_sets.push_back(reset_set(1'b1));
+    check_sets(first, "core's set through the second pair of resets");
+    stream(case_words[CASE_BLOCKS]);
+    held_count_check();
+  endtask
+
   // SINE TABLE CHECK
   task automatic check_table();
     real exact;
@@ -1079,6 +1851,24 @@ module cpr_tb;
     end
   endtask
 
+  // CASE FILES
+  // The build patches a copy of the checkout under build/cpr_eco/src and runs the bench from the
+  // checkout's root, so a case is looked for in that copy first. +cases=FOLDER names another.
+  function automatic string case_path(string name);
+    string folder;
+    string path;
+    int    file;
+    if ($value$plusargs("cases=%s", folder))
+      return {folder, "/", name, ".hex"};
+    path = {"build/cpr_eco/src/tests/cases/", name, ".hex"};
+    file = $fopen(path, "r");
+    if (file != 0) begin
+      $fclose(file);
+      return path;
+    end
+    return {"tests/cases/", name, ".hex"};
+  endfunction
+
   // MAIN
   initial begin
     string  path;
@@ -1086,7 +1876,7 @@ module cpr_tb;
     real    throughput;
 
     void'($value$plusargs("test=%s", test_name));
-    path = {"tests/cases/", test_name, ".hex"};
+    path = case_path(test_name);
     foreach (case_words[i])
       case_words[i] = '0;
     $readmemh(path, case_words);
@@ -1101,7 +1891,7 @@ module cpr_tb;
     noise = real'(case_words[CASE_NOISE]);
     valid_chance = int'(case_words[CASE_VALID]);
     ser_skip = case_words[CASE_EVENT_BLOCK];
-    $display("run %s: %0d blocks, period %0.3f ns", test_name, case_words[CASE_BLOCKS], period_ns);
+    $display("run %s: %0d blocks, period %0.3f ns, case %s", test_name, case_words[CASE_BLOCKS], period_ns, path);
     check_table();
 
     // both resets held together for 8 reg_clk cycles from time zero, then the core's alone
@@ -1126,6 +1916,11 @@ module cpr_tb;
       "collisions":  run_collisions();
       "ranges":      run_ranges();
       "sparse_valid": run_sparse_valid();
+      "hold_traffic": run_hold_traffic();
+      "hold_copies": run_hold_copies();
+      "hold_reg_reset": run_hold_reg_reset();
+      "hold_core_reset": run_hold_core_reset();
+      "hold_both_reset": run_hold_both_reset();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
 
diff --git a/tests/cases/hold_both_reset.hex b/tests/cases/hold_both_reset.hex
new file mode 100644
index 0000000..3eec31e
--- /dev/null
+++ b/tests/cases/hold_both_reset.hex
@@ -0,0 +1,18 @@
+4F1D0005 // seed
+00000384 // blocks
+00112233 // carrier_freq
+01000000 // carrier_phase
+00000002 // noise
+00000100 // valid
+000000C0 // KP
+00000003 // KI
+00000200 // KF
+00000011 // FREQ_OFFSET
+08000000 // step
+000000C8 // event_block
+0000000A // event_length
+00000000 // KP_later
+00000000 // KI_later
+00000000 // KF_later
+00000000 // FREQ_OFFSET_later
+00000000 // ser_limit
diff --git a/tests/cases/hold_copies.hex b/tests/cases/hold_copies.hex
new file mode 100644
index 0000000..e767f04
--- /dev/null
+++ b/tests/cases/hold_copies.hex
@@ -0,0 +1,18 @@
+4F1D0002 // seed
+00000384 // blocks
+00112233 // carrier_freq
+01000000 // carrier_phase
+00000003 // noise
+00000100 // valid
+000000C0 // KP
+00000003 // KI
+00000200 // KF
+00000011 // FREQ_OFFSET
+00000000 // step
+000000C8 // event_block
+00000000 // event_length
+00000140 // KP_later
+00000000 // KI_later
+00000000 // KF_later
+00000000 // FREQ_OFFSET_later
+000003E8 // ser_limit
diff --git a/tests/cases/hold_core_reset.hex b/tests/cases/hold_core_reset.hex
new file mode 100644
index 0000000..ef25e50
--- /dev/null
+++ b/tests/cases/hold_core_reset.hex
@@ -0,0 +1,18 @@
+4F1D0004 // seed
+00000384 // blocks
+00112233 // carrier_freq
+01000000 // carrier_phase
+00000002 // noise
+00000100 // valid
+000000C0 // KP
+00000003 // KI
+00000200 // KF
+00000011 // FREQ_OFFSET
+08000000 // step
+000000C8 // event_block
+000000C8 // event_length
+00000000 // KP_later
+00000000 // KI_later
+00000000 // KF_later
+00000000 // FREQ_OFFSET_later
+00000000 // ser_limit
diff --git a/tests/cases/hold_reg_reset.hex b/tests/cases/hold_reg_reset.hex
new file mode 100644
index 0000000..0ac094e
--- /dev/null
+++ b/tests/cases/hold_reg_reset.hex
@@ -0,0 +1,18 @@
+4F1D0003 // seed
+00000384 // blocks
+00112233 // carrier_freq
+01000000 // carrier_phase
+00000002 // noise
+00000100 // valid
+000000C0 // KP
+00000003 // KI
+00000200 // KF
+00000011 // FREQ_OFFSET
+08000000 // step
+000000C8 // event_block
+00000006 // event_length
+00000000 // KP_later
+00000000 // KI_later
+00000000 // KF_later
+00000000 // FREQ_OFFSET_later
+00000000 // ser_limit
diff --git a/tests/cases/hold_traffic.hex b/tests/cases/hold_traffic.hex
new file mode 100644
index 0000000..29f9a5b
--- /dev/null
+++ b/tests/cases/hold_traffic.hex
@@ -0,0 +1,18 @@
+4F1D0001 // seed
+00000578 // blocks
+00112200 // carrier_freq
+01000000 // carrier_phase
+00000002 // noise
+00000100 // valid
+00000100 // KP
+00000004 // KI
+00000000 // KF
+00000011 // FREQ_OFFSET
+08000000 // step
+0000012C // event_block
+00000000 // event_length
+00000000 // KP_later
+00000000 // KI_later
+00000C00 // KF_later
+00000000 // FREQ_OFFSET_later
+00001388 // ser_limit
