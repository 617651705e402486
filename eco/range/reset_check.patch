--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -17,7 +17,7 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
-  localparam logic [31:0] ID_VALUE = 32'h4247_5501;
+  localparam logic [31:0] ID_VALUE = 32'h4247_5502;
 
   // CLOCKS
   logic clk = 1'b0;
