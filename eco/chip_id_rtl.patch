--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -60,7 +60,7 @@
     input  logic [7:0]  loop_gain
 );
 
-    localparam logic [15:0] CHIP_ID = 16'hDDA1;
+    localparam logic [15:0] CHIP_ID = 16'hDDA2;
 
     localparam logic [6:0] ADDR_ID = 7'h00;
     localparam logic [6:0] ADDR_CTRL = 7'h01;
