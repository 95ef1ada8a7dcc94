--- a/tb/ddu_tb_pkg.sv
+++ b/tb/ddu_tb_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [11:0] REG_PARITY_ERRORS = 12'h038;
   localparam logic [11:0] REG_BIST_CYCLES   = 12'h03C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4444_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4444_5502;
 
   // bits 31:27 of each way's field in a meta word, unused and written 0
   localparam logic [127:0] META_UNUSED = {4{32'hF800_0000}};
