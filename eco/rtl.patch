diff -ru a/rtl/cpr.sv b/rtl/cpr.sv
--- a/rtl/cpr.sv
+++ b/rtl/cpr.sv
@@ -79,11 +79,12 @@
   logic [1:0][2:0][5:0]       gain_two;
   logic [1:0][2:0][5:0]       gain_negative;
   logic [1:0][2:0]            gain_top;
-  logic [51:0]                settings;
+  logic [52:0]                settings;
   logic                       settings_written;
   logic                       copy_idle;
   logic                       core_down;
   logic                       status_loaded;
+  logic                       status_held;
   logic [23:0]                status_frequency;
   logic [31:0]                status_blocks;
   logic [15:0]                status_error;
@@ -228,7 +229,8 @@
     .status_loaded    (status_loaded),
     .status_frequency (status_frequency),
     .status_blocks    (status_blocks),
-    .status_error     (status_error)
+    .status_error     (status_error),
+    .status_held      (status_held)
   );
 
   cpr_cdc #(
@@ -253,6 +255,7 @@
     .status_blocks    (status_blocks),
     .status_error     (status_error),
     .status_loaded    (status_loaded),
+    .status_held      (status_held),
     .core_down        (core_down)
   );
 
diff -ru a/rtl/cpr_cdc.sv b/rtl/cpr_cdc.sv
--- a/rtl/cpr_cdc.sv
+++ b/rtl/cpr_cdc.sv
@@ -15,12 +15,13 @@
   input  logic        reg_clk,
   input  logic        reg_rst_n,
   input  logic        settings_written,
-  input  logic [51:0] settings,
+  input  logic [52:0] settings,               // {HOLD, KP, KI, KF, FREQ_OFFSET}
   output logic        copy_idle,              // no copy pending or in flight
   output logic [23:0] status_frequency,
   output logic [31:0] status_blocks,
   output logic [15:0] status_error,
   output logic        status_loaded,
+  output logic        status_held,
   output logic        core_down
 );
 
@@ -61,11 +62,28 @@
     return digits;
   endfunction
 
+  // A held loop takes the proportional and integral gains as zero, which
+  // makes both products exactly zero, as a zero error would.
+  function automatic gain_digits_t applied(input logic [52:0] held_set);
+    gain_digits_t digits;
+
+    digits = recode(held_set[51:0]);
+    if (held_set[52]) begin
+      for (int gain = 0; gain < 2; gain++) begin
+        digits.one[gain] = '0;
+        digits.two[gain] = '0;
+        digits.negative[gain] = '0;
+        digits.top[gain] = 1'b0;
+      end
+    end
+    return digits;
+  endfunction
+
   // REGISTER SIDE OF THE SETTINGS COPY
   logic        set_req;
   logic        set_pending;
   logic        set_ack_synced;
-  logic [51:0] set_hold;
+  logic [52:0] set_hold;
   logic        copy_start;
   logic        core_running;                  // core seen out of reset
   logic        core_running_held;             // the same at the edge before
@@ -76,6 +94,7 @@
   logic        set_ack;
   logic        set_loaded;
   logic        set_take;
+  logic        held;                          // HOLD as the core applies it
 
   // Each digit selects a row of 17 bits, and each copy drives half of it.
   // The attribute keeps synthesis from joining the copies.
@@ -84,7 +103,7 @@
   // CORE SIDE OF THE STATUS PUSH
   logic        stat_req;
   logic        stat_ack_synced;
-  logic [72:0] stat_hold;                     // {set_loaded, E, block count, F}
+  logic [73:0] stat_hold;                     // {held, set_loaded, E, block count, F}
   logic        push_start;
   logic        regs_running;                  // register block seen out of reset
   logic        regs_running_held;             // the same at the edge before
@@ -94,7 +113,7 @@
   // REGISTER SIDE OF THE STATUS PUSH
   logic        stat_req_synced;
   logic        stat_ack;
-  logic [72:0] stat_copy;
+  logic [73:0] stat_copy;
   logic [4:0]  stat_age;
   logic        push_lands;
   logic        regs_out_held;                 // register block out of reset at the edge before
@@ -205,12 +224,14 @@
     if (!rst_n) begin
       set_ack <= set_ack && set_req_synced;
       set_loaded <= 1'b0;
+      held <= 1'b0;
       freq_offset <= SETTINGS_RESET[15:0];
       gain_digits <= {2{recode(SETTINGS_RESET)}};
     end else begin
       if (set_take) begin
         freq_offset <= set_hold[15:0];
