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
  localparam int ARMING_EDGES = 4;

  int     faults = 0;
  longint watched_edges = 0;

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
    set_capturable = (set_req === 1'b1 || set_req_first === 1'b1 || set_req_synced === 1'b1) && set_ack === 1'b0;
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
    stat_capturable = (stat_req === 1'b1 || stat_req_first === 1'b1 || stat_req_synced === 1'b1) && stat_ack === 1'b0;
    stat_hold_before = stat_hold;
    stat_watched = armed;
    stat_edge_time = $time;
    if (armed)
      watched_edges++;
  end

  // SUMMARY
  final begin
    $display("check held sets: %0d edges watched, %0d changes under a pending capture", watched_edges, faults);
    if (watched_edges == 0)
      $error("held set: the check was never armed");
    if (faults != 0)
      $error("held set: %0d held sets changed while their receiver could still take them", faults);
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
