--- a/rtl/ddu_control.sv
+++ b/rtl/ddu_control.sv
@@ -23,6 +23,7 @@
   input  logic         dp_idle,
   input  logic         dp_quiet,
   input  logic         dp_clearing,
+  input  logic         clear_window,
   input  logic         bist_busy,
   input  logic         bist_done,
   input  logic [21:0]  bist_fail,
@@ -164,6 +165,7 @@
     .dp_idle          (dp_idle),
     .dp_quiet         (dp_quiet),
     .dp_clearing      (dp_clearing),
+    .clear_window     (clear_window),
     .bist_busy        (bist_busy),
     .bist_done        (bist_done),
     .bist_fail        (bist_fail),
--- a/rtl/ddu_regs.sv
+++ b/rtl/ddu_regs.sv
@@ -16,6 +16,7 @@
   input  logic         dp_idle,
   input  logic         dp_quiet,
   input  logic         dp_clearing,
+  input  logic         clear_window,
   input  logic         bist_busy,
   input  logic         bist_done,
   input  logic [21:0]  bist_fail,
@@ -49,7 +50,7 @@
   localparam logic [3:0] PARITY_ERRORS = 4'he;
   localparam logic [3:0] BIST_CYCLES   = 4'hf;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5502;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5503;
 
   logic        write;
   logic        write_ctrl;
@@ -97,13 +98,13 @@
 
   // a start that also sets ENABLE is refused, so traffic cannot meet the march
   assign bist_idle  = !cfg_enable && !access_wdata[0] && dp_idle && !dp_clearing && !bist_busy && !bist_running
-                      && !clear_pending && !clear_start;
+                      && !clear_pending && !clear_start && !clear_window;
   assign clear_idle = dp_idle && !dp_clearing && !bist_busy && !bist_running && !bist_start;
 
   // the allocation pointer is loaded only while nothing can allocate, and a
   // write of 0 loads 1, so that handle 0 stays null
   assign pointer_idle  = !cfg_enable && dp_idle && !dp_clearing && !bist_busy && !bist_running
-                         && !clear_pending && !clear_start && !bist_start;
+                         && !clear_pending && !clear_start && !bist_start && !clear_window;
   assign pointer_load  = write_pointer && pointer_idle;
   assign pointer_value = {access_wdata[20:1], access_wdata[0] || (access_wdata[20:1] == 20'd0)};
 
@@ -244,7 +245,8 @@
       ID:            access_rdata = ID_VALUE;
       CTRL:          access_rdata = {31'd0, cfg_enable};
       STATUS:        access_rdata = {25'd0, parity_error_flag, write_error_flag, bist_refused, bist_done_flag,
-                                     bist_busy || bist_running, dp_clearing || clear_pending, dp_quiet};
+                                     bist_busy || bist_running, dp_clearing || clear_pending || clear_window,
+                                     dp_quiet && !clear_window};
       BIST_FAIL:     access_rdata = {10'd0, bist_fail_held};
       ARENA_BASE_LO: access_rdata = {cfg_arena_base[31:12], 12'd0};
       ARENA_BASE_HI: access_rdata = {16'd0, cfg_arena_base[47:32]};
--- a/rtl/ddu_top.sv
+++ b/rtl/ddu_top.sv
@@ -62,6 +62,7 @@
   logic                   quiet_now;
   logic                   quiet_q;
   logic                   dp_clearing;
+  logic                   clear_window;
   logic                   bist_busy;
   logic                   bist_done;
   logic [ALL_RAMS-1:0]    bist_fail;
@@ -212,6 +213,7 @@
     .dp_idle          (dp_idle),
     .dp_quiet         (quiet_q),
     .dp_clearing      (dp_clearing),
+    .clear_window     (clear_window),
     .bist_busy        (bist_busy),
     .bist_done        (bist_done),
     .bist_fail        (bist_fail),
@@ -688,6 +690,9 @@
   assign bist_done   = (&bist_done_q) && mbist_done && !bank_bist_running_q;
   assign dp_clearing = (|busy_q) && !bist_busy;
 
+  // a clear has started but the banks do not report it busy yet
+  assign clear_window = (clear_start || start_hold_q != '0) && !(|busy_q) && !bist_busy;
+
   for (genvar k = 0; k < BANKS; k++) begin : g_fail
     assign bist_fail[BANK_RAMS*k +: BANK_RAMS] = bank_bist_fail[k];
   end
