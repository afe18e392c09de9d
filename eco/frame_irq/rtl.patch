--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -33,6 +33,7 @@
   input  logic             coef_ack,
   input  logic [31:0]      coef_rdata,
   input  logic             frame_dropped,
+  input  logic             frame_header,
   input  logic             output_idle,
   input  logic             record_dropped,
   input  logic             pixel_dropped,
@@ -58,7 +59,7 @@
   output logic             irq
 );
 
-  localparam logic [31:0] CHIP_ID = 32'h534F_4D01;
+  localparam logic [31:0] CHIP_ID = 32'h534F_4D02;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
   localparam logic [15:0] ADDR_CTRL = 16'h0001;
@@ -106,8 +107,10 @@
   logic        ctrl_detect_en;
   logic        ctrl_coef_loaded;
   logic [6:0]  irq_mask;
+  logic        irq_mask_frame;
   logic [5:0]  status;
   logic [6:0]  status_word;
+  logic        frame_started;
   logic [15:0] frame_drops;
   logic [15:0] record_drops;
   logic [15:0] pixel_drops;
@@ -236,8 +239,8 @@
       ADDR_FFT_SCALE: read_data = {23'd0, fft_scale};
       ADDR_THRESH: read_data = {24'd0, thresh};
       ADDR_FLOOR_STEP: read_data = {floor_down, floor_up};
-      ADDR_STATUS: read_data = {25'd0, status_word};
-      ADDR_IRQ_MASK: read_data = {25'd0, irq_mask};
+      ADDR_STATUS: read_data = {24'd0, frame_started, status_word};
+      ADDR_IRQ_MASK: read_data = {24'd0, irq_mask_frame, irq_mask};
       ADDR_FRAME_DROPS: read_data = {16'd0, frame_drops};
       ADDR_RECORD_DROPS: read_data = {16'd0, record_drops};
       ADDR_PIXEL_DROPS: read_data = {16'd0, pixel_drops};
@@ -393,8 +396,10 @@
   always_ff @(posedge irq_mask_clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_mask <= '0;
+      irq_mask_frame <= 1'b0;
     end else begin
       irq_mask <= access_wdata[6:0];
+      irq_mask_frame <= access_wdata[7];
     end
   end
 
@@ -404,7 +409,7 @@
 
   clock_gate u_status_gate (
     .clk         (clk),
-    .enable      ((status_set != 6'd0) || write_status),
+    .enable      ((status_set != 6'd0) || write_status || frame_header),
     .test_enable (scan_en),
     .gclk        (status_clk)
   );
@@ -412,8 +417,10 @@
   always_ff @(posedge status_clk or negedge rst_n) begin
     if (!rst_n) begin
       status <= '0;
+      frame_started <= 1'b0;
     end else begin
       status <= (status & ~status_clear) | status_set;
+      frame_started <= (frame_started && !(write_status && access_wdata[7])) || frame_header;
     end
   end
 
@@ -468,7 +475,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(status_word & irq_mask);
+      irq <= |({frame_started, status_word} & {irq_mask_frame, irq_mask});
     end
   end
 
--- a/rtl/som_core.sv
+++ b/rtl/som_core.sv
@@ -401,6 +401,7 @@
     .coef_ack           (coef_ack),
     .coef_rdata         (coef_rdata),
     .frame_dropped      (frame_dropped),
+    .frame_header       (fb_valid && fb_start),
     .output_idle        (output_idle),
     .record_dropped     (record_dropped),
     .pixel_dropped      (pixel_dropped),
