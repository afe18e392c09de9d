--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [15:0] REG_STATUS = 16'h0006;
   localparam logic [15:0] REG_IRQ_MASK = 16'h0007;
   localparam logic [15:0] REG_COEF = 16'h1000;
-  localparam logic [31:0] CHIP_ID = 32'h534F_4D01;
+  localparam logic [31:0] CHIP_ID = 32'h534F_4D02;
   localparam logic [31:0] CTRL_RUN = 32'h0000_000C;
 
   int          run_cycles = 20000;
