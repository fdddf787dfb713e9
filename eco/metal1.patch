--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -36,7 +36,7 @@
   localparam logic [7:0]  ADDRESS_REVISION = 8'h03;
   localparam logic [7:0]  REVISION_MAJOR   = 8'd1;
   localparam logic [7:0]  REVISION_MINOR   = 8'd2;
-  localparam logic [7:0]  REVISION_METAL   = 8'h00;
+  localparam logic [7:0]  REVISION_METAL   = 8'h01;
   localparam logic [4:0]  PASS_LIMIT_MAX   = 5'd16;
   localparam logic [4:0]  PASS_LIMIT_MIN   = 5'd1;
 
--- a/tb/fec_decoder_tb.sv
+++ b/tb/fec_decoder_tb.sv
@@ -41,7 +41,7 @@
   localparam bit [7:0]    ADDRESS_COUNTER  = 8'h10;
   localparam bit [31:0]   ID_VALUE         = 32'h44464543;
   localparam bit [31:0]   CONTROL_DEFAULT  = 32'h00000010;
-  localparam bit [31:0]   REVISION_VALUE   = 32'h00010200;
+  localparam bit [31:0]   REVISION_VALUE   = 32'h00010201;
 
   localparam int          CODEWORDS        = 0;
   localparam int          CODEWORDS_FAIL   = 1;
