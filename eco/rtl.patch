--- a/rtl/ddu_allocator.sv
+++ b/rtl/ddu_allocator.sv
@@ -5,6 +5,8 @@
   input  logic                               rst_n,
   input  logic                               clear,
   input  logic [HANDLE_BITS-1:0]             arena_limit,
+  input  logic                               load,
+  input  logic [HANDLE_BITS-1:0]             load_value,
   input  logic [BANKS-1:0]                   alc_req,
   input  logic [BANKS-1:0]                   alc_two,
   output logic [BANKS-1:0]                   alc_gnt,
@@ -106,6 +108,9 @@
       if (clear) begin
         pointer_q  <= HANDLE_BITS'(1);
         consumed_q <= '0;
+      end else if (load) begin
+        pointer_q  <= load_value;
+        consumed_q <= '0;
       end else begin
         pointer_q  <= pointer;
         consumed_q <= consumed;
--- a/rtl/ddu_control.sv
+++ b/rtl/ddu_control.sv
@@ -34,7 +34,9 @@
   input  logic [4:0]   ev_parity_errors,
   input  logic         write_error,
   input  logic [20:0]  error_handle,
-  input  logic [20:0]  alloc_ptr
+  input  logic [20:0]  alloc_ptr,
+  output logic         pointer_load,
+  output logic [20:0]  pointer_value
 );
 
   logic        apb_clk;
@@ -173,7 +175,9 @@
     .ev_parity_errors (ev_parity_errors),
     .write_error      (write_error),
     .error_handle     (error_handle),
-    .alloc_ptr        (alloc_ptr)
+    .alloc_ptr        (alloc_ptr),
+    .pointer_load     (pointer_load),
+    .pointer_value    (pointer_value)
   );
 
 endmodule
--- a/rtl/ddu_regs.sv
+++ b/rtl/ddu_regs.sv
@@ -27,7 +27,9 @@
   input  logic [4:0]   ev_parity_errors,
   input  logic         write_error,
   input  logic [20:0]  error_handle,
-  input  logic [20:0]  alloc_ptr
+  input  logic [20:0]  alloc_ptr,
+  output logic         pointer_load,
+  output logic [20:0]  pointer_value
 );
 
   localparam logic [3:0] ID            = 4'h0;
@@ -47,7 +49,7 @@
   localparam logic [3:0] PARITY_ERRORS = 4'he;
   localparam logic [3:0] BIST_CYCLES   = 4'hf;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5502;
 
   logic        write;
   logic        write_ctrl;
@@ -55,6 +57,8 @@
   logic        write_base_low;
   logic        write_base_high;
   logic        write_limit;
+  logic        write_pointer;
+  logic        pointer_idle;
   logic        clear_request;
   logic        bist_request;
   logic        bist_idle;
@@ -87,6 +91,7 @@
   assign write_base_low  = write && access_index == ARENA_BASE_LO;
   assign write_base_high = write && access_index == ARENA_BASE_HI;
   assign write_limit     = write && access_index == ARENA_LIMIT;
+  assign write_pointer   = write && access_index == ALLOC_PTR;
   assign clear_request   = write_ctrl && access_wdata[1];
   assign bist_request    = write_ctrl && access_wdata[2];
 
@@ -95,6 +100,13 @@
                       && !clear_pending && !clear_start;
   assign clear_idle = dp_idle && !dp_clearing && !bist_busy && !bist_running && !bist_start;
 
+  // the allocation pointer is loaded only while nothing can allocate, and a
+  // write of 0 loads 1, so that handle 0 stays null
+  assign pointer_idle  = !cfg_enable && dp_idle && !dp_clearing && !bist_busy && !bist_running
+                         && !clear_pending && !clear_start && !bist_start;
+  assign pointer_load  = write_pointer && pointer_idle;
+  assign pointer_value = {access_wdata[20:1], access_wdata[0] || (access_wdata[20:1] == 20'd0)};
+
   // configuration, on a clock that runs only for register writes
   ddu_clock_gate u_config_gate (
     .clk     (clk),
--- a/rtl/ddu_top.sv
+++ b/rtl/ddu_top.sv
@@ -74,6 +74,8 @@
   logic                   write_error;
   logic [HANDLE_BITS-1:0] error_handle;
   logic [HANDLE_BITS-1:0] alloc_ptr;
+  logic                   pointer_load;
+  logic [HANDLE_BITS-1:0] pointer_value;
 
   // bank ports
   logic [BANKS-1:0]                    dsp_valid;
@@ -221,7 +223,9 @@
     .ev_parity_errors (ev_parity_errors),
     .write_error      (write_error),
     .error_handle     (error_handle),
-    .alloc_ptr        (alloc_ptr)
+    .alloc_ptr        (alloc_ptr),
+    .pointer_load     (pointer_load),
+    .pointer_value    (pointer_value)
   );
 
   // field stream: input register, hash, dispatch
@@ -549,6 +553,8 @@
     .rst_n       (clk_rst_n),
     .clear       (clear_start || bist_start),
     .arena_limit (cfg_arena_limit),
+    .load        (pointer_load),
+    .load_value  (pointer_value),
     .alc_req     (alc_req),
     .alc_two     (alc_two),
     .alc_gnt     (alc_gnt),
