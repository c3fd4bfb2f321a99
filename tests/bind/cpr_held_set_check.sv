`timescale 1ps/1ps

module cpr_held_set_check (
  input logic        clk,
  input logic        rst_n,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        set_req,
  input logic        set_req_first,      // first stage of the core's synchronizer
  input logic        set_req_synced,
  input logic        set_ack,
  input logic [51:0] set_hold,
  input logic        stat_req,
  input logic        stat_req_first,     // first stage of the register side's synchronizer
  input logic        stat_req_synced,
  input logic        stat_ack,
  input logic [72:0] stat_hold
);

  localparam int REPORT_LIMIT = 10;
  localparam int ARMING_EDGES = 8;   // power-up rule: idle by then, 4 reg_clk or 16 clk joint edges plus synchronizers

  int     faults = 0;                // held sets changed under a pending capture
  int     fallen_acks = 0;           // acknowledges raised for a request that had fallen
  int     set_fallen_acks = 0;
  int     stat_fallen_acks = 0;
  int     acks_watched = 0;
  int     stale_reloads = 0;         // reloads over a fallen request still in the receiver's synchronizer
  longint watched_edges = 0;
  bit     set_stale = 1'b0;          // a fallen set_req still in the core's synchronizer
  bit     stat_stale = 1'b0;

  // ARMING
  // The crossing flops start from anything, so the check waits until both resets have been held
  // together long enough to bring both handshakes to idle.
  int joint_reset_edges = 0;
  bit armed = 1'b0;

  always @(posedge reg_clk) begin
    if (rst_n === 1'b0 && reg_rst_n === 1'b0)
      joint_reset_edges++;
    else
      joint_reset_edges = 0;
    if (joint_reset_edges >= ARMING_EDGES)
      armed = 1'b1;
  end

  function automatic void report(string message);
    faults++;
    if (faults <= REPORT_LIMIT)
      $error("held set: %s", message);
  endfunction

  function automatic void report_ack(string message);
    fallen_acks++;
    if (fallen_acks <= REPORT_LIMIT)
      $error("held set: %s", message);
  endfunction

  // SETTINGS COPY
  // Each edge compares set_hold with its value at the edge before, against whether the core could
  // still take the request at that earlier edge.
  logic [51:0] set_hold_before;
  bit          set_capturable = 1'b0;
  bit          set_watched = 1'b0;
  time         set_edge_time = 0;

  always @(posedge reg_clk) begin
    if (set_watched && set_capturable && set_hold !== set_hold_before)
      report($sformatf("set_hold changed at the reg_clk edge at %0t from 0x%013h to 0x%013h while the core could still take it",
                       set_edge_time, set_hold_before, set_hold));
    if (set_watched && set_stale && set_hold !== set_hold_before)
      stale_reloads++;
    set_capturable = set_req === 1'b1 && set_ack === 1'b0;
    set_stale = set_req !== 1'b1 && (set_req_first === 1'b1 || set_req_synced === 1'b1) && set_ack === 1'b0;
    set_hold_before = set_hold;
    set_watched = armed;
    set_edge_time = $time;
    if (armed)
      watched_edges++;
  end

  // STATUS PUSH
  logic [72:0] stat_hold_before;
  bit          stat_capturable = 1'b0;
  bit          stat_watched = 1'b0;
  time         stat_edge_time = 0;

  always @(posedge clk) begin
    if (stat_watched && stat_capturable && stat_hold !== stat_hold_before)
      report($sformatf("stat_hold changed at the clk edge at %0t from 0x%019h to 0x%019h while the register side could still take it",
                       stat_edge_time, stat_hold_before, stat_hold));
    if (stat_watched && stat_stale && stat_hold !== stat_hold_before)
      stale_reloads++;
    stat_capturable = stat_req === 1'b1 && stat_ack === 1'b0;
    stat_stale = stat_req !== 1'b1 && (stat_req_first === 1'b1 || stat_req_synced === 1'b1) && stat_ack === 1'b0;
    stat_hold_before = stat_hold;
    stat_watched = armed;
    stat_edge_time = $time;
    if (armed)
      watched_edges++;
  end

  // EDGES AND EVENTS
  // Each receiver edge records the request and its synchronized copy as they stood before the edge,
  // which is what the receiver acted on.
  time  clk_edges [3] = '{default: 0};          // latest first
  time  reg_clk_edges [3] = '{default: 0};
  logic set_req_at_clk;
  logic set_synced_at_clk;
  logic stat_req_at_reg_clk;
  logic stat_synced_at_reg_clk;
  time  set_hold_changed = 0;
  time  set_req_rose = 0;
  time  stat_hold_changed = 0;
  time  stat_req_rose = 0;

  always @(posedge clk) begin
    clk_edges = '{$time, clk_edges[0], clk_edges[1]};
    set_req_at_clk = set_req;
    set_synced_at_clk = set_req_synced;
  end

  always @(posedge reg_clk) begin
    reg_clk_edges = '{$time, reg_clk_edges[0], reg_clk_edges[1]};
    stat_req_at_reg_clk = stat_req;
    stat_synced_at_reg_clk = stat_req_synced;
  end

  always @(posedge set_req) set_req_rose = $time;
  always @(posedge stat_req) stat_req_rose = $time;

  // CAPTURES
  // A request that has fallen can still sit in the receiver's synchronizer when the held set is
  // reloaded, and the receiver must not act on it then. The receiver captures at the edge at which
  // its acknowledge rises, acting on the request as the synchronizer's first stage sampled it two
  // edges before. So the held set must have been still since that sampling edge, or have changed at
  // it together with the rise of the request. The edge blocks above count the reloads over such a
  // request, which are no fault as long as it is never taken. Each rise waits out its time step
  // before the check, so that a reload at the capture's own edge is seen, and a reload later in that
  // time step is caught where the held set changes.
  time set_capture_checked = -1;
  time stat_capture_checked = -1;

  function automatic bit taken_after_change(time changed, time request_rose, time sampled);
    return changed > sampled || (changed == sampled && request_rose != sampled);
  endfunction

  always @(set_hold) begin
    if (armed && set_capture_checked == $time)
      report($sformatf("set_hold changed at %0t, at the clk edge at which the core took it", $time));
    set_hold_changed = $time;
  end

  always @(stat_hold) begin
    if (armed && stat_capture_checked == $time)
      report($sformatf("stat_hold changed at %0t, at the reg_clk edge at which the register side took it", $time));
    stat_hold_changed = $time;
  end

  // ACKNOWLEDGES
  // An acknowledge must rise while its request is still high. The request is read as it stood before
  // the receiver's edge that raised the acknowledge, and again before the sender's next edge, which
  // also catches a request that fell at that same instant. A live request stays high for two more
  // sender edges, until the synchronized acknowledge reaches it.
  logic set_ack_last;
  logic stat_ack_last;
  bit   set_ack_recheck = 1'b0;
  bit   stat_ack_recheck = 1'b0;

  always @(posedge reg_clk) begin
    if (set_ack_recheck) begin
      set_ack_recheck = 1'b0;
      if (set_req !== 1'b1) begin
        set_fallen_acks++;
        report_ack($sformatf("set_req fell as set_ack rose, seen at the reg_clk edge at %0t", $time));
      end
    end
  end

  always @(posedge clk) begin
    if (stat_ack_recheck) begin
      stat_ack_recheck = 1'b0;
      if (stat_req !== 1'b1) begin
        stat_fallen_acks++;
        report_ack($sformatf("stat_req fell as stat_ack rose, seen at the clk edge at %0t", $time));
      end
    end
  end

  always @(set_ack) begin
    if (armed && set_ack_last === 1'b0 && set_ack === 1'b1) begin
      acks_watched++;
      if (set_req_at_clk !== 1'b1) begin
        set_fallen_acks++;
        report_ack($sformatf("set_ack rose at %0t for a set_req that had fallen", $time));
      end else begin
        set_ack_recheck = 1'b1;
      end
      #0;
      if (set_synced_at_clk !== 1'b1)
        report($sformatf("the core took set_hold at %0t without the synchronized set_req", $time));
      else if (taken_after_change(set_hold_changed, set_req_rose, clk_edges[2]))
        report($sformatf("the core took set_hold at %0t on a request sampled at %0t, but set_hold changed at %0t",
                         $time, clk_edges[2], set_hold_changed));
      set_capture_checked = $time;
    end
    set_ack_last = set_ack;
  end

  always @(stat_ack) begin
    if (armed && stat_ack_last === 1'b0 && stat_ack === 1'b1) begin
      acks_watched++;
      if (stat_req_at_reg_clk !== 1'b1) begin
        stat_fallen_acks++;
        report_ack($sformatf("stat_ack rose at %0t for a stat_req that had fallen", $time));
      end else begin
        stat_ack_recheck = 1'b1;
      end
      #0;
      if (stat_synced_at_reg_clk !== 1'b1)
        report($sformatf("the register side took stat_hold at %0t without the synchronized stat_req", $time));
      else if (taken_after_change(stat_hold_changed, stat_req_rose, reg_clk_edges[2]))
        report($sformatf("the register side took stat_hold at %0t on a request sampled at %0t, but stat_hold changed at %0t",
                         $time, reg_clk_edges[2], stat_hold_changed));
      stat_capture_checked = $time;
    end
    stat_ack_last = stat_ack;
  end

  // SUMMARY
  final begin
    $display("check held sets: %0d edges watched, %0d changes under a pending capture, %0d reloads over a fallen request in a synchronizer, %0d acknowledges watched, %0d raised for a fallen request (set_ack %0d, stat_ack %0d)",
             watched_edges, faults, stale_reloads, acks_watched, fallen_acks, set_fallen_acks, stat_fallen_acks);
    if (watched_edges == 0)
      $error("held set: the check was never armed");
    if (faults != 0)
      $error("held set: %0d held sets changed while their receiver could still take them", faults);
    if (fallen_acks != 0)
      $error("held set: %0d acknowledges raised for a request that had fallen", fallen_acks);
  end

endmodule

// On a netlist of the top the bind finds no cpr_cdc, so the check and its summary line are left
// out.
bind cpr_cdc cpr_held_set_check u_held_set_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .reg_clk         (reg_clk),
  .reg_rst_n       (reg_rst_n),
  .set_req         (set_req),
  .set_req_first   (u_set_req_sync.first_stage),
  .set_req_synced  (set_req_synced),
  .set_ack         (set_ack),
  .set_hold        (set_hold),
  .stat_req        (stat_req),
  .stat_req_first  (u_stat_req_sync.first_stage),
  .stat_req_synced (stat_req_synced),
  .stat_ack        (stat_ack),
  .stat_hold       (stat_hold)
);