-        gain_digits <= {2{recode(set_hold)}};
+        gain_digits <= {2{applied(set_hold)}};
+        held <= set_hold[52];
         set_loaded <= 1'b1;
         set_ack <= 1'b1;
       end
@@ -244,7 +265,7 @@
 
   always_ff @(posedge clk) begin
     if (push_start) begin
-      stat_hold <= {set_loaded, error_sum, block_count, frequency};
+      stat_hold <= {held, set_loaded, error_sum, block_count, frequency};
     end
   end
 
@@ -270,6 +291,7 @@
     end
   end
 
+  assign status_held = stat_copy[73];
   assign status_loaded = stat_copy[72];
   assign status_error = stat_copy[71:56];
   assign status_blocks = stat_copy[55:24];
diff -ru a/rtl/cpr_regs.sv b/rtl/cpr_regs.sv
--- a/rtl/cpr_regs.sv
+++ b/rtl/cpr_regs.sv
@@ -12,14 +12,15 @@
   input  logic [31:0] reg_wdata,
   output logic        reg_ack,
   output logic [31:0] reg_rdata,
-  output logic [51:0] settings,
+  output logic [52:0] settings,               // {HOLD, KP, KI, KF, FREQ_OFFSET}
   output logic        settings_written,
   input  logic        copy_idle,
   input  logic        core_down,
   input  logic        status_loaded,
   input  logic [23:0] status_frequency,
   input  logic [31:0] status_blocks,
-  input  logic [15:0] status_error
+  input  logic [15:0] status_error,
+  input  logic        status_held
 );
 
   // ADDRESSES
@@ -28,6 +29,7 @@
   localparam logic [7:0] ADDR_KI          = 8'h05;
   localparam logic [7:0] ADDR_KF          = 8'h06;
   localparam logic [7:0] ADDR_FREQ_OFFSET = 8'h07;
+  localparam logic [7:0] ADDR_CONTROL     = 8'h08;
   localparam logic [7:0] ADDR_STATUS      = 8'h10;
   localparam logic [7:0] ADDR_FREQ        = 8'h11;
   localparam logic [7:0] ADDR_BLOCKS      = 8'h12;
@@ -39,13 +41,17 @@
   logic [11:0] ki;
   logic [11:0] kf;
   logic [15:0] freq_offset;
+  logic        hold;
   logic        access;
   logic        sync;
   logic [31:0] read_value;
 
   assign access = reg_req && !reg_ack;
-  assign settings_written = access && reg_we && reg_addr >= ADDR_KP && reg_addr <= ADDR_FREQ_OFFSET;
-  assign settings = {kp, ki, kf, freq_offset};
+  // A CONTROL write that leaves HOLD as it is starts no copy, so that with
+  // HOLD at 0 the port behaves as before CONTROL existed.
+  assign settings_written = access && reg_we && (reg_addr >= ADDR_KP && reg_addr <= ADDR_FREQ_OFFSET
+                                              || reg_addr == ADDR_CONTROL && reg_wdata[0] != hold);
+  assign settings = {hold, kp, ki, kf, freq_offset};
   assign sync = copy_idle && status_loaded;
 
   // READ MULTIPLEXER
@@ -56,7 +62,8 @@
       ADDR_KI:          read_value = {20'h0, ki};
       ADDR_KF:          read_value = {20'h0, kf};
       ADDR_FREQ_OFFSET: read_value = {16'h0, freq_offset};
-      ADDR_STATUS:      read_value = {30'h0, sync, core_down};
+      ADDR_CONTROL:     read_value = {31'h0, hold};
+      ADDR_STATUS:      read_value = {29'h0, status_held, sync, core_down};
       ADDR_FREQ:        read_value = 32'($signed(status_frequency));
       ADDR_BLOCKS:      read_value = status_blocks;
       ADDR_ERROR:       read_value = 32'($signed(status_error));
@@ -72,6 +79,7 @@
       reg_ack <= 1'b0;
       reg_rdata <= '0;
       {kp, ki, kf, freq_offset} <= SETTINGS_RESET;
+      hold <= 1'b0;
     end else begin
       reg_ack <= access;
       reg_rdata <= (access && !reg_we) ? read_value : '0;
@@ -81,6 +89,7 @@
           ADDR_KI:          ki <= reg_wdata[11:0];
           ADDR_KF:          kf <= reg_wdata[11:0];
           ADDR_FREQ_OFFSET: freq_offset <= reg_wdata[15:0];
+          ADDR_CONTROL:     hold <= reg_wdata[0];
           default:          ;
         endcase
       end
