diff -ru a/verify/mbist_tb.sv b/verify/mbist_tb.sv
--- a/verify/mbist_tb.sv
+++ b/verify/mbist_tb.sv
@@ -3,7 +3,7 @@
 module mbist_tb;
 
   localparam int MACROS = 11;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1AC0_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2AC0_0001;
   localparam logic [3:0] IR_IDCODE = 4'b0001;
   localparam logic [3:0] IR_MBIST = 4'b1000;
   localparam logic [3:0] IR_CAPTURED = 4'b0001;
