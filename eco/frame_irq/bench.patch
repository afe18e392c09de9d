--- a/tb/som_model_pkg.sv
+++ b/tb/som_model_pkg.sv
@@ -1,5 +1,7 @@
 package som_model_pkg;
 
+  localparam logic [31:0] CHIP_ID = 32'h534F_4D02;
+
   localparam int BINS = 512;
   localparam int COUNT_MAX = 16383;
   localparam longint POWER_MAX = 64'h7FFF_FFFF;
@@ -138,6 +140,10 @@
     int label_bound_row;
     int label_estimate;
 
+    // STATUS.frame_started and its IRQ_MASK enable, which only the chip reset clears
+    bit frame_started;
+    bit irq_mask_frame;
+
     // expected output
     som_frame frames[$];
     som_record records[$];
@@ -166,6 +172,8 @@
         floor_value[c] = 0;
         previous_label[c] = 0;
       end
+      frame_started = 1'b0;
+      irq_mask_frame = 1'b0;
       sample_count = 0;
       pending_index = 0;
       pending_valid = 1'b0;
@@ -240,6 +248,26 @@
       row = 0;
     endfunction
 
+    // frame interrupt
+
+    function void chip_reset();
+      frame_started = 1'b0;
+      irq_mask_frame = 1'b0;
+    endfunction
+
+    function void write_status(logic [31:0] value);
+      if (value[7])
+        frame_started = 1'b0;
+    endfunction
+
+    function void write_irq_mask(logic [31:0] value);
+      irq_mask_frame = value[7];
+    endfunction
+
+    function bit frame_irq();
+      return frame_started && irq_mask_frame;
+    endfunction
+
     // channelizer
 
     function void push_sample(int sample_i, int sample_q);
@@ -411,6 +439,10 @@
       if (spectrum_frame != null)
         frames.push_back(spectrum_frame);
 
+      // every header sets the bit, also one that out_hold then drops
+      if (hold_frame != null || spectrum_frame != null)
+        frame_started = 1'b1;
+
       // the labeler drops a row that a restart cuts
       if (live_items == BINS)
         label_row(row, detect);
--- a/tb/som_spi_host.sv
+++ b/tb/som_spi_host.sv
@@ -73,6 +73,11 @@
     transfer(nibbles, nibbles.size(), nibbles.size(), unused);
   endtask
 
+  // from the call of write to the rising edge that samples its last nibble
+  function automatic real write_lead_ns();
+    return 2 * HALF_NS * (HEADER_NIBBLES + 8);
+  endfunction
+
   task automatic write(input logic [15:0] address, input logic [31:0] value);
     logic [31:0] words[$];
     words.push_back(value);
--- a/tb/som_tb.sv
+++ b/tb/som_tb.sv
@@ -24,7 +24,6 @@
   localparam logic [15:0] REG_BIST_RESULT = 16'h0010;
   localparam logic [15:0] REG_COEF = 16'h1000;
 
-  localparam logic [31:0] CHIP_ID = 32'h534F_4D01;
   localparam int CTRL_CORE_RESET = 0;
   localparam int CTRL_ADC_RESET = 1;
   localparam int CTRL_DETECT_EN = 2;
@@ -71,6 +70,10 @@
   longint     window_from_ns = 0;
   bit         capturing = 1'b0;
   logic [63:0] captured[$];
+  longint     sclk_cycle = 0;
+  logic       irq_seen = 1'b0;
+  longint     irq_rise = -1;
+  longint     irq_fall = -1;
 
   wire        adc_clk;
   wire [11:0] adc_data;
@@ -149,6 +152,19 @@
     if (u_port.armed && $isunknown(out_irq))
       fail("out_irq unknown");
 
+  // Edges are counted by cycle. An spi_sclk edge between core edges k and k + 1 records k, and an out_irq
+  // change made at edge k is recorded as k half a cycle later.
+  always @(posedge spi_sclk)
+    sclk_cycle = cycle;
+
+  always @(negedge clk_core) begin
+    if (out_irq === 1'b1 && irq_seen !== 1'b1)
+      irq_rise = cycle;
+    if (out_irq === 1'b0 && irq_seen === 1'b1)
+      irq_fall = cycle;
+    irq_seen = out_irq;
+  end
+
   // port items into the scoreboard
 
   always @(posedge clk_core) begin
@@ -213,6 +229,10 @@
 
   task automatic write_reg(logic [15:0] address, logic [31:0] value);
     u_spi.write(address, value);
