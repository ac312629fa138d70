--- a/rtl/hba_regs.sv
+++ b/rtl/hba_regs.sv
@@ -32,7 +32,7 @@
   output logic        hba_reset
 );
 
-  localparam logic [31:0] CAP_VALUE = 32'hC024_1F01;
+  localparam logic [31:0] CAP_VALUE = 32'hC124_1F01;
   localparam logic [31:0] PI_VALUE  = 32'h0000_0003;
   localparam logic [31:0] VS_VALUE  = 32'h0001_0300;
 
