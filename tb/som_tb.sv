`timescale 1ns/1ps

module som_tb;

  import som_model_pkg::*;
  import som_stim_pkg::*;
  import som_check_pkg::*;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_WELCH = 16'h0002;
  localparam logic [15:0] REG_FFT_SCALE = 16'h0003;
  localparam logic [15:0] REG_THRESH = 16'h0004;
  localparam logic [15:0] REG_FLOOR_STEP = 16'h0005;
  localparam logic [15:0] REG_STATUS = 16'h0006;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0007;
  localparam logic [15:0] REG_FRAME_DROPS = 16'h0008;
  localparam logic [15:0] REG_RECORD_DROPS = 16'h0009;
  localparam logic [15:0] REG_PIXEL_DROPS = 16'h000A;
  localparam logic [15:0] REG_QUEUE_LEVEL = 16'h000B;
  localparam logic [15:0] REG_LABELS_USED = 16'h000C;
  localparam logic [15:0] REG_ROW = 16'h000D;
  localparam logic [15:0] REG_BIST_RESULT = 16'h0010;
  localparam logic [15:0] REG_COEF = 16'h1000;

  localparam logic [31:0] CHIP_ID = 32'h534F_4D01;
  localparam int CTRL_CORE_RESET = 0;
  localparam int CTRL_ADC_RESET = 1;
  localparam int CTRL_DETECT_EN = 2;
  localparam int CTRL_COEF_LOADED = 3;
  localparam int CTRL_BIST_START = 4;
  localparam int COEF_SCALE = 16384;

  // a gain error of one eighth on a few branches changes every spectrum, and
  // leaks too little to light pixels beside the interferers
  localparam int REPLACED_SCALE = COEF_SCALE - COEF_SCALE / 8;

  // spi_cs_n stays high this long after rst_n rises
  localparam int SPI_AFTER_RESET = 6;

  // restart after 512 empty slots, with margin
  localparam int RESTART_CYCLES = 1400;

  // a detection offset of 15 dB, so that the interferers and not the noise
  // decide the label count while the floor settles after a restart
  localparam int DETECT_OFFSET = 40;
  localparam int OPEN_LABELS = 64;
  localparam int FULL_LOAD_PULSES = 62;

  real        period_ns = 8.695;
  string      test = "busy_band";
  logic       clk_core = 1'b0;
  logic       rst_n;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       out_hold = 1'b0;
  longint     cycle = 0;
  bit         checking = 1'b0;
  bit         allow_truncated = 1'b0;
  int         failures = 0;
  int         frames_seen = 0;
  int         records_seen = 0;
  int         empty_holds = 0;
  int         welch_log2 = 3;
  logic [31:0] ctrl = 32'h0000_0004;
  longint     spectrum_headers[$];
  byte unsigned first_kind = 8'h00;
  int         first_row = -1;
  longint     first_from = 0;
  longint     window_from_ns = 0;
  bit         capturing = 1'b0;
  logic [63:0] captured[$];

  wire        adc_clk;
  wire [11:0] adc_data;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire [3:0]  spi_io;
  wire [7:0]  out_data;
  wire        out_valid;
  wire        out_frame;
  wire        out_clk;
  wire        out_irq;

  som_model      model;
  som_scoreboard scoreboard;

  som_chip dut (
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .out_hold  (out_hold),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (spi_io),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_core  (clk_core),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_clk   (out_clk),
    .out_irq   (out_irq)
  );

  som_spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .io   (spi_io)
  );

  som_adc_driver u_adc (
    .rst_n    (rst_n),
    .adc_clk  (adc_clk),
    .adc_data (adc_data)
  );

  som_port_monitor u_port (
    .out_clk   (out_clk),
    .out_valid (out_valid),
    .out_frame (out_frame),
    .out_data  (out_data),
    .cycle     (cycle)
  );

  // clocks and watchdog

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    u_adc.core_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  initial begin
    #(3_000_000.0);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test, $time);
    $finish;
  end

  always @(posedge out_clk)
    if (u_port.armed && $isunknown(out_irq))
      fail("out_irq unknown");

  // port items into the scoreboard

  always @(posedge clk_core) begin
    som_port_item item;
    while (u_port.items.size() > 0) begin
      item = u_port.items.pop_front();
      if (item.truncated && !allow_truncated)
        fail($sformatf("item of type %02h cut short after %0d bytes", item.bytes[0], item.bytes.size()));
      if (item.truncated)
        continue;
      if (item.bytes[0] == KIND_RECORD) begin
        records_seen++;
        if (checking)
          scoreboard.record_in(item);
        if (capturing)
          captured.push_back({item.bytes[8], item.bytes[7], item.bytes[6], item.bytes[5],
                              item.bytes[4], item.bytes[3], item.bytes[2], item.bytes[1]});
      end else begin
        frames_seen++;
        if (first_row < 0 && item.cycle >= first_from) begin
          first_kind = item.bytes[0];
          first_row = int'(item.bytes[1]) | (int'(item.bytes[2]) << 8);
        end
        if (item.bytes[0] == KIND_SPECTRUM)
          spectrum_headers.push_back(item.cycle);
        if (item.bytes[0] == KIND_MAXHOLD && all_zero(item))
          empty_holds++;
        if (checking)
          scoreboard.frame_in(item);
      end
    end
  end

  function automatic bit all_zero(som_port_item item);
    for (int m = 0; m < BINS; m++)
      if (item.bytes[3 + m] != 8'h00)
        return 1'b0;
    return 1'b1;
  endfunction

  function void fail(string text);
    failures++;
    if (failures <= 20)
      $display("FAIL %s", text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic port_quiet(int count);
    longint last;
    last = cycle;
    while (cycle - last < count) begin
      @(posedge clk_core);
      if (u_port.last_cycle > last)
        last = u_port.last_cycle;
    end
  endtask

  // register access

  task automatic write_reg(logic [15:0] address, logic [31:0] value);
    u_spi.write(address, value);
  endtask

  task automatic read_reg(logic [15:0] address, output logic [31:0] value);
    u_spi.read(address, value);
  endtask

  task automatic expect_reg(logic [15:0] address, logic [31:0] mask, logic [31:0] expected, string name);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  task automatic set_ctrl(int bit_index, bit value);
    ctrl[bit_index] = value;
    write_reg(REG_CTRL, ctrl);
  endtask

  task automatic reset_chip();
    rst_n = 1'b0;
    u_port.armed = 1'b0;
    cycles(20);
    rst_n = 1'b1;
    cycles(SPI_AFTER_RESET);
    u_port.armed = 1'b1;
    ctrl = 32'h0000_0004;
  endtask

  task automatic configure(int welch, int scale, int thresh, int up, int down, bit detect);
    welch_log2 = welch;
    model.welch_log2 = welch;
    model.fft_scale = scale;
    model.thresh = thresh;
    model.floor_up = up;
    model.floor_down = down;
    model.detect_en = detect;
    write_reg(REG_WELCH, welch);
    write_reg(REG_FFT_SCALE, scale);
    write_reg(REG_THRESH, thresh);
    write_reg(REG_FLOOR_STEP, (down << 16) | up);
    ctrl[CTRL_DETECT_EN] = detect;
    write_reg(REG_CTRL, ctrl);
  endtask

  task automatic load_coefficients(int scale);
    logic [31:0] words[$];
    logic [63:0] word;
    for (int b = 0; b < BINS; b++) begin
      word = coefficient_word(b, scale);
      model.coef[b] = word;
      words.push_back(word[31:0]);
      words.push_back(word[63:32]);
    end
    u_spi.write_words(REG_COEF, words);
  endtask

  // one branch while the adc clock is stopped, so that the next sample uses it
  task automatic write_coefficient(int branch, logic [63:0] word);
    model.coef[branch] = word;
    write_reg(REG_COEF + 2 * branch, word[31:0]);
    write_reg(REG_COEF + 2 * branch + 1, word[63:32]);
  endtask

  // a chip reset, configuration and coefficients, ending with coef_loaded set
  // while the adc clock is stopped, so the next sample is n = 0
  task automatic bring_up(int welch, int scale, int thresh, int up, int down, bit detect, bit load);
    reset_chip();
    expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    configure(welch, scale, thresh, up, down, detect);
    if (load) begin
      load_coefficients(COEF_SCALE);
      set_ctrl(CTRL_COEF_LOADED, 1'b1);
    end
    cycles(RESTART_CYCLES);
  endtask

  // segments of aligned traffic

  function automatic int stop_point(int frames);
    int period;
    period = 1 << welch_log2;
    while (((frames - 4) % period) == 0 || ((frames - 4) % period) == period - 1)
      frames++;
    return frames * BINS + BINS / 2;
  endfunction

  task automatic begin_segment(som_stimulus stimulus);
    u_adc.segment(stimulus, model, 1'b1);
    checking = 1'b1;
  endtask

  // the adc stop ends the segment: the restart closes every open event
  task automatic end_segment();
    wait (!u_adc.running);
    cycles(RESTART_CYCLES);
    port_quiet(1500);
    model.restart();
    scoreboard.end_segment();
    checking = 1'b0;
  endtask

  // the largest LABELS_USED seen while the adc runs, read about every 500 cycles
  task automatic watch_labels(output int peak);
    logic [31:0] value;
    peak = 0;
    while (u_adc.running) begin
      cycles(400);
      read_reg(REG_LABELS_USED, value);
      if (value[7:0] > peak)
        peak = value[7:0];
    end
  endtask

  task automatic run_segment(som_stimulus stimulus, int frames);
    begin_segment(stimulus);
    u_adc.run(stop_point(frames));
    end_segment();
  endtask

  // unaligned traffic: realign by stopping the adc for a restart
  task automatic realign();
    u_adc.halt();
    cycles(RESTART_CYCLES);
    port_quiet(1500);
    checking = 1'b0;
    model.restart();
    model.records.delete();
    model.frames.delete();
    scoreboard.received.delete();
    scoreboard.row_known = 1'b0;
  endtask

  // frames whose header leaves from now on count for the first frame
  function automatic void watch_first_frame();
    first_row = -1;
    first_from = cycle;
  endfunction

  // the first frame after a start must be the spectrum frame of the given row
  task automatic first_frame_then_segment(string after, int row, som_stimulus stimulus);
    wait (first_row >= 0);
    if (first_kind != KIND_SPECTRUM || first_row != row)
      fail($sformatf("first frame after the %s: kind %0d row %0d, expected a spectrum frame of row %0d",
                     after, first_kind, first_row, row));
    realign();
    if (stimulus != null)
      run_segment(stimulus, 12);
  endtask

  task automatic expect_counters(int frame_drops, int record_drops, int pixel_drops);
    expect_reg(REG_FRAME_DROPS, 32'h0000_FFFF, frame_drops, "FRAME_DROPS");
    expect_reg(REG_RECORD_DROPS, 32'h0000_FFFF, record_drops, "RECORD_DROPS");
    if (pixel_drops >= 0)
      expect_reg(REG_PIXEL_DROPS, 32'h0000_FFFF, pixel_drops, "PIXEL_DROPS");
  endtask

  // stimuli

  // staggered pulsed interferers
  function automatic som_stimulus busy_stimulus(int unsigned seed, int tones = 13);
    som_stimulus stimulus;
    stimulus = new(seed);
    stimulus.noise_amplitude = 70;
    stimulus.loud_frames = 2;
    stimulus.loud_factor = 4;
    for (int t = 0; t < tones; t++)
      stimulus.add_tone(3 + (BINS / tones) * t, 150 + 25 * (t % 5), 4 + (t % 4), 1 << 20, 4, 1, t * 37);
    stimulus.add_tone(100, 900, 4, 1 << 20);
    stimulus.add_tone(-60, 700, 4, 1 << 20);
    return stimulus;
  endfunction

  // Full load: two groups of 62 pulsed interferers, each two channels wide, and two steady tones. A group
  // pulses for four frames in every eight with raised-cosine edges, so its pulses light their own channels
  // and no others, and the second group fills the channels halfway between and pulses four frames later.
  // Each group fills the label table in the middle row of its pulses, and the row between the pulses of the two
  // groups holds only the steady tones.
  function automatic som_stimulus full_load_stimulus(int unsigned seed);
    som_stimulus stimulus;
    int bin;
    stimulus = new(seed);
    stimulus.noise_amplitude = 70;
    stimulus.loud_frames = 2;
    stimulus.loud_factor = 4;
    for (int t = 0; t < FULL_LOAD_PULSES; t++)
      for (int w = 0; w < 2; w++) begin
        bin = 3 + (BINS * t) / FULL_LOAD_PULSES + w;
        stimulus.add_tone(bin, 60, 6, 1 << 20, 8, 4, (37 * t + 101 * w) & 511, 2 * BINS);
        stimulus.add_tone(bin + BINS / FULL_LOAD_PULSES / 2, 60, 10, 1 << 20, 8, 4, (53 * t + 101 * w) & 511,
                          2 * BINS);
      end
    stimulus.add_tone(100, 900, 4, 1 << 20);
    stimulus.add_tone(-60, 700, 4, 1 << 20);
    return stimulus;
  endfunction

  function automatic som_stimulus quiet_stimulus(int unsigned seed);
    som_stimulus stimulus;
    stimulus = new(seed);
    stimulus.noise_amplitude = 70;
    stimulus.loud_frames = 2;
    stimulus.loud_factor = 4;
    return stimulus;
  endfunction

  // tests

  task automatic test_busy_band();
    int peak;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);
    window_from_ns = longint'($realtime);
    begin_segment(full_load_stimulus(32'h5EED_0001));
    u_adc.start(stop_point(32));
    watch_labels(peak);
    end_segment();
    $display("FIGURE window_from_ns %0d", window_from_ns);
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    $display("model: %0d rows, %0d pixels, %0d merges, %0d labels in use at most",
             model.rows_done, model.pixels, model.merges, model.label_estimate);
    $display("FIGURE labels_peak %0d", peak);
    if (peak < OPEN_LABELS)
      fail($sformatf("at most %0d of %0d labels in use under full load", peak, OPEN_LABELS));
    expect_counters(0, 0, 0);
  endtask

  task automatic test_spectrum_only();
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b0, 1'b1);
    window_from_ns = longint'($realtime);
    begin_segment(busy_stimulus(32'h5EED_0002));
    u_adc.start(stop_point(24));

    // the restart of the bring-up has been scanned and swept, and no other comes before the adc stops
    gates_closed = 1'b1;
    wait (!u_adc.running);
    gates_closed = 1'b0;
    end_segment();
    $display("FIGURE window_from_ns %0d", window_from_ns);
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    if (records_seen != 0)
      fail($sformatf("%0d records with detection off", records_seen));
    expect_counters(0, 0, 0);
  endtask

  task automatic test_idle();
    som_stimulus stimulus;
    longint bytes_before;
    int resets_before;
    int stops_before;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b0);

    // samples flow while coef_loaded is clear, and no spectrum may leave
    u_adc.segment(quiet_stimulus(32'h5EED_0003), model, 1'b0);
    u_adc.run(6 * BINS);
    cycles(RESTART_CYCLES);
    expect_reg(REG_ROW, 32'h0000_FFFF, 0, "ROW after samples without coefficients");
    if (u_port.bytes != 0)
      fail($sformatf("%0d bytes on the port without coefficients", u_port.bytes));

    // traffic that ends on a full-scale pair, which the capture registers hold when the clock stops
    load_coefficients(COEF_SCALE);
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    cycles(RESTART_CYCLES);
    stimulus = busy_stimulus(32'h5EED_0014);
    stimulus.dc_value = 2047;
    stimulus.dc_first = 13;
    stimulus.dc_last = 13;
    run_segment(stimulus, 13);

    // The idle restart follows 512 empty slots and keeps the datapath running for 544 more, about 2,100 cycles
    // in all, so the power window opens once the chip has settled with the adc clock stopped.
    cycles(4000);
    window_from_ns = longint'($realtime);
    bytes_before = u_port.bytes;
    gates_closed = 1'b1;
    for (int i = 0; i < 10; i++) begin
      cycles(2000);
      expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID while idle");
      expect_reg(REG_STATUS, 32'h0000_003F, 0, "STATUS while idle");
      expect_reg(REG_THRESH, 32'h0000_00FF, DETECT_OFFSET, "THRESH while idle");
    end
    gates_closed = 1'b0;
    $display("FIGURE window_from_ns %0d", window_from_ns);
    $display("FIGURE window_to_ns %0d", longint'($realtime));
    if (u_port.bytes != bytes_before)
      fail($sformatf("%0d bytes on the port while the adc clock was stopped", u_port.bytes - bytes_before));

    // after the idle restart the first pair is taken at the third edge, so the model never sees the held
    // full-scale pair; a short pause later writes its held pair as the next sample
    resets_before = u_adc.idle_resets;
    stops_before = u_adc.short_stops;
    begin_segment(busy_stimulus(32'h5EED_0015));
    u_adc.run(5 * BINS + 100);
    cycles(200);
    u_adc.run(stop_point(13));
    end_segment();
    if (u_adc.idle_resets != resets_before + 1 || u_adc.short_stops != stops_before + 1)
      fail($sformatf("the resumed traffic saw %0d idle resets and %0d short stops, expected one each",
                     u_adc.idle_resets - resets_before, u_adc.short_stops - stops_before));
    expect_counters(0, 0, 0);
  endtask

  task automatic test_throughput();
    longint spectrum_cycles;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b0, 1'b1);
    u_adc.period_ns = 16.0;
    u_adc.segment(busy_stimulus(32'h5EED_0004), model, 1'b0);
    u_adc.start(40 * BINS);
    wait (spectrum_headers.size() >= 2 || !u_adc.running);
    u_adc.halt();
    if (spectrum_headers.size() < 2) begin
      fail("fewer than two spectrum frames at full rate");
      return;
    end
    spectrum_cycles = (spectrum_headers[1] - spectrum_headers[0]) >> welch_log2;
    $display("spectrum frames %0d cycles apart over %0d spectra",
             spectrum_headers[1] - spectrum_headers[0], 1 << welch_log2);
    $display("FIGURE spectrum_cycles %0d", spectrum_cycles);
    if (spectrum_cycles > 1024)
      fail($sformatf("one spectrum takes %0d core cycles, over 1024", spectrum_cycles));
    if (first_kind != KIND_SPECTRUM || first_row != (1 << welch_log2) - 1)
      fail($sformatf("first frame kind %0d row %0d", first_kind, first_row));
    cycles(RESTART_CYCLES);
    port_quiet(1500);
  endtask

  task automatic test_port_hold();
    int drops;
    logic [31:0] value;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);
    write_reg(REG_IRQ_MASK, 32'h3);
    scoreboard.allow_frame_drops = 1'b1;
    scoreboard.allow_record_drops = 1'b1;
    begin_segment(busy_stimulus(32'h5EED_0005, 44));

    // held before the spectrum frame of row 7 and released inside the max-hold
    // frame of row 8: both are dropped whole
    u_adc.start(stop_point(46));
    wait (u_adc.taken >= 5400);
    out_hold = 1'b1;
    wait (u_adc.taken >= 6400);
    out_hold = 1'b0;

    // held inside the spectrum frame of row 15, which completes, and kept past
    // the event queue's depth
    wait (u_adc.taken >= 9950);
    out_hold = 1'b1;
    wait (u_adc.taken >= 21000);
    if (out_irq !== 1'b1)
      fail("out_irq low with frame and record drops unmasked");
    out_hold = 1'b0;
    wait (!u_adc.running);
    end_segment();

    $display("frames dropped %0d, records dropped %0d", scoreboard.frames_missing, scoreboard.records_missing);
    if (scoreboard.frames_missing < 3)
      fail($sformatf("only %0d frames dropped under out_hold", scoreboard.frames_missing));
    if (scoreboard.records_missing == 0)
      fail("no record dropped with the queue held full");
    expect_counters(scoreboard.frames_missing, scoreboard.records_missing, 0);
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h3, "STATUS after drops");
    write_reg(REG_STATUS, 32'h3);
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h0, "STATUS after clearing");
    cycles(10);
    if (out_irq !== 1'b0)
      fail("out_irq high after the status was cleared");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] words[$];
    logic [63:0] word;
    som_stimulus stimulus;
    int branch;
    int sample;
    int write_frame;
    logic [63:0] staged;

    // reset values
    reset_chip();
    expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID");
    expect_reg(REG_CTRL, 32'h0000_001F, 32'h4, "CTRL");
    expect_reg(REG_WELCH, 32'h0000_000F, 3, "WELCH");
    expect_reg(REG_FFT_SCALE, 32'h0000_01FF, 'h1FF, "FFT_SCALE");
    expect_reg(REG_THRESH, 32'h0000_00FF, 16, "THRESH");
    expect_reg(REG_FLOOR_STEP, 32'hFFFF_FFFF, 32'h0010_0010, "FLOOR_STEP");
    expect_reg(REG_STATUS, 32'h0000_007F, 0, "STATUS");
    expect_reg(REG_IRQ_MASK, 32'h0000_007F, 0, "IRQ_MASK");
    for (int r = REG_FRAME_DROPS; r <= REG_ROW; r++)
      expect_reg(r, 32'hFFFF_FFFF, 0, $sformatf("register %04h", r));

    // widths, read-only and unmapped words
    write_reg(REG_THRESH, 32'hFFFF_FFA5);
    expect_reg(REG_THRESH, 32'hFFFF_FFFF, 32'hA5, "THRESH width");
    write_reg(REG_FFT_SCALE, 32'hFFFF_FFFF);
    expect_reg(REG_FFT_SCALE, 32'hFFFF_FFFF, 32'h1FF, "FFT_SCALE width");
    write_reg(REG_FLOOR_STEP, 32'h1234_5678);
    expect_reg(REG_FLOOR_STEP, 32'hFFFF_FFFF, 32'h1234_5678, "FLOOR_STEP");
    write_reg(REG_IRQ_MASK, 32'hFFFF_FFFF);
    expect_reg(REG_IRQ_MASK, 32'hFFFF_FFFF, 32'h7F, "IRQ_MASK width");
    write_reg(REG_IRQ_MASK, 0);
    for (int n = 3; n <= 8; n++) begin
      write_reg(REG_WELCH, n);
      expect_reg(REG_WELCH, 32'hFFFF_FFFF, n, "WELCH");
    end
    write_reg(REG_WELCH, 2);
    expect_reg(REG_WELCH, 32'hFFFF_FFFF, 3, "WELCH below its range");
    write_reg(REG_WELCH, 15);
    expect_reg(REG_WELCH, 32'hFFFF_FFFF, 8, "WELCH above its range");
    write_reg(REG_WELCH, 3);
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, CHIP_ID, "ID after a write");
    write_reg(16'h0020, 32'hDEAD_BEEF);
    expect_reg(16'h0020, 32'hFFFF_FFFF, 0, "unmapped word");

    // a burst that ends in a partial word leaves the next register alone
    words = '{32'h0000_0040, 32'h0000_0000};
    begin
      logic [3:0] nibbles[$];
      logic [3:0] unused[$];
      u_spi.header(nibbles, 8'h02, REG_THRESH);
      for (int i = 7; i >= 0; i--)
        nibbles.push_back(words[0][4*i +: 4]);
      for (int i = 0; i < 4; i++)
        nibbles.push_back(4'hF);
      u_spi.transfer(nibbles, nibbles.size(), nibbles.size(), unused);
    end
    expect_reg(REG_THRESH, 32'hFFFF_FFFF, 32'h40, "THRESH by burst");
    expect_reg(REG_FLOOR_STEP, 32'hFFFF_FFFF, 32'h1234_5678, "FLOOR_STEP after a partial word");

    // an unknown command is ignored up to the end of its transfer
    begin
      logic [3:0] nibbles[$];
      logic [3:0] unused[$];
      u_spi.header(nibbles, 8'h5A, REG_THRESH);
      for (int i = 0; i < 8; i++)
        nibbles.push_back(4'hC);
      u_spi.transfer(nibbles, nibbles.size(), nibbles.size(), unused);
    end
    expect_reg(REG_THRESH, 32'hFFFF_FFFF, 32'h40, "THRESH after an unknown command");

    // coefficient access refused during core reset, with status and irq
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    write_reg(REG_COEF + 2, 32'h1111_1111);
    write_reg(REG_COEF + 3, 32'h2222_2222);
    expect_reg(REG_COEF + 2, 32'hFFFF_FFFF, 0, "COEF read in core reset");
    expect_reg(REG_STATUS, 32'h0000_0020, 32'h20, "STATUS access_refused");
    write_reg(REG_IRQ_MASK, 32'h20);
    cycles(10);
    if (out_irq !== 1'b1)
      fail("out_irq low with access_refused unmasked");
    write_reg(REG_STATUS, 32'h20);
    expect_reg(REG_STATUS, 32'h0000_0020, 0, "STATUS after clearing");
    cycles(10);
    if (out_irq !== 1'b0)
      fail("out_irq high after clearing");
    write_reg(REG_IRQ_MASK, 0);
    set_ctrl(CTRL_CORE_RESET, 1'b0);

    // full load, read back in part, low half staged until the high half
    configure(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1);
    load_coefficients(COEF_SCALE);
    for (int start = 0; start < 2 * BINS; start += 400) begin
      u_spi.read_words(REG_COEF + start, 16, words);
      foreach (words[i]) begin
        word = model.coef[(start + i) / 2];
        if (words[i] !== ((start + i) % 2 ? word[63:32] : word[31:0]))
          fail($sformatf("coefficient word %0d reads %08h", start + i, words[i]));
      end
    end
    word = model.coef[5];
    write_reg(REG_COEF + 10, 32'hAAAA_5555);
    expect_reg(REG_COEF + 10, 32'hFFFF_FFFF, word[31:0], "COEF low half before its high half");
    write_reg(REG_COEF + 11, word[63:32]);
    expect_reg(REG_COEF + 10, 32'hFFFF_FFFF, 32'hAAAA_5555, "COEF low half after its high half");
    write_reg(REG_COEF + 10, word[31:0]);
    write_reg(REG_COEF + 11, word[63:32]);
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    cycles(RESTART_CYCLES);

    // coefficient writes that meet the channelizer's read of their branch; the
    // branch carries zeros around that read, so either word gives the same sum
    stimulus = busy_stimulus(32'h5EED_0006);
    write_frame = 8;
    stimulus.quiet_first = (write_frame - 3) * BINS;
    stimulus.quiet_last = write_frame * BINS + BINS - 1;

    // one staging register serves every branch, and the writes come too close
    // together for a low half each, so one low half is staged ahead for all eight
    staged = coefficient_word(60, REPLACED_SCALE);
    for (int j = 0; j < 8; j++)
      stimulus.quiet_branch.push_back(60 + 48 * j);
    for (int j = 0; j < 8; j++) begin
      branch = 60 + 48 * j;
      word = coefficient_word(branch, REPLACED_SCALE);
      model.schedule_coef(write_frame * BINS + branch + 1, branch, {word[63:32], staged[31:0]});
    end
    begin_segment(stimulus);
    u_adc.start(stop_point(16));
    for (int j = 0; j < 8; j++) begin
      branch = 60 + 48 * j;
      word = coefficient_word(branch, REPLACED_SCALE);
      sample = write_frame * BINS + branch;
      if (j == 0) begin
        wait (u_adc.taken >= sample - 200);
        write_reg(REG_COEF + 2 * branch, staged[31:0]);
      end
      wait (u_adc.taken >= sample - 30);
      if (u_adc.taken > sample - 30)
        fail($sformatf("coefficient write for branch %0d started late", branch));
      #(10.0 + 10.0 * j);
      write_reg(REG_COEF + 2 * branch + 1, word[63:32]);
    end
    wait (!u_adc.running);
    end_segment();
    for (int j = 0; j < 8; j++) begin
      branch = 60 + 48 * j;
      word = coefficient_word(branch, REPLACED_SCALE);
      expect_reg(REG_COEF + 2 * branch, 32'hFFFF_FFFF, staged[31:0], "COEF low half with its high half");
      expect_reg(REG_COEF + 2 * branch + 1, 32'hFFFF_FFFF, word[63:32], "COEF after a write met its read");
    end
    expect_reg(REG_ROW, 32'h0000_FFFF, model.row - 1, "ROW, the row of the latest spectrum");
    expect_counters(0, 0, 0);
    check_write_timing();
  endtask

  // In one row detection is closed over a span of items by two CTRL writes, and in the row eight spectra later
  // by two THRESH writes made at the same sample counts and core cycles. Every register write takes effect in
  // the same cycle, so both rows must hold the same pixels. The adc clock is two core periods, so the rows repeat
  // cycle for cycle, and the two writes lie an odd number of cycles apart, so one of them ends in each cycle of a
  // slot. THRESH is 255 outside a wider span of both rows, so only these two rows can hold pixels.
  localparam int TIMING_FRAME = 8;
  localparam int TIMING_REPEAT = 8;
  localparam int TIMING_ITEM = 100;
  localparam int TIMING_SPAN = 48;
  localparam int TIMING_LIT = 4;

  // a write started this many samples ahead of an item takes effect near the comparison of that item
  localparam int TIMING_LEAD = 8;

  task automatic write_after(int sample, int delay, logic [15:0] address, logic [31:0] value);
    if (u_adc.taken >= sample)
      fail($sformatf("write of register %04h for sample %0d started late", address, sample));
    wait (u_adc.taken >= sample);
    @(posedge clk_core);
    cycles(delay);
    write_reg(address, value);
  endtask

  function automatic bit timing_lit(int item);
    return (item >= TIMING_ITEM - TIMING_LIT && item < TIMING_ITEM + TIMING_LIT)
        || (item >= TIMING_ITEM + TIMING_SPAN - TIMING_LIT && item < TIMING_ITEM + TIMING_SPAN + TIMING_LIT);
  endfunction

  task automatic check_write_timing();
    som_stimulus stimulus;
    int base;
    int rows[$];
    bit seen[int][int];
    int leading[2];
    int trailing[2];

    // four-frame tones that end with the spectrum of each timed row, on the items on both sides of each write
    write_reg(REG_THRESH, 255);
    stimulus = quiet_stimulus(32'h5EED_0017);
    stimulus.noise_amplitude = 40;
    for (int m = 0; m < BINS; m++)
      if (timing_lit(m))
        stimulus.add_tone(bitrev9(m), 100, TIMING_FRAME - 3, TIMING_FRAME + TIMING_REPEAT, TIMING_REPEAT, 4,
                          (m * 37) & 511);

    u_adc.period_ns = 2.0 * period_ns;
    u_adc.segment(stimulus, model, 1'b0);
    captured.delete();
    capturing = 1'b1;
    u_adc.start(stop_point(TIMING_FRAME + TIMING_REPEAT + 3));

    // the items of spectrum f are compared while the samples of frame f + 1 arrive
    for (int r = 0; r < 2; r++) begin
      base = (TIMING_FRAME + 1 + r * TIMING_REPEAT) * BINS + TIMING_ITEM - 1 - TIMING_LEAD;
      write_after(base - TIMING_SPAN - 4, 0, REG_THRESH, DETECT_OFFSET);
      if (r == 0) begin
        write_after(base, 0, REG_CTRL, ctrl & ~(1 << CTRL_DETECT_EN));
        write_after(base + TIMING_SPAN, 1, REG_CTRL, ctrl);
      end else begin
        write_after(base, 0, REG_THRESH, 255);
        write_after(base + TIMING_SPAN, 1, REG_THRESH, DETECT_OFFSET);
      end
      write_after(base + 2 * TIMING_SPAN, 0, REG_THRESH, 255);
    end
    wait (!u_adc.running);
    cycles(RESTART_CYCLES);
    port_quiet(1500);
    capturing = 1'b0;
    u_adc.period_ns = 20.0;
    write_reg(REG_THRESH, DETECT_OFFSET);

    // single pixels, in one row for each register
    foreach (captured[r]) begin
      logic [63:0] word;
      word = captured[r];
      if (word[63:48] != word[47:32] || word[31:23] != word[22:14] || word[13:0] != 1) begin
        fail($sformatf("record %016h is not a single pixel", word));
        continue;
      end
      if (!seen.exists(word[63:48]))
        rows.push_back(word[63:48]);
      seen[word[63:48]][bitrev9(word[31:23] ^ 256)] = 1'b1;
    end
    if (rows.size() != 2 || rows[1] - rows[0] != TIMING_REPEAT) begin
      fail($sformatf("pixels in %0d rows around the timed writes, expected two rows %0d apart", rows.size(),
                     TIMING_REPEAT));
      return;
    end
    for (int m = 0; m < BINS; m++)
      if (seen[rows[0]].exists(m) != seen[rows[1]].exists(m))
        fail($sformatf("item %0d is %0s pixel in row %0d (CTRL writes) and %0s pixel in row %0d (THRESH writes)",
                       m, seen[rows[0]].exists(m) ? "a" : "no", rows[0], seen[rows[1]].exists(m) ? "a" : "no",
                       rows[1]));

    // each write must fall among the lit items, or the rows would agree whatever the timing
    for (int w = 0; w < 2; w++) begin
      leading[w] = 0;
      trailing[w] = 0;
      for (int m = 0; m < BINS; m++) begin
        if (seen[rows[w]].exists(m) && !timing_lit(m))
          fail($sformatf("item %0d is a pixel in row %0d without a tone", m, rows[w]));
        if (seen[rows[w]].exists(m) && m < TIMING_ITEM + TIMING_LIT)
          leading[w]++;
        if (seen[rows[w]].exists(m) && m >= TIMING_ITEM + TIMING_LIT)
          trailing[w]++;
      end
      $display("row %0d: %0d of %0d lit items detected before the first write, %0d of %0d after the second",
               rows[w], leading[w], 2 * TIMING_LIT, trailing[w], 2 * TIMING_LIT);
      if (leading[w] == 0 || leading[w] == 2 * TIMING_LIT || trailing[w] == 0 || trailing[w] == 2 * TIMING_LIT)
        fail($sformatf("a timed write of row %0d took effect outside its lit items", rows[w]));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] row_in_reset;
    longint bytes_before;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);

    // chip reset in traffic and released inside an spi write, which is
    // ignored, then a command as early as the interface allows
    u_adc.segment(busy_stimulus(32'h5EED_0007), model, 1'b0);
    u_adc.start(1 << 30);
    cycles(9000);
    @(posedge clk_core);
    rst_n = 1'b0;
    u_port.armed = 1'b0;
    cycles(20);
    bytes_before = u_port.bytes;
    fork
      write_reg(REG_THRESH, 32'h77);
      begin
        #(200.0);
        rst_n = 1'b1;
      end
    join
    u_port.armed = 1'b1;
    expect_reg(REG_THRESH, 32'hFFFF_FFFF, 16, "THRESH written across the reset release");
    rst_n = 1'b0;
    cycles(20);
    @(posedge clk_core);
    #1;
    rst_n = 1'b1;
    cycles(SPI_AFTER_RESET);
    read_reg(REG_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("first command after the chip reset read ID %08h", value));
    ctrl = 32'h0000_0004;
    expect_reg(REG_CTRL, 32'h0000_001F, 32'h4, "CTRL after chip reset");
    cycles(3000);
    if (u_port.bytes != bytes_before)
      fail("port active after the chip reset without coefficients");

    // the coefficients survive, so coef_loaded alone starts the datapath
    configure(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1);
    watch_first_frame();
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    first_frame_then_segment("chip reset", 7, busy_stimulus(32'h5EED_0008));

    // core reset in traffic
    u_adc.segment(busy_stimulus(32'h5EED_0009), model, 1'b0);
    u_adc.start(1 << 30);
    cycles(9000);
    set_ctrl(CTRL_CORE_RESET, 1'b1);
    bytes_before = u_port.bytes;
    cycles(200);
    if (u_port.bytes > bytes_before + 515)
      fail("port still sending during core reset");
    bytes_before = u_port.bytes;
    cycles(2000);
    if (u_port.bytes != bytes_before)
      fail("port active during core reset");
    watch_first_frame();
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    read_reg(REG_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("first command after the core reset read ID %08h", value));
    first_frame_then_segment("core reset", 7, busy_stimulus(32'h5EED_000A));

    // adc reset in traffic: the spectra around it are not live, and rows go on from the one that the
    // restart cuts, which ROW gives while the datapath is held
    u_adc.segment(busy_stimulus(32'h5EED_000B), model, 1'b0);
    u_adc.start(1 << 30);
    cycles(9000);
    set_ctrl(CTRL_ADC_RESET, 1'b1);
    cycles(100);
    read_reg(REG_ROW, row_in_reset);
    watch_first_frame();
    set_ctrl(CTRL_ADC_RESET, 1'b0);
    read_reg(REG_ID, value);
    if (value !== CHIP_ID)
      fail($sformatf("first command after the adc reset read ID %08h", value));
    first_frame_then_segment("adc reset", row_in_reset[15:0] + (1 << welch_log2),
                             busy_stimulus(32'h5EED_000C));
    expect_counters(0, 0, 0);
  endtask

  // BIST_RESULT of every macro after a run, with one macro failing at one address or none failing
  task automatic expect_bist_results(int failing, int address, string when);
    logic [31:0] value;
    string line;
    line = "";
    for (int m = 0; m < 12; m++) begin
      read_reg(REG_BIST_RESULT + m, value);
      if (!value[30])
        line = {line, $sformatf(" %0d:not-done", m)};
      else if (value[31])
        line = {line, $sformatf(" %0d:pass", m)};
      else
        line = {line, $sformatf(" %0d:fail@%0d", m, value[8:0])};
      if ((value & 32'hC000_01FF) !== (m == failing ? 32'h4000_0000 | address : 32'hC000_0000))
        fail($sformatf("BIST_RESULT %0d %s reads %08h, expected %s", m, when, value,
                       m == failing ? $sformatf("a failure at address %0d", address) : "a pass"));
    end
    $display("BIST_RESULT %s:%s", when, line);
  endtask

  // With failing at -1 every macro must pass. Otherwise the simulation model of that macro holds a stuck bit
  // at the given address, which must be the only failure, and the datapath then runs unchecked on it.
  task automatic test_mbist(int failing = -1, int address = 0);
    logic [31:0] value;
    longint bytes_at_start;
    int polls;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);

    // records wait under out_hold while the memory test starts, and a faulty memory leaves them unchecked
    scoreboard.allow_frame_drops = 1'b1;
    scoreboard.allow_record_drops = 1'b1;
    if (failing < 0)
      begin_segment(busy_stimulus(32'h5EED_000D));
    else
      u_adc.segment(busy_stimulus(32'h5EED_000D), model, 1'b0);
    u_adc.start(1 << 30);
    wait (u_adc.taken >= 14 * BINS);
    out_hold = 1'b1;
    wait (u_adc.taken >= 16 * BINS);
    set_ctrl(CTRL_BIST_START, 1'b1);
    ctrl[CTRL_BIST_START] = 1'b0;
    ctrl[CTRL_CORE_RESET] = 1'b1;
    ctrl[CTRL_COEF_LOADED] = 1'b0;
    cycles(20);
    out_hold = 1'b0;
    bytes_at_start = u_port.bytes;
    checking = 1'b0;

    polls = 0;
    value = 0;
    while (!value[3] && polls < 40) begin
      cycles(500);
      read_reg(REG_STATUS, value);
      polls++;
    end
    if (!value[3])
      fail("memory test never finished");
    if (value[4] != (failing >= 0))
      fail(failing >= 0 ? "memory test reports no failure" : "memory test reports a failure");
    expect_bist_results(failing, address, "after the run");
    expect_reg(REG_CTRL, 32'h0000_001B, 32'h5, "CTRL after the memory test");
    cycles(3000);
    expect_bist_results(failing, address, "held");
    if (u_port.bytes > bytes_at_start + 515)
      fail($sformatf("%0d bytes left the port after the memory test started", u_port.bytes - bytes_at_start));
    u_adc.halt();
    model.frames.delete();
    model.records.delete();
    scoreboard.received.delete();

    // cleared state, new coefficients, checked spectra unless a memory is faulty
    scoreboard.allow_frame_drops = 1'b0;
    scoreboard.allow_record_drops = 1'b0;
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    model.core_reset();
    load_coefficients(COEF_SCALE);
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    cycles(RESTART_CYCLES);
    if (failing < 0) begin
      run_segment(busy_stimulus(32'h5EED_000E), 14);
    end else begin
      u_adc.segment(busy_stimulus(32'h5EED_000E), model, 1'b0);
      u_adc.run(stop_point(14));
      cycles(RESTART_CYCLES);
      port_quiet(1500);
      expect_bist_results(failing, address, "after traffic");
    end
    expect_reg(REG_STATUS, 32'h0000_0018, failing >= 0 ? 32'h18 : 32'h8, "STATUS bist_done and bist_fail held");
  endtask

  // the stuck bit comes from a memory model that this run is built with, and the plusargs name its macro
  task automatic test_mbist_stuck();
    int failing;
    int address;
    if (!$value$plusargs("stuck_macro=%d", failing) || !$value$plusargs("stuck_address=%d", address)
        || failing < 0 || failing >= 12) begin
      fail("mbist_stuck needs +stuck_macro=M (0 to 11) and +stuck_address=A");
      return;
    end
    test_mbist(failing, address);
  endtask

  task automatic test_labeler();
    som_stimulus stimulus;
    logic [31:0] value;
    int peak;
    int events_before;
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);
    stimulus = quiet_stimulus(32'h5EED_000F);
    stimulus.noise_amplitude = 40;

    // long pulses at the first and last channels of the row
    stimulus.add_tone(256 + 3, 300, 6, 22);
    stimulus.add_tone(256 - 4, 300, 6, 22);

    // a long signal with a neighbour that joins it every fourth row
    stimulus.add_tone(40, 400, 4, 1 << 20);
    stimulus.add_tone(46, 300, 5, 1 << 20, 4, 2);
    stimulus.add_tone(43, 200, 6, 1 << 20, 4, 1);

    // across the band centre
    for (int c = -3; c <= 3; c++)
      stimulus.add_tone(c, 250, 10, 14, 1, 1, (c * c * 37) & 511);

    // teeth joined by a bar, which then closes
    for (int t = 0; t < 6; t++)
      stimulus.add_tone(150 + 4 * t, 300, 12, 16, 1, 1, (t * t * 37) & 511);
    for (int c = 148; c <= 172; c++)
      stimulus.add_tone(c, 200, 17, 17, 1, 1, (c * c * 37) & 511);

    begin_segment(stimulus);
    u_adc.start(stop_point(34));
    watch_labels(peak);
    end_segment();
    $display("model: %0d merges, %0d pixels with a merge, %0d events across the centre, label bound %0d",
             model.merges, model.pixel_merges, model.centre_events, model.label_bound);
    $display("labels in use at most %0d", peak);
    if (peak > model.label_bound || peak > OPEN_LABELS)
      fail($sformatf("%0d labels in use, bound %0d", peak, model.label_bound));
    if (model.centre_events == 0)
      fail("stimulus gave no event across the band centre");
    expect_counters(0, 0, 0);

    // pulses in the centre channel alone, so that rows of both parities hold bin 0 and nothing else.
    // Detection goes off during a pause late in the first row of the third pulse, while the table is
    // empty, and the pixel received before must still give its event. It comes on again between pulses.
    // The adc clock stops just after the first item of the second row of the last pulse, and the restart
    // must drop that row. Only noise is in the bins near the changes, so their exact items do not matter.
    stimulus = quiet_stimulus(32'h5EED_0016);
    stimulus.noise_amplitude = 40;
    stimulus.add_tone(0, 32, 6, 36, 9, 4);
    events_before = model.centre_channel_events;
    begin_segment(stimulus);
    u_adc.run(27 * BINS + 470);
    set_ctrl(CTRL_DETECT_EN, 1'b0);
    model.schedule_detect(26, 1'b0, 470);
    cycles(300);
    u_adc.run(31 * BINS + 100);
    set_ctrl(CTRL_DETECT_EN, 1'b1);
    model.schedule_detect(30, 1'b1, 100);
    u_adc.run(u_adc.edges_for(37 * BINS));
    end_segment();

    // events of one channel make no children, so the restart leaves the table empty
    expect_reg(REG_LABELS_USED, 32'h0000_00FF, 0, "LABELS_USED after the restart");
    if (model.centre_channel_events - events_before != 4)
      fail($sformatf("%0d events in the centre channel alone, expected one for each of four pulses",
                     model.centre_channel_events - events_before));
    expect_counters(0, 0, 0);
  endtask

  task automatic test_table_full();
    som_stimulus stimulus;
    logic [31:0] value;
    bring_up(3, 'h1FF, 16, 'h100, 'h80, 1'b1, 1'b1);
    stimulus = quiet_stimulus(32'h5EED_0010);
    stimulus.loud_frames = 0;
    stimulus.noise_amplitude = 40;

    // odd channels get a high floor from the first spectrum, then loud noise
    // lights every even channel at once, far more labels than the table holds
    for (int c = 1; c < BINS; c += 2)
      stimulus.add_tone(c, 24, 0, 3, 1, 1, (c * 97) & 511);
    for (int c = 0; c < BINS; c += 2)
      stimulus.add_tone(c, 40, 8, 11, 1, 1, (c * 53) & 511);

    // later events, checked exactly
    stimulus.add_tone(200, 400, 22, 26);
    stimulus.add_tone(320, 400, 23, 25);
    scoreboard.ignore_first_row = 0;
    scoreboard.ignore_last_row = 16;
    run_segment(stimulus, 32);
    read_reg(REG_PIXEL_DROPS, value);
    $display("pixels dropped %0d, records checked %0d, ignored %0d", value[15:0],
             scoreboard.records_checked, scoreboard.records_ignored);
    if (value[15:0] == 0)
      fail("no pixel dropped with every other channel lit");
    expect_reg(REG_STATUS, 32'h0000_0004, 32'h4, "STATUS pixel_dropped");
    if (scoreboard.records_checked == 0)
      fail("no event checked after the table filled");
  endtask

  task automatic test_cases();
    som_stimulus stimulus;
    int first_live_row;

    // coefficients loaded while samples already flow: no frame before coef_loaded
    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b0);
    u_adc.segment(busy_stimulus(32'h5EED_0011), model, 1'b0);
    u_adc.start(1 << 30);
    load_coefficients(COEF_SCALE);
    if (u_port.bytes != 0)
      fail("port active before coef_loaded");
    watch_first_frame();
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    first_frame_then_segment("coefficient load", 7, null);

    // full-scale input without fft scaling: bin 0 is I = Q = -32768, and two
    // branches with full-scale taps saturate the filter output both ways
    write_reg(REG_FFT_SCALE, 0);
    model.fft_scale = 0;
    write_coefficient(100, {4{16'h7FFF}});
    write_coefficient(300, {4{16'h8000}});
    stimulus = new(32'h5EED_0012);
    stimulus.dc_value = -2048;
    stimulus.dc_first = 0;
    stimulus.dc_last = 1 << 20;
    run_segment(stimulus, 14);
    write_reg(REG_FFT_SCALE, 'h1FF);
    model.fft_scale = 'h1FF;
    write_coefficient(100, coefficient_word(100, COEF_SCALE));
    write_coefficient(300, coefficient_word(300, COEF_SCALE));

    // A tone in the first frames and then an input of exactly zero, with no noise. Every bin has a power of
    // zero through the second Welch period, whose max-hold frame must carry the code of zero power, 0, in
    // every byte.
    stimulus = new(32'h5EED_0017);
    stimulus.add_tone(77, 400, 0, 2);
    empty_holds = 0;
    run_segment(stimulus, 22);
    $display("max-hold frames of zero power: %0d", empty_holds);
    if (empty_holds == 0)
      fail("no max-hold frame of zero power after the input fell to zero");

    // detection off and on again under a continuous signal, changed during
    // short pauses of the adc clock that do not restart the datapath
    stimulus = quiet_stimulus(32'h5EED_0013);
    stimulus.add_tone(64, 400, 4, 1 << 20);
    stimulus.add_tone(300, 400, 4, 1 << 20, 6, 3);
    begin_segment(stimulus);
    first_live_row = model.row;
    u_adc.run(12 * BINS + 767);
    set_ctrl(CTRL_DETECT_EN, 1'b0);
    model.schedule_detect(12, 1'b0);
    u_adc.run(18 * BINS + 767);
    set_ctrl(CTRL_DETECT_EN, 1'b1);
    model.schedule_detect(18, 1'b1);
    u_adc.run(stop_point(28));
    scoreboard.loose_count = 1'b1;
    // spectrum f gives row first_live_row + f - 3; the rows of spectra 12 and 18 mix both settings, and an
    // event that the mixed row 18 misses in part starts one row later
    scoreboard.ignore_first_row = first_live_row + 12 - 4;
    scoreboard.ignore_last_row = first_live_row + 18 - 2;
    end_segment();
    scoreboard.loose_count = 1'b0;
    expect_counters(0, 0, 0);
  endtask

  // run

  initial begin
    int expected_checks;
    model = new();
    scoreboard = new(model);

    // power-up: a reset from the start, then a release long enough for every
    // reset synchronizer, so that the reset of each test is a falling edge
    // for every register, also in a two-state simulator
    #1;
    rst_n = 1'b0;
    fork
      cycles(4);
      u_adc.pulses(4);
    join
    rst_n = 1'b1;
    fork
      cycles(4);
      u_adc.pulses(4);
    join

    case (test)
      "busy_band": test_busy_band();
      "idle": test_idle();
      "spectrum_only": test_spectrum_only();
      "throughput": test_throughput();
      "registers": test_registers();
      "resets": test_resets();
      "mbist": test_mbist();
      "mbist_stuck": test_mbist_stuck();
      "port_hold": test_port_hold();
      "labeler": test_labeler();
      "table_full": test_table_full();
      "cases": test_cases();
      default: fail($sformatf("unknown test %s", test));
    endcase

    if (gate_checks.size() == 0)
      $display("clock gate checks: not bound");
    else
      foreach (gate_checks[g])
        $display("clock gate check bound to the %s gate", gate_checks[g]);
    if ($value$plusargs("gate_checks=%d", expected_checks) && gate_checks.size() != expected_checks)
      fail($sformatf("%0d clock gate checks bound, expected %0d", gate_checks.size(), expected_checks));
    $display("memory enable checks bound to %0d macros", memory_checks.size());
    if ($value$plusargs("memory_checks=%d", expected_checks) && memory_checks.size() != expected_checks)
      fail($sformatf("%0d memory enable checks bound, expected %0d", memory_checks.size(), expected_checks));
    failures += u_port.errors + u_adc.errors + scoreboard.mismatches;
    $display("FIGURE cycles %0d", cycle);
    $display("summary %s: %0d frames and %0d records seen, %0d frames and %0d records checked, %0d mismatches, %0d failures, %0d cycles",
             test, frames_seen, records_seen, scoreboard.frames_checked, scoreboard.records_checked,
             scoreboard.mismatches, failures - scoreboard.mismatches, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