+    if (address == REG_STATUS)
+      model.write_status(value);
+    if (address == REG_IRQ_MASK)
+      model.write_irq_mask(value);
   endtask
 
   task automatic read_reg(logic [15:0] address, output logic [31:0] value);
@@ -226,6 +246,19 @@
       fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
   endtask
 
+  // only while no frame header is in flight, since the model takes a frame one spectrum after the chip
+  task automatic expect_frame_bits(string when);
+    expect_reg(REG_STATUS, 32'h0000_0080, {24'd0, model.frame_started, 7'd0}, {"STATUS.frame_started ", when});
+    expect_reg(REG_IRQ_MASK, 32'h0000_0080, {24'd0, model.irq_mask_frame, 7'd0}, {"IRQ_MASK bit 7 ", when});
+  endtask
+
+  // only while the other STATUS bits enabled in IRQ_MASK are clear
+  task automatic expect_frame_irq(string when);
+    cycles(10);
+    if (out_irq !== model.frame_irq())
+      fail($sformatf("out_irq %b %s, expected %b", out_irq, when, model.frame_irq()));
+  endtask
+
   task automatic set_ctrl(int bit_index, bit value);
     ctrl[bit_index] = value;
     write_reg(REG_CTRL, ctrl);
@@ -239,6 +272,7 @@
     cycles(SPI_AFTER_RESET);
     u_port.armed = 1'b1;
     ctrl = 32'h0000_0004;
+    model.chip_reset();
   endtask
 
   task automatic configure(int welch, int scale, int thresh, int up, int down, bit detect);
@@ -541,6 +575,8 @@
   task automatic test_port_hold();
     int drops;
     logic [31:0] value;
+    int frames_before;
+    logic [31:0] drops_before;
     bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);
     write_reg(REG_IRQ_MASK, 32'h3);
     scoreboard.allow_frame_drops = 1'b1;
@@ -559,6 +595,21 @@
     // the event queue's depth
     wait (u_adc.taken >= 9950);
     out_hold = 1'b1;
+
+    // cleared after the dropped max-hold frame of row 16, then set again by the dropped frames of rows 23 and 24
+    wait (u_adc.taken >= 11000);
+    write_reg(REG_STATUS, 32'h80);
+    frames_before = frames_seen;
+    read_reg(REG_FRAME_DROPS, drops_before);
+    expect_frame_bits("cleared under out_hold");
+    wait (u_adc.taken >= 15000);
+    if (!model.frame_started)
+      fail("the model took no frame header under out_hold");
+    expect_frame_bits("after frames dropped under out_hold");
+    read_reg(REG_FRAME_DROPS, value);
+    if (frames_seen != frames_before || value[15:0] == drops_before[15:0])
+      fail($sformatf("%0d frames sent and %0d dropped while frame_started was tested under out_hold",
+                     frames_seen - frames_before, value[15:0] - drops_before[15:0]));
     wait (u_adc.taken >= 21000);
     if (out_irq !== 1'b1)
       fail("out_irq low with frame and record drops unmasked");
@@ -573,11 +624,21 @@
       fail("no record dropped with the queue held full");
     expect_counters(scoreboard.frames_missing, scoreboard.records_missing, 0);
     expect_reg(REG_STATUS, 32'h0000_0007, 32'h3, "STATUS after drops");
+    expect_frame_bits("after the frames");
     write_reg(REG_STATUS, 32'h3);
     expect_reg(REG_STATUS, 32'h0000_0007, 32'h0, "STATUS after clearing");
     cycles(10);
     if (out_irq !== 1'b0)
       fail("out_irq high after the status was cleared");
+
+    // frame_started is still set, and alone reaches out_irq through its own enable
+    write_reg(REG_IRQ_MASK, 32'h7F);
+    expect_frame_irq("with frame_started set and IRQ_MASK 0x7F");
+    write_reg(REG_IRQ_MASK, 32'h80);
+    expect_frame_irq("with frame_started set and IRQ_MASK 0x80");
+    write_reg(REG_STATUS, 32'h80);
+    expect_frame_bits("after clearing");
+    expect_frame_irq("after frame_started was cleared");
   endtask
 
   task automatic test_registers();
@@ -598,8 +659,8 @@
     expect_reg(REG_FFT_SCALE, 32'h0000_01FF, 'h1FF, "FFT_SCALE");
     expect_reg(REG_THRESH, 32'h0000_00FF, 16, "THRESH");
     expect_reg(REG_FLOOR_STEP, 32'hFFFF_FFFF, 32'h0010_0010, "FLOOR_STEP");
-    expect_reg(REG_STATUS, 32'h0000_007F, 0, "STATUS");
-    expect_reg(REG_IRQ_MASK, 32'h0000_007F, 0, "IRQ_MASK");
+    expect_reg(REG_STATUS, 32'h0000_00FF, 0, "STATUS");
+    expect_reg(REG_IRQ_MASK, 32'h0000_00FF, 0, "IRQ_MASK");
     for (int r = REG_FRAME_DROPS; r <= REG_ROW; r++)
       expect_reg(r, 32'hFFFF_FFFF, 0, $sformatf("register %04h", r));
 
@@ -611,7 +672,7 @@
     write_reg(REG_FLOOR_STEP, 32'h1234_5678);
     expect_reg(REG_FLOOR_STEP, 32'hFFFF_FFFF, 32'h1234_5678, "FLOOR_STEP");
     write_reg(REG_IRQ_MASK, 32'hFFFF_FFFF);
-    expect_reg(REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h7F, "IRQ_MASK width");
+    expect_reg(REG_IRQ_MASK, 32'hFFFF_FFFF, 32'hFF, "IRQ_MASK width");
     write_reg(REG_IRQ_MASK, 0);
     for (int n = 3; n <= 8; n++) begin
       write_reg(REG_WELCH, n);
@@ -735,6 +796,9 @@
     end
     expect_reg(REG_ROW, 32'h0000_FFFF, model.row - 1, "ROW, the row of the latest spectrum");
     expect_counters(0, 0, 0);
+    if (!model.frame_started)
+      fail("the model took no frame header in the registers run");
+    expect_frame_bits("after frames were sent");
     check_write_timing();
   endtask
 
@@ -766,9 +830,58 @@
         || (item >= TIMING_ITEM + TIMING_SPAN - TIMING_LIT && item < TIMING_ITEM + TIMING_SPAN + TIMING_LIT);
   endfunction
 
+  // A STATUS write is carried out at the fourth core edge after the spi_sclk edge of its last nibble. With only
+  // IRQ_MASK bit 7 set, out_irq rises at the edge after the one that takes a frame header and falls at the edge
+  // after a clear.
+  task automatic time_frame_header(output longint header_edge);
+    longint rise;
+    longint clear_edge;
+    rise = irq_rise;
+    for (int i = 0; i < 8 * BINS && irq_rise == rise; i++)
+      @(negedge clk_core);
+    header_edge = -1;
+    if (irq_rise == rise) begin
+      fail("no frame header raised out_irq with IRQ_MASK 0x80");
+      return;
+    end
+    header_edge = irq_rise - 1;
+    write_reg(REG_STATUS, 32'h80);
+    clear_edge = sclk_cycle + 4;
+    cycles(2);
+    if (irq_fall != clear_edge + 1)
+      fail($sformatf("out_irq fell at edge %0d after a clear carried out at edge %0d", irq_fall, clear_edge));
+  endtask
+
+  // the last nibble is sampled half a core cycle after the edge four before the header
+  task automatic clear_with_header(longint header_edge);
+    real lead_ns;
+    longint lead;
+    longint clear_edge;
+    lead_ns = u_spi.write_lead_ns();
+    lead = longint'($ceil(lead_ns / period_ns)) + 1;
+    @(negedge clk_core);
+    if (cycle > header_edge - 4 - lead) begin
+      fail($sformatf("clear for the header at edge %0d started late", header_edge));
+      return;
+    end
+    while (cycle < header_edge - 4 - lead)
+      @(negedge clk_core);
+    #((header_edge - 4 - cycle) * period_ns - lead_ns);
+    write_reg(REG_STATUS, 32'h80);
+    clear_edge = sclk_cycle + 4;
+    if (clear_edge != header_edge)
+      fail($sformatf("clear carried out at edge %0d, aimed at the header at edge %0d", clear_edge, header_edge));
+    cycles(2);
+    if (irq_rise != header_edge + 1)
+      fail($sformatf("out_irq rose at edge %0d with a header and a clear at edge %0d", irq_rise, header_edge));
+    expect_reg(REG_STATUS, 32'h0000_0080, 32'h80, "STATUS.frame_started after a header in the cycle of its clear");
+  endtask
+
   task automatic check_write_timing();
     som_stimulus stimulus;
     int base;
+    longint header;
+    longint next_header;
     int rows[$];
     bit seen[int][int];
     int leading[2];
@@ -776,6 +889,8 @@
 
     // four-frame tones that end with the spectrum of each timed row, on the items on both sides of each write
     write_reg(REG_THRESH, 255);
+    write_reg(REG_STATUS, 32'h80);
+    write_reg(REG_IRQ_MASK, 32'h80);
     stimulus = quiet_stimulus(32'h5EED_0017);
     stimulus.noise_amplitude = 40;
     for (int m = 0; m < BINS; m++)
@@ -801,13 +916,25 @@
         write_after(base + TIMING_SPAN, 1, REG_THRESH, DETECT_OFFSET);
       end
       write_after(base + 2 * TIMING_SPAN, 0, REG_THRESH, 255);
+
+      // the headers of the first Welch period, between the two timed rows
+      if (r == 0) begin
+        time_frame_header(header);
+        time_frame_header(next_header);
+      end
     end
+
+    // the spectrum frame header one Welch period later meets a clear
+    clear_with_header(header + (1 << welch_log2) * 2 * BINS);
     wait (!u_adc.running);
     cycles(RESTART_CYCLES);
     port_quiet(1500);
     capturing = 1'b0;
     u_adc.period_ns = 20.0;
     write_reg(REG_THRESH, DETECT_OFFSET);
+    write_reg(REG_STATUS, 32'h80);
+    write_reg(REG_IRQ_MASK, 0);
+    expect_frame_bits("after the timed clear");
 
     // single pixels, in one row for each register
     foreach (captured[r]) begin
@@ -856,6 +983,7 @@
     logic [31:0] row_in_reset;
     longint bytes_before;
     bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);
+    write_reg(REG_IRQ_MASK, 32'h80);
 
     // chip reset in traffic and released inside an spi write, which is
     // ignored, then a command as early as the interface allows
@@ -886,7 +1014,9 @@
     if (value !== CHIP_ID)
       fail($sformatf("first command after the chip reset read ID %08h", value));
     ctrl = 32'h0000_0004;
+    model.chip_reset();
     expect_reg(REG_CTRL, 32'h0000_001F, 32'h4, "CTRL after chip reset");
+    expect_frame_bits("after chip reset");
     cycles(3000);
     if (u_port.bytes != bytes_before)
       fail("port active after the chip reset without coefficients");
@@ -897,7 +1027,11 @@
     set_ctrl(CTRL_COEF_LOADED, 1'b1);
     first_frame_then_segment("chip reset", 7, busy_stimulus(32'h5EED_0008));
 
-    // core reset in traffic
+    // core reset in traffic, which keeps frame_started and its enable
+    write_reg(REG_IRQ_MASK, 32'h80);
+    if (!model.frame_started)
+      fail("the model took no frame header before the core reset");
+    expect_frame_bits("before the core reset");
     u_adc.segment(busy_stimulus(32'h5EED_0009), model, 1'b0);
     u_adc.start(1 << 30);
     cycles(9000);
@@ -910,11 +1044,15 @@
     cycles(2000);
     if (u_port.bytes != bytes_before)
       fail("port active during core reset");
+    expect_frame_bits("in the core reset");
+    expect_frame_irq("in the core reset");
     watch_first_frame();
     set_ctrl(CTRL_CORE_RESET, 1'b0);
     read_reg(REG_ID, value);
     if (value !== CHIP_ID)
       fail($sformatf("first command after the core reset read ID %08h", value));
+    expect_frame_bits("after the core reset");
+    expect_frame_irq("after the core reset");
     first_frame_then_segment("core reset", 7, busy_stimulus(32'h5EED_000A));
 
     // adc reset in traffic: the spectra around it are not live, and rows go on from the one that the
@@ -974,6 +1112,12 @@
     wait (u_adc.taken >= 14 * BINS);
     out_hold = 1'b1;
     wait (u_adc.taken >= 16 * BINS);
+
+    // the frame interrupt, enabled alone, stays through the start and the run
+    write_reg(REG_IRQ_MASK, 32'h80);
+    cycles(10);
+    if (out_irq !== 1'b1)
+      fail("out_irq low before the memory test, with frames sent and IRQ_MASK 0x80");
     set_ctrl(CTRL_BIST_START, 1'b1);
     ctrl[CTRL_BIST_START] = 1'b0;
     ctrl[CTRL_CORE_RESET] = 1'b1;
@@ -990,6 +1134,10 @@
       read_reg(REG_STATUS, value);
       polls++;
     end
+    if (out_irq !== 1'b1 || irq_fall > irq_rise)
+      fail("out_irq fell during the memory test");
+    expect_reg(REG_STATUS, 32'h0000_0080, 32'h80, "STATUS.frame_started after the memory test");
+    expect_reg(REG_IRQ_MASK, 32'h0000_00FF, 32'h80, "IRQ_MASK after the memory test");
     if (!value[3])
       fail("memory test never finished");
     if (value[4] != (failing >= 0))
