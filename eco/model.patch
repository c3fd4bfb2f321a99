diff -ru a/model/cpr_ref.sv b/model/cpr_ref.sv
--- a/model/cpr_ref.sv
+++ b/model/cpr_ref.sv
@@ -30,6 +30,7 @@
   localparam logic [7:0] ADDR_KI          = 8'h05;
   localparam logic [7:0] ADDR_KF          = 8'h06;
   localparam logic [7:0] ADDR_FREQ_OFFSET = 8'h07;
+  localparam logic [7:0] ADDR_CONTROL     = 8'h08;
   localparam logic [7:0] ADDR_STATUS      = 8'h10;
   localparam logic [7:0] ADDR_FREQ        = 8'h11;
   localparam logic [7:0] ADDR_BLOCKS      = 8'h12;
@@ -41,15 +42,17 @@
     logic [11:0] ki;
     logic [11:0] kf;
     logic [15:0] freq_offset;
+    logic        hold;
   } settings_t;
 
-  localparam settings_t SETTINGS_RESET = '{kp: 12'h100, ki: 12'h004, kf: 12'h000, freq_offset: 16'h0000};
+  localparam settings_t SETTINGS_RESET = '{kp: 12'h100, ki: 12'h004, kf: 12'h000, freq_offset: 16'h0000, hold: 1'b0};
 
   typedef struct packed {
     logic [23:0] freq;
     logic [31:0] blocks;
     logic [15:0] error;
     logic        loaded;
+    logic        held;
   } status_t;
 
   typedef struct packed {
@@ -226,6 +229,7 @@
     logic [23:0] step;
     logic [23:0] correction;
     logic [23:0] integrated;
+    logic [15:0] loop_error;
 
     core_reset_sync <= {core_reset_sync[0], rst_n};
     core_reset_pipe <= {core_reset_pipe[1:0], core_reset_sync[1]};
@@ -273,8 +277,10 @@
             last_error <= moved.error;
           end
           9: begin
-            moved.p = 16'(scale(moved.error, set_core.kp, 12));
-            moved.d = 18'(scale(moved.error, set_core.ki, 10));
+            // the hold gives the loop filter a zero error, and the feedforward keeps the real one
+            loop_error = set_core.hold ? 16'd0 : moved.error;
+            moved.p = 16'(scale(loop_error, set_core.kp, 12));
+            moved.d = 18'(scale(loop_error, set_core.ki, 10));
             moved.o = 16'(scale(moved.error, set_core.kf, 12));
           end
           10: begin
@@ -313,7 +319,7 @@
 
       // status push
       if (!stat_req && !stat_ack_sync[1] && reg_running_sync[1]) begin
-        stat_hold <= '{freq: freq, blocks: block_count, error: last_error, loaded: set_loaded};
+        stat_hold <= '{freq: freq, blocks: block_count, error: last_error, loaded: set_loaded, held: set_core.hold};
         stat_req <= 1'b1;
       end else if (stat_req && stat_ack_sync[1]) begin
         stat_req <= 1'b0;
@@ -332,7 +338,8 @@
       ADDR_KI:          return {20'd0, settings.ki};
       ADDR_KF:          return {20'd0, settings.kf};
       ADDR_FREQ_OFFSET: return {16'd0, settings.freq_offset};
-      ADDR_STATUS:      return {30'd0, sync_flag, core_down};
+      ADDR_CONTROL:     return {31'd0, settings.hold};
+      ADDR_STATUS:      return {29'd0, stat_copy.held, sync_flag, core_down};
       ADDR_FREQ:        return {{8{stat_copy.freq[23]}}, stat_copy.freq};
       ADDR_BLOCKS:      return stat_copy.blocks;
       ADDR_ERROR:       return {{16{stat_copy.error[15]}}, stat_copy.error};
@@ -372,7 +379,8 @@
       quiet_edges <= 0;
     end else begin
       access = reg_req && !reg_ack;
-      setting_write = access && reg_we && is_setting(reg_addr);
+      // A write to CONTROL starts a settings copy only when it changes HOLD.
+      setting_write = access && reg_we && (is_setting(reg_addr) || reg_addr == ADDR_CONTROL && reg_wdata[0] != settings.hold);
       reg_ack <= access;
       reg_rdata <= (access && !reg_we) ? read_value(reg_addr) : 32'd0;
       if (access) begin
@@ -387,6 +395,7 @@
           ADDR_KI:          settings.ki <= reg_wdata[11:0];
           ADDR_KF:          settings.kf <= reg_wdata[11:0];
           ADDR_FREQ_OFFSET: settings.freq_offset <= reg_wdata[15:0];
+          ADDR_CONTROL:     settings.hold <= reg_wdata[0];
           default: ;
         endcase
       end
