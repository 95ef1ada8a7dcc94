--- a/rtl/ddu_axi_engine.sv
+++ b/rtl/ddu_axi_engine.sv
@@ -3,6 +3,7 @@
 (
   input  logic                                     clk,
   input  logic                                     rst_n,
+  input  logic                                     rst_immediate_n,
   input  logic                                     scan_en,
   input  logic [AXI_ADDR_BITS-1:12]                arena_base,
   input  logic [BANKS-1:0]                         granted,
@@ -328,9 +329,11 @@
 
   assign chain_permit  = permit_q;
   assign chain_target  = target_q;
-  assign m_axi_awvalid = awvalid_q;
+  // AMBA AXI4 drives AWVALID and WVALID low while ARESETn is low, from its fall on, ahead of the
+  // synchronized reset that clears the flops
+  assign m_axi_awvalid = awvalid_q && rst_immediate_n;
   assign m_axi_awaddr  = awaddr_q;
-  assign m_axi_wvalid  = wvalid_q;
+  assign m_axi_wvalid  = wvalid_q && rst_immediate_n;
   assign m_axi_wdata   = wdata_q;
   assign m_axi_wstrb   = wstrb_q;
   assign m_axi_bready  = bready_q;
--- a/rtl/ddu_control.sv
+++ b/rtl/ddu_control.sv
@@ -14,6 +14,7 @@
   output logic         apb_pready,
   output logic         apb_pslverr,
   output logic         clk_rst_n,
+  output logic         clk_rst_immediate_n,
   output logic         cfg_enable,
   output logic [47:12] cfg_arena_base,
   output logic [20:0]  cfg_arena_limit,
@@ -78,10 +79,8 @@
     .rst_async_n     (rst_n),
     .test_mode       (test_mode),
     .rst_n           (clk_rst_n),
-    // no clk output needs the immediate form
-    /* verilator lint_off PINCONNECTEMPTY */
-    .rst_immediate_n ()
-    /* verilator lint_on PINCONNECTEMPTY */
+    // the AXI valids follow the reset pin without a clock edge
+    .rst_immediate_n (clk_rst_immediate_n)
   );
 
   ddu_reset_sync u_apb_reset_sync (
--- a/rtl/ddu_regs.sv
+++ b/rtl/ddu_regs.sv
@@ -50,7 +50,7 @@
   localparam logic [3:0] PARITY_ERRORS = 4'he;
   localparam logic [3:0] BIST_CYCLES   = 4'hf;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5503;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5504;
 
   logic        write;
   logic        write_ctrl;
--- a/rtl/ddu_top.sv
+++ b/rtl/ddu_top.sv
@@ -52,6 +52,7 @@
 
   // control
   logic                   clk_rst_n;
+  logic                   clk_rst_immediate_n;
   logic                   cfg_enable;
   logic [47:12]           cfg_arena_base;
   logic [HANDLE_BITS-1:0] cfg_arena_limit;
@@ -204,6 +205,7 @@
     .apb_pready       (apb_pready),
     .apb_pslverr      (apb_pslverr),
     .clk_rst_n        (clk_rst_n),
+    .clk_rst_immediate_n (clk_rst_immediate_n),
     .cfg_enable       (cfg_enable),
     .cfg_arena_base   (cfg_arena_base),
     .cfg_arena_limit  (cfg_arena_limit),
@@ -598,6 +600,7 @@
   ddu_axi_engine u_axi_engine (
     .clk             (clk),
     .rst_n           (clk_rst_n),
+    .rst_immediate_n (clk_rst_immediate_n),
     .scan_en         (scan_en),
     .arena_base      (cfg_arena_base),
     .granted         (granted),
