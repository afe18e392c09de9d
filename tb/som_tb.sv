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
  longint     sclk_cycle = 0;
  logic       irq_seen = 1'b0;
  longint     irq_rise = -1;
  longint     irq_fall = -1;
  logic [31:0] chip_id;
  bit         chip_id_known = 1'b0;
  bit         keeping = 1'b0;
  som_port_item kept[$];
  realtime    core_rise = 0.0;
  real        core_period = 0.0;
  int         rise_parity = 0;
  bit         recording = 1'b0;
  int         pair_i[$];
  int         pair_q[$];
  realtime    pair_time[$];
  bit         edge_watch = 1'b0;
  longint     out_rises = 0;
  logic [9:0] port_last;
  longint     rises_last = 0;
  bit         port_known = 1'b0;
  longint     reset_edge = -1;
  bit         reset_launched = 1'b0;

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

  // the repairs run holds six cases of its own one after the other
  initial begin
    #1;
    if (test == "repairs")
      #(9_000_000.0);
    else
      #(3_000_000.0);
    $display("BENCH FAIL watchdog: test %s still running at %0t", test, $time);
    $finish;
  end

  always @(posedge out_clk)
    if (u_port.armed && $isunknown(out_irq))
      fail("out_irq unknown");

  // Edges are counted by cycle. An spi_sclk edge between core edges k and k + 1 records k, and an out_irq
  // change made at edge k is recorded as k half a cycle later.
  always @(posedge spi_sclk)
    sclk_cycle = cycle;

  always @(negedge clk_core) begin
    if (out_irq === 1'b1 && irq_seen !== 1'b1)
      irq_rise = cycle;
    if (out_irq === 1'b0 && irq_seen === 1'b1)
      irq_fall = cycle;
    irq_seen = out_irq;
  end

  // parity of the core edges at which out_clk rises
  always @(negedge clk_core)
    if (out_clk === 1'b1)
      rise_parity = int'(cycle % 2);

  // core edge times
  always @(posedge clk_core)
    core_rise = $realtime;

  function automatic realtime edge_time(longint core_edge);
    return core_rise + (core_edge - cycle) * core_period;
  endfunction

  // adc words at the pins, one pair for each rising edge
  always @(posedge adc_clk)
    if (recording) begin
      pair_i.push_back(int'($signed(adc_data)));
      pair_q.push_back(0);
      pair_time.push_back($realtime);
    end

  always @(negedge adc_clk)
    if (recording && pair_q.size() > 0)
      pair_q[pair_q.size() - 1] = int'($signed(adc_data));

  // Port outputs may change only at a rising edge of out_clk. They are sampled a quarter period after every
  // core edge, so exactly one core edge lies between two samples, and a change is allowed only if out_clk rose
  // there. From the first rising edge of out_clk at or after reset_edge, out_valid must be low.
  always @(posedge out_clk)
    out_rises++;

  always @(clk_core) begin
    #(period_ns / 4.0);
    if (!edge_watch || rst_n !== 1'b1) begin
      port_known = 1'b0;
    end else begin
      if (port_known && {out_valid, out_frame, out_data} !== port_last && out_rises == rises_last)
        fail($sformatf("out_valid, out_frame, out_data changed from %b %b %02h to %b %b %02h at the %0s core edge %0d, where out_clk does not rise",
                       port_last[9], port_last[8], port_last[7:0], out_valid, out_frame, out_data,
                       clk_core ? "rising" : "falling", cycle));
      if (reset_edge >= 0 && cycle >= reset_edge && clk_core === 1'b1 && out_clk === 1'b1)
        reset_launched = 1'b1;
      if (reset_launched && out_valid !== 1'b0)
        fail($sformatf("out_valid %b at core edge %0d, in the core reset from edge %0d", out_valid, cycle,
                       reset_edge));
      port_last = {out_valid, out_frame, out_data};
      rises_last = out_rises;
      port_known = 1'b1;
    end
  end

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
        if (keeping)
          kept.push_back(item);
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
    if (address == REG_STATUS)
      model.write_status(value);
    if (address == REG_IRQ_MASK)
      model.write_irq_mask(value);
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

  // ID names the mask set, so the bench takes it from the first read and holds every later read to it
  function automatic void check_id(logic [31:0] value, string when);
    if (!chip_id_known) begin
      chip_id = value;
      chip_id_known = 1'b1;
      $display("FIGURE chip_id %0d", value);
      if ($isunknown(value))
        fail($sformatf("ID %s reads %08h", when, value));
    end else if (value !== chip_id) begin
      fail($sformatf("ID %s reads %08h, %08h at bring-up", when, value, chip_id));
    end
  endfunction

  task automatic expect_id(string when);
    logic [31:0] value;
    read_reg(REG_ID, value);
    check_id(value, when);
  endtask

  // only while no frame header is in flight, since the model takes a frame one spectrum after the chip
  task automatic expect_frame_bits(string when);
    expect_reg(REG_STATUS, 32'h0000_0080, {24'd0, model.frame_started, 7'd0}, {"STATUS.frame_started ", when});
    expect_reg(REG_IRQ_MASK, 32'h0000_0080, {24'd0, model.irq_mask_frame, 7'd0}, {"IRQ_MASK bit 7 ", when});
  endtask

  // only while the other STATUS bits enabled in IRQ_MASK are clear
  task automatic expect_frame_irq(string when);
    cycles(10);
    if (out_irq !== model.frame_irq())
      fail($sformatf("out_irq %b %s, expected %b", out_irq, when, model.frame_irq()));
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
    model.chip_reset();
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
    for (int b = 0; b < BINS; b++)
      model.coef[b] = coefficient_word(b, scale);
    write_model_coefficients();
  endtask

  // every branch's word of the model, low word before high word
  task automatic write_model_coefficients();
    logic [31:0] words[$];
    for (int b = 0; b < BINS; b++) begin
      words.push_back(model.coef[b][31:0]);
      words.push_back(model.coef[b][63:32]);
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
    expect_id("at bring-up");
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
      expect_id("while idle");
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
    int frames_before;
    logic [31:0] drops_before;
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

    // cleared after the dropped max-hold frame of row 16, then set again by the dropped frames of rows 23 and 24
    wait (u_adc.taken >= 11000);
    write_reg(REG_STATUS, 32'h80);
    frames_before = frames_seen;
    read_reg(REG_FRAME_DROPS, drops_before);
    expect_frame_bits("cleared under out_hold");
    wait (u_adc.taken >= 15000);
    if (!model.frame_started)
      fail("the model took no frame header under out_hold");
    expect_frame_bits("after frames dropped under out_hold");
    read_reg(REG_FRAME_DROPS, value);
    if (frames_seen != frames_before || value[15:0] == drops_before[15:0])
      fail($sformatf("%0d frames sent and %0d dropped while frame_started was tested under out_hold",
                     frames_seen - frames_before, value[15:0] - drops_before[15:0]));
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
    expect_frame_bits("after the frames");
    write_reg(REG_STATUS, 32'h3);
    expect_reg(REG_STATUS, 32'h0000_0007, 32'h0, "STATUS after clearing");
    cycles(10);
    if (out_irq !== 1'b0)
      fail("out_irq high after the status was cleared");

    // frame_started is still set, and alone reaches out_irq through its own enable
    write_reg(REG_IRQ_MASK, 32'h7F);
    expect_frame_irq("with frame_started set and IRQ_MASK 0x7F");
    write_reg(REG_IRQ_MASK, 32'h80);
    expect_frame_irq("with frame_started set and IRQ_MASK 0x80");
    write_reg(REG_STATUS, 32'h80);
    expect_frame_bits("after clearing");
    expect_frame_irq("after frame_started was cleared");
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
    expect_id("at bring-up");
    expect_reg(REG_CTRL, 32'h0000_001F, 32'h4, "CTRL");
    expect_reg(REG_WELCH, 32'h0000_000F, 3, "WELCH");
    expect_reg(REG_FFT_SCALE, 32'h0000_01FF, 'h1FF, "FFT_SCALE");
    expect_reg(REG_THRESH, 32'h0000_00FF, 16, "THRESH");
    expect_reg(REG_FLOOR_STEP, 32'hFFFF_FFFF, 32'h0010_0010, "FLOOR_STEP");
    expect_reg(REG_STATUS, 32'h0000_00FF, 0, "STATUS");
    expect_reg(REG_IRQ_MASK, 32'h0000_00FF, 0, "IRQ_MASK");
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
    expect_reg(REG_IRQ_MASK, 32'hFFFF_FFFF, 32'hFF, "IRQ_MASK width");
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
    expect_id("after a write");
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
    if (!model.frame_started)
      fail("the model took no frame header in the registers run");
    expect_frame_bits("after frames were sent");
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

  // the FFT output item of a record's channel field (channels count in frequency order, bin c XOR 256)
  function automatic int channel_item(logic [8:0] channel);
    return bitrev9(channel ^ 256);
  endfunction

  function automatic bit timing_lit(int item);
    return (item >= TIMING_ITEM - TIMING_LIT && item < TIMING_ITEM + TIMING_LIT)
        || (item >= TIMING_ITEM + TIMING_SPAN - TIMING_LIT && item < TIMING_ITEM + TIMING_SPAN + TIMING_LIT);
  endfunction

  // A STATUS write is carried out at the fourth core edge after the spi_sclk edge of its last nibble. With only
  // IRQ_MASK bit 7 set, out_irq rises at the edge after the one that takes a frame header and falls at the edge
  // after a clear.
  task automatic time_frame_header(output longint header_edge);
    longint rise;
    longint clear_edge;
    rise = irq_rise;
    for (int i = 0; i < 8 * BINS && irq_rise == rise; i++)
      @(negedge clk_core);
    header_edge = -1;
    if (irq_rise == rise) begin
      fail("no frame header raised out_irq with IRQ_MASK 0x80");
      return;
    end
    header_edge = irq_rise - 1;
    write_reg(REG_STATUS, 32'h80);
    clear_edge = sclk_cycle + 4;
    cycles(2);
    if (irq_fall != clear_edge + 1)
      fail($sformatf("out_irq fell at edge %0d after a clear carried out at edge %0d", irq_fall, clear_edge));
  endtask

  // a STATUS clear carried out at the edge of a frame header
  task automatic clear_with_header(longint header_edge);
    bit started;
    write_at_edge(REG_STATUS, 32'h80, header_edge, started);
    if (!started)
      return;
    cycles(2);
    if (irq_rise != header_edge + 1)
      fail($sformatf("out_irq rose at edge %0d with a header and a clear at edge %0d", irq_rise, header_edge));
    expect_reg(REG_STATUS, 32'h0000_0080, 32'h80, "STATUS.frame_started after a header in the cycle of its clear");
  endtask

  task automatic check_write_timing();
    som_stimulus stimulus;
    int base;
    longint header;
    longint next_header;
    int rows[$];
    bit seen[int][int];
    int leading[2];
    int trailing[2];

    // four-frame tones that end with the spectrum of each timed row, on the items on both sides of each write
    write_reg(REG_THRESH, 255);
    write_reg(REG_STATUS, 32'h80);
    write_reg(REG_IRQ_MASK, 32'h80);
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

      // the headers of the first Welch period, between the two timed rows
      if (r == 0) begin
        time_frame_header(header);
        time_frame_header(next_header);
      end
    end

    // the spectrum frame header one Welch period later meets a clear
    clear_with_header(header + (1 << welch_log2) * 2 * BINS);
    wait (!u_adc.running);
    cycles(RESTART_CYCLES);
    port_quiet(1500);
    capturing = 1'b0;
    u_adc.period_ns = 20.0;
    write_reg(REG_THRESH, DETECT_OFFSET);
    write_reg(REG_STATUS, 32'h80);
    write_reg(REG_IRQ_MASK, 0);
    expect_frame_bits("after the timed clear");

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
      seen[word[63:48]][channel_item(word[31:23])] = 1'b1;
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
    write_reg(REG_IRQ_MASK, 32'h80);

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
    check_id(value, "in the first command after the chip reset");
    ctrl = 32'h0000_0004;
    model.chip_reset();
    expect_reg(REG_CTRL, 32'h0000_001F, 32'h4, "CTRL after chip reset");
    expect_frame_bits("after chip reset");
    cycles(3000);
    if (u_port.bytes != bytes_before)
      fail("port active after the chip reset without coefficients");

    // the coefficients survive, so coef_loaded alone starts the datapath
    configure(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1);
    watch_first_frame();
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    first_frame_then_segment("chip reset", 7, busy_stimulus(32'h5EED_0008));

    // core reset in traffic, which keeps frame_started and its enable
    write_reg(REG_IRQ_MASK, 32'h80);
    if (!model.frame_started)
      fail("the model took no frame header before the core reset");
    expect_frame_bits("before the core reset");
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
    expect_frame_bits("in the core reset");
    expect_frame_irq("in the core reset");
    watch_first_frame();
    set_ctrl(CTRL_CORE_RESET, 1'b0);
    read_reg(REG_ID, value);
    check_id(value, "in the first command after the core reset");
    expect_frame_bits("after the core reset");
    expect_frame_irq("after the core reset");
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
    check_id(value, "in the first command after the adc reset");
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

    // the frame interrupt, enabled alone, stays through the start and the run
    write_reg(REG_IRQ_MASK, 32'h80);
    cycles(10);
    if (out_irq !== 1'b1)
      fail("out_irq low before the memory test, with frames sent and IRQ_MASK 0x80");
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
    if (out_irq !== 1'b1 || irq_fall > irq_rise)
      fail("out_irq fell during the memory test");
    expect_reg(REG_STATUS, 32'h0000_0080, 32'h80, "STATUS.frame_started after the memory test");
    expect_reg(REG_IRQ_MASK, 32'h0000_00FF, 32'h80, "IRQ_MASK after the memory test");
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

  // writes carried out at a chosen core edge

  // the last nibble is sampled half a core cycle after the edge four before the one that carries the write out
  task automatic write_at_edge(logic [15:0] address, logic [31:0] value, longint core_edge, output bit started);
    real lead_ns;
    longint lead;
    lead_ns = u_spi.write_lead_ns();
    lead = longint'($ceil(lead_ns / period_ns)) + 1;
    started = 1'b0;
    @(negedge clk_core);
    if (cycle > core_edge - 4 - lead) begin
      fail($sformatf("write of register %04h for core edge %0d started late", address, core_edge));
      return;
    end
    started = 1'b1;
    while (cycle < core_edge - 4 - lead)
      @(negedge clk_core);
    #((core_edge - 4 - cycle) * period_ns - lead_ns);
    write_reg(address, value);
    if (sclk_cycle + 4 != core_edge)
      fail($sformatf("write of register %04h carried out at core edge %0d, aimed at %0d", address, sclk_cycle + 4,
                     core_edge));
  endtask

  // detection turned on in mid-row

  // Unit gain on the current sample of every branch, so spectrum f holds frame f alone. One spectrum has tones
  // on a run of consecutive FFT output items, and detection comes on while they are compared. In the first case
  // detection is off from the bring-up on. In the second it is on at the bring-up and turned off once the
  // restart's sweep has ended and before the first spectrum, while the labeler is idle.
  localparam int TURN_ON_FRAME = 9;
  localparam int TURN_ON_FIRST = 200;
  localparam int TURN_OFF_IDLE_FRAME = 8;
  localparam int TURN_OFF_IDLE_FIRST = 259;
  localparam int TURN_OFF_IDLE_PAIR = 1100;
  localparam int TURN_ON_ITEMS = 60;

  // the write is aimed at this many items into the run, and may land this many items to either side
  localparam int TURN_ON_AIM = 8;
  localparam int TURN_ON_SPREAD = 8;

  // chip reset and bring-up of the turn-on cases, with detection on or off at the restart
  task automatic turn_on_bring_up(bit detect);
    // in the repairs run the chip reset follows another case, so the model starts again from row 0 with it
    reset_chip();
    model.core_reset();
    model.records.delete();
    model.frames.delete();
    scoreboard.received.delete();
    expect_id("at bring-up");
    configure(3, 'h1FF, 16, 0, 0, detect);
    for (int b = 0; b < BINS; b++)
      model.coef[b] = 64'd2048;
    write_model_coefficients();
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    expect_reg(REG_CTRL, 32'h0000_001F, detect ? 32'hC : 32'h8, "CTRL at the restart");
    cycles(RESTART_CYCLES);
  endtask

  function automatic som_stimulus turn_on_stimulus(int unsigned seed);
    som_stimulus stimulus;
    stimulus = quiet_stimulus(seed);
    stimulus.loud_frames = 0;
    stimulus.noise_amplitude = 3;
    return stimulus;
  endfunction

  function automatic void add_lit_items(som_stimulus stimulus, int first, int first_frame, int last_frame);
    for (int m = first; m < first + TURN_ON_ITEMS; m++)
      stimulus.add_tone(bitrev9(m), 30, first_frame, last_frame, 1, 1, (m * 37) & 511);
  endfunction

  // The stream of a turn-on case, with its records captured, ending four spectra after last_frame. The model
  // turns detection on at item first + TURN_ON_AIM of spectrum frame, which turn_on_in_stream aims the write at.
  task automatic start_turn_on_stream(som_stimulus stimulus, int frame, int first, int last_frame);
    model.schedule_detect(frame, 1'b1, first + TURN_ON_AIM);
    captured.delete();
    capturing = 1'b1;
    begin_segment(stimulus);
    u_adc.start(stop_point(last_frame + 4));
  endtask

  task automatic turn_on_in_stream(int frame, int first);
    ctrl[CTRL_DETECT_EN] = 1'b1;
    write_after((frame + 1) * BINS + first + TURN_ON_AIM - 1 - TIMING_LEAD, 0, REG_CTRL, ctrl);
    wait (!u_adc.running);
  endtask

  // the model lights exactly the tones, so noise cannot account for a record
  function automatic void check_model_row(int row, int first);
    logic [63:0] word;
    int item;
    int model_count;
    model_count = 0;
    foreach (model.records[r])
      if (model.records[r].start_row == row || model.records[r].end_row == row) begin
        word = model.records[r].word(0);
        item = channel_item(word[31:23]);
        if (word[63:48] == word[47:32] && word[31:23] == word[22:14] && word[13:0] == 1
            && item >= first + TURN_ON_AIM && item < first + TURN_ON_ITEMS)
          model_count++;
        else
          fail($sformatf("model record %016h in the lit row is not a lit single pixel", word));
      end
    if (model_count != TURN_ON_ITEMS - TURN_ON_AIM)
      fail($sformatf("the model gives %0d pixels in the lit row, expected %0d", model_count,
                     TURN_ON_ITEMS - TURN_ON_AIM));
  endfunction

  // every lit item compared after the switch is a one-pixel event of the lit row
  task automatic judge_lit_row(int row, int first);
    logic [63:0] word;
    int item;
    int first_item;
    bit seen[int];
    foreach (captured[r]) begin
      word = captured[r];
      if (word[63:48] != row && word[47:32] != row)
        continue;
      item = channel_item(word[31:23]);
      if (word[63:48] != word[47:32] || word[31:23] != word[22:14] || word[13:0] != 1) begin
        fail($sformatf("record %016h in row %0d is not a one-pixel event of that row", word, row));
        continue;
      end
      if (item < first || item >= first + TURN_ON_ITEMS) begin
        fail($sformatf("record %016h in row %0d is at item %0d, outside the lit items", word, row, item));
        continue;
      end
      if (seen.exists(item))
        fail($sformatf("item %0d of row %0d recorded twice", item, row));
      seen[item] = 1'b1;
    end
    first_item = first + TURN_ON_ITEMS;
    while (first_item > first && seen.exists(first_item - 1))
      first_item--;
    $display("row %0d: %0d one-pixel records, the last %0d of lit items %0d to %0d detected", row, seen.num(),
             first + TURN_ON_ITEMS - first_item, first, first + TURN_ON_ITEMS - 1);
    if (seen.num() != first + TURN_ON_ITEMS - first_item)
      fail($sformatf("the lit items detected in row %0d are not those compared after one switch", row));
    if (seen.num() < TURN_ON_ITEMS - TURN_ON_AIM - TURN_ON_SPREAD || seen.num() > TURN_ON_ITEMS)
      fail($sformatf("%0d records of row %0d with detection turned on in it, expected %0d to %0d", seen.num(), row,
                     TURN_ON_ITEMS - TURN_ON_AIM - TURN_ON_SPREAD, TURN_ON_ITEMS));
    expect_counters(0, 0, 0);
  endtask

  task automatic test_detect_turn_on(int frame = TURN_ON_FRAME, int first = TURN_ON_FIRST,
                                     bit off_while_idle = 1'b0);
    som_stimulus stimulus;
    int row;

    turn_on_bring_up(off_while_idle);
    stimulus = turn_on_stimulus(32'h5EED_0018);
    add_lit_items(stimulus, first, frame, frame);

    // the records of the lit row are judged below, since the exact item of the switch is not known
    row = frame - 3;
    if (off_while_idle)
      model.schedule_detect(TURN_OFF_IDLE_PAIR / BINS, 1'b0, TURN_OFF_IDLE_PAIR % BINS);
    scoreboard.ignore_first_row = row;
    scoreboard.ignore_last_row = row;
    start_turn_on_stream(stimulus, frame, first, frame);
    if (off_while_idle) begin
      ctrl[CTRL_DETECT_EN] = 1'b0;
      write_after(TURN_OFF_IDLE_PAIR, 0, REG_CTRL, ctrl);
    end
    turn_on_in_stream(frame, first);
    check_model_row(row, first);
    end_segment();
    capturing = 1'b0;
    judge_lit_row(row, first);
  endtask

  // detection turned off while the datapath is stopped

  // Detection is on at the bring-up. A first stream of low noise, which gives neither a frame nor a record, stops
  // for 4,000 core cycles (2,000 slots). The idle restart is made at 512 empty slots and the datapath's active
  // window ends 1,056 slots after the last sample; detection is turned off at about 1,700 slots into the stop.
  // The stream after the stop makes no restart of its own. One of its spectra has tones on a run of items, and
  // detection comes on while they are compared.
  localparam int STOP_OFF_FRAMES = 5;
  localparam int STOP_OFF_FRAME = 4;
  localparam int STOP_OFF_FIRST = 252;
  localparam int STOP_OFF_WRITE = 3400;
  localparam int STOP_OFF_LENGTH = 4000;
  localparam int STOP_OFF_WINDOW = 2 * 1056;

  task automatic test_detect_off_in_stop();
    som_stimulus stimulus;
    longint stop_cycle;
    longint carried;
    logic [63:0] word;
    int row;
    int item;

    turn_on_bring_up(1'b1);
    begin_segment(turn_on_stimulus(32'h5EED_0019));
    u_adc.run(stop_point(STOP_OFF_FRAMES));
    stop_cycle = cycle;
    cycles(STOP_OFF_WRITE);
    ctrl[CTRL_DETECT_EN] = 1'b0;
    write_reg(REG_CTRL, ctrl);
    carried = sclk_cycle + 4 - stop_cycle;
    if (carried <= STOP_OFF_WINDOW || carried >= STOP_OFF_LENGTH)
      fail($sformatf("detection turned off %0d core cycles into the stop, expected %0d to %0d", carried,
                     STOP_OFF_WINDOW, STOP_OFF_LENGTH));
    cycles(int'(STOP_OFF_LENGTH - (cycle - stop_cycle)));

    // the chip has made its idle restart during the stop, and the model makes it here
    model.restart();
    model.records.delete();
    model.frames.delete();
    model.detect_en = 1'b0;
    scoreboard.received.delete();

    stimulus = turn_on_stimulus(32'h5EED_001A);
    add_lit_items(stimulus, STOP_OFF_FIRST, STOP_OFF_FRAME, STOP_OFF_FRAME);
    start_turn_on_stream(stimulus, STOP_OFF_FRAME, STOP_OFF_FIRST, STOP_OFF_FRAME);
    turn_on_in_stream(STOP_OFF_FRAME, STOP_OFF_FIRST);

    // the lit row is the row of the model's records, since the rows go on counting through the restart
    row = -1;
    foreach (model.records[r]) begin
      word = model.records[r].word(0);
      item = channel_item(word[31:23]);
      if (item >= STOP_OFF_FIRST && item < STOP_OFF_FIRST + TURN_ON_ITEMS)
        row = model.records[r].start_row;
    end
    if (row < 0) begin
      fail("the model gives no record of the lit items");
      row = 0;
    end
    scoreboard.ignore_first_row = row;
    scoreboard.ignore_last_row = row;
    check_model_row(row, STOP_OFF_FIRST);
    end_segment();
    capturing = 1'b0;
    judge_lit_row(row, STOP_OFF_FIRST);
  endtask

  // detection turned on in the first of several lit rows

  // Detection is off at the bring-up, so that its restart is made with detection off. Spectra 5 to 9 have tones
  // on the same run of items, and detection comes on while those of spectrum 5 are compared. Each lit item is
  // one event of its bin down to the last lit row, with a pixel in every row from its first: the row of the switch
  // if the item was compared after the switch, the row after it if not. Records of other bins in those rows are
  // compared with the model's.
  localparam int ROWS_FRAME = 5;
  localparam int ROWS_LAST_FRAME = 9;
  localparam int ROWS_FIRST = 267;

  // item of a record that is one event of one lit bin from row first_row or the row after it down to last_row
  // with a pixel in each row, or -1
  function automatic int lit_column(logic [63:0] word, int first_row, int last_row, int first);
    int item;
    item = channel_item(word[31:23]);
    if (word[31:23] != word[22:14] || word[47:32] != last_row
        || (word[63:48] != first_row && word[63:48] != first_row + 1)
        || word[13:0] != last_row - word[63:48] + 1 || item < first || item >= first + TURN_ON_ITEMS)
      return -1;
    return item;
  endfunction

  function automatic bit lit_bin(logic [8:0] field, int first);
    int item;
    item = channel_item(field);
    return item >= first && item < first + TURN_ON_ITEMS;
  endfunction

  task automatic test_detect_turn_on_rows();
    som_stimulus stimulus;
    logic [63:0] word;
    int first_row;
    int last_row;
    int item;
    int model_lit;
    int model_after;
    int after;
    int start_of[int];
    int others[logic [63:0]];

    turn_on_bring_up(1'b0);
    stimulus = turn_on_stimulus(32'h5EED_001B);
    add_lit_items(stimulus, ROWS_FIRST, ROWS_FRAME, ROWS_LAST_FRAME);
    first_row = ROWS_FRAME - 3;
    last_row = ROWS_LAST_FRAME - 3;
    scoreboard.ignore_first_row = first_row;
    scoreboard.ignore_last_row = last_row;
    start_turn_on_stream(stimulus, ROWS_FRAME, ROWS_FIRST, ROWS_LAST_FRAME);
    turn_on_in_stream(ROWS_FRAME, ROWS_FIRST);

    // the model switches at a known item; its records of other bins in the lit rows are compared as they are
    model_lit = 0;
    model_after = 0;
    foreach (model.records[r])
      if (model.records[r].end_row >= first_row && model.records[r].start_row <= last_row) begin
        word = model.records[r].word(0);
        if (!lit_bin(word[31:23], ROWS_FIRST) && !lit_bin(word[22:14], ROWS_FIRST)) begin
          others[word] = others.exists(word) ? others[word] + 1 : 1;
          continue;
        end
        item = lit_column(word, first_row, last_row, ROWS_FIRST);
        if (item < 0 || (item >= ROWS_FIRST + TURN_ON_AIM) != (word[63:48] == first_row))
          fail($sformatf("model record %016h in the lit rows is not the event of a lit bin from its first row",
                         word));
        model_lit++;
        if (word[63:48] == first_row)
          model_after++;
      end
    if (model_lit != TURN_ON_ITEMS || model_after != TURN_ON_ITEMS - TURN_ON_AIM)
      fail($sformatf("the model gives %0d events of lit bins, %0d of them from row %0d, expected %0d and %0d",
                     model_lit, model_after, first_row, TURN_ON_ITEMS, TURN_ON_ITEMS - TURN_ON_AIM));
    end_segment();
    capturing = 1'b0;

    foreach (captured[r]) begin
      word = captured[r];
      if (word[47:32] < first_row || word[63:48] > last_row)
        continue;
      if (!lit_bin(word[31:23], ROWS_FIRST) && !lit_bin(word[22:14], ROWS_FIRST)) begin
        if (others.exists(word) && others[word] > 0)
          others[word]--;
        else
          fail($sformatf("record %016h in rows %0d to %0d is of no lit bin and not among the model's", word,
                         first_row, last_row));
        continue;
      end
      item = lit_column(word, first_row, last_row, ROWS_FIRST);
      if (item < 0) begin
        fail($sformatf({"record %016h in rows %0d to %0d is not the event of a lit bin with a pixel in each row ",
                        "from row %0d or %0d to row %0d"}, word, first_row, last_row, first_row, first_row + 1,
                       last_row));
        continue;
      end
      if (start_of.exists(item))
        fail($sformatf("item %0d of rows %0d to %0d recorded twice", item, first_row, last_row));
      start_of[item] = word[63:48];
    end
    foreach (others[w])
      if (others[w] > 0)
        fail($sformatf("model record %016h in rows %0d to %0d of no lit bin not received", w, first_row, last_row));
    after = 0;
    foreach (start_of[m])
      if (start_of[m] == first_row)
        after++;
    $display("rows %0d to %0d: %0d events of lit items %0d to %0d, %0d of them from row %0d", first_row, last_row,
             start_of.num(), ROWS_FIRST, ROWS_FIRST + TURN_ON_ITEMS - 1, after, first_row);
    if (start_of.num() != TURN_ON_ITEMS)
      fail($sformatf("%0d events of the %0d lit items in rows %0d to %0d", start_of.num(), TURN_ON_ITEMS, first_row,
                     last_row));
    for (int m = ROWS_FIRST; m < ROWS_FIRST + TURN_ON_ITEMS; m++)
      if (start_of.exists(m) && (start_of[m] == first_row) != (m >= ROWS_FIRST + TURN_ON_ITEMS - after))
        fail($sformatf("the lit items whose events start in row %0d are not those compared after one switch",
                       first_row));
    if (after < TURN_ON_ITEMS - TURN_ON_AIM - TURN_ON_SPREAD || after > TURN_ON_ITEMS)
      fail($sformatf("%0d events start in row %0d with detection turned on in it, expected %0d to %0d", after,
                     first_row, TURN_ON_ITEMS - TURN_ON_AIM - TURN_ON_SPREAD, TURN_ON_ITEMS));
    expect_counters(0, 0, 0);
  endtask

  // restart at the idle threshold

  // Each gap ends with a first write at an offset in core cycles from the anchor of the last write before it.
  // The offsets run across the threshold of 512 empty slots (1,024 cycles) in steps of half a cycle, a quarter
  // cycle clear of the core edges.
  localparam int IDLE_STOPS = 9;
  localparam real IDLE_STOP_FIRST = 1022.25;
  localparam int IDLE_RESETS = 6;
  localparam real IDLE_RESET_FIRST = 1022.75;
  localparam real IDLE_STEP = 0.5;

  // stream starts tried after a restart, counted in pairs from the first one taken after the gap, and gaps
  // after a stale pair tried to name a failure
  localparam int IDLE_STARTS = 24;
  localparam int IDLE_GAPS = 8;

  // the chip's stream, as pair numbers of its samples 0 and 1
  int stream_first;
  int stream_next;
  int idle_restarts;
  int idle_continued;

  function automatic int stream_index(int pair);
    return (pair == stream_first) ? 0 : pair - stream_next + 1;
  endfunction

  function automatic bit clear_of_edges(realtime moment);
    longint nearest;
    nearest = cycle + longint'($floor((moment - core_rise) / core_period));
    for (longint e = nearest - 1; e <= nearest + 1; e++)
      if (edge_time(e) - moment < 0.5 && moment - edge_time(e) < 0.5)
        return 1'b0;
    return 1'b1;
  endfunction

  // The idle count starts in the slot in which the last pair written before a gap leaves the FIFO. Its write
  // pointer crosses in two core edges, and the pop is decided in a phase-1 cycle, which begins at a rising edge
  // of out_clk. The anchor is therefore the first such edge at or after the second core edge after the write.
  function automatic longint idle_anchor(realtime written);
    longint anchor;
    anchor = cycle + longint'($floor((written - core_rise) / core_period)) - 1;
    while (edge_time(anchor) <= written)
      anchor++;
    anchor++;
    if (anchor % 2 != rise_parity)
      anchor++;
    return anchor;
  endfunction

  // the first spectrum frame from stream frame from_frame on, for a stream of recorded pairs that starts with
  // pair first and goes on from pair next
  function automatic som_frame stream_frame(int first, int next, int from_frame);
    som_model candidate;
    int pair;
    int taken;
    candidate = new();
    candidate.welch_log2 = welch_log2;
    candidate.fft_scale = model.fft_scale;
    candidate.coef = model.coef;
    candidate.detect_en = 1'b0;
    pair = first;
    taken = 0;
    while (pair < pair_i.size()) begin
      candidate.push_sample(pair_i[pair], pair_q[pair]);
      pair = (pair == first) ? next : pair + 1;
      while (taken < candidate.frames.size()) begin
        if (candidate.frames[taken].kind == KIND_SPECTRUM && candidate.frames[taken].row >= from_frame - 3)
          return candidate.frames[taken];
        taken++;
      end
    end
    return null;
  endfunction

  function automatic int frame_pairs(int from_frame);
    int frame;
    frame = (1 << welch_log2) + 2;
    while (frame < from_frame)
      frame += 1 << welch_log2;
    return (frame + 2) * BINS;
  endfunction

  task automatic wait_pairs(int count);
    while (pair_i.size() < count && u_adc.running)
      @(posedge adc_clk);
    #(1.0);
  endtask

  function automatic bit same_frame(som_port_item item, som_frame frame);
    if (frame == null)
      return 1'b0;
    for (int m = 0; m < BINS; m++)
      if (item.bytes[3 + m] !== frame.data[m])
        return 1'b0;
    return 1'b1;
  endfunction

  // The first spectrum frame whose header leaves after the gap must be that of an allowed stream: after a clock
  // stop the stream that goes on through the held pair, or after a restart a stream that starts with a pair
  // taken after the gap and goes on without one. stale is the pair that the first write after the gap puts into
  // the FIFO, and after the first pair taken after the gap.
  task automatic judge_gap(string gap, bit stop, int stale, int after, longint gap_cycle, real offset);
    som_port_item item;
    som_frame frame;
    int order[$];
    int from_frame;
    string named;

    item = null;
    while (item == null) begin
      foreach (kept[k])
        if (item == null && kept[k].bytes[0] == KIND_SPECTRUM && kept[k].cycle > gap_cycle)
          item = kept[k];
      if (item == null) begin
        if (pair_i.size() > after + 14 * BINS) begin
          fail($sformatf("%s at %0.2f cycles: no spectrum frame after it", gap, offset));
          return;
        end
        @(posedge adc_clk);
      end
    end

    if (stop) begin
      from_frame = stream_index(stale) / BINS;
      wait_pairs(stream_first + frame_pairs(from_frame) + BINS);
      if (same_frame(item, stream_frame(stream_first, stream_next, from_frame))) begin
        idle_continued++;
        $display("idle: %s at %0.2f cycles, no restart, the held pair goes on as sample %0d", gap, offset,
                 stream_index(stale));
        return;
      end
    end

    order = '{3, 4, 2, 5, 1};
    for (int j = 6; j <= IDLE_STARTS; j++)
      order.push_back(j);
    foreach (order[j]) begin
      wait_pairs(after + order[j] + frame_pairs(0));
      if (same_frame(item, stream_frame(after + order[j] - 1, after + order[j], 0))) begin
        idle_restarts++;
        stream_first = after + order[j] - 1;
        stream_next = stream_first + 1;
        $display("idle: %s at %0.2f cycles, restart from the pair taken at rising edge %0d after the gap", gap,
                 offset, order[j]);
        return;
      end
    end

    named = "no allowed stream";
    for (int g = stop ? 1 : 2; g <= IDLE_GAPS; g++) begin
      wait_pairs(stale + g + frame_pairs(0));
      if (same_frame(item, stream_frame(stale, stale + g, 0))) begin
        named = $sformatf("a restart from the pair of the first write after the gap, then the pair %0d later", g);
        stream_first = stale;
        stream_next = stale + g;
        break;
      end
    end
    fail($sformatf("%s at %0.2f cycles: the first spectrum frame after it is that of %s", gap, offset, named));
    if (named == "no allowed stream")
      idle_realign();
  endtask

  // a stop far past the threshold, after which the stream starts at the third rising edge
  task automatic idle_realign();
    u_adc.halt();
    #(2.5 * 2 * BINS * core_period);
    stream_first = pair_i.size() + 2;
    stream_next = stream_first + 1;
    u_adc.start(1 << 30);
  endtask

  // adc_clk stops low just after a falling edge, mid-frame, and resumes with its first rising edge at the offset
  task automatic idle_stop(real offset);
    int held;
    int position;
    longint anchor;
    realtime resume;
    longint resume_cycle;
    forever begin
      @(posedge adc_clk);
      #(1.0);
      held = pair_i.size() - 1;
      position = stream_index(held) % BINS;
      if (position >= 100 && position <= 400 && clear_of_edges(pair_time[held]))
        break;
    end
    u_adc.halt();
    anchor = idle_anchor(pair_time[held]);
    resume = edge_time(anchor) + offset * core_period;
    #(resume - u_adc.period_ns / 4.0 - $realtime);
    resume_cycle = cycle;
    kept.delete();
    u_adc.start(1 << 30);
    $display("idle: stop after the pair written at %0.3f ns, first resumed edge %0.2f core cycles later",
             pair_time[held], (resume - pair_time[held]) / core_period);
    judge_gap("stop", 1'b1, held, held + 1, resume_cycle, offset);
  endtask

  // CTRL.adc_reset set and cleared with the adc clock running. The request register follows CTRL one core edge
  // later and resets the capture registers at once, so the last pair before the gap is written by the last rising
  // edge before that edge. The release is placed so that the first rising edge after it also follows the edge
  // after it, and the fourth rising edge after the release writes the first pair, which is checked.
  task automatic idle_adc_reset(real offset);
    longint base;
    longint set_edge;
    longint release_edge;
    longint anchor;
    realtime rise;
    realtime written;
    realtime first_write;
    realtime best_write;
    realtime target;
    real adc_period;
    real error;
    real best_error;
    int after;
    bit started;

    adc_period = u_adc.period_ns;
    rise = u_adc.last_rise;
    base = cycle + 120;
    best_error = 1.0e9;
    for (longint trial = base; trial < base + 200; trial++) begin
      written = rise + adc_period * $floor((edge_time(trial + 1) - rise) / adc_period);
      if (edge_time(trial + 1) - written < 3.0 || edge_time(trial + 1) - written > adc_period - 3.0)
        continue;
      anchor = idle_anchor(written);
      target = edge_time(anchor) + offset * core_period;
      first_write = rise + adc_period * $floor((target - rise) / adc_period + 0.5);
      if (!clear_of_edges(first_write))
        continue;
      error = (first_write - edge_time(anchor)) / core_period - offset;
      if (error < 0.0)
        error = -error;
      for (longint other = anchor + 1000; other < anchor + 1040; other++) begin
        if (first_write - 3 * adc_period - edge_time(other) < core_period + 3.0
            || first_write - 3 * adc_period - edge_time(other) > adc_period - 3.0)
          continue;
        if (error < best_error) begin
          best_error = error;
          set_edge = trial;
          release_edge = other;
          best_write = first_write;
        end
      end
    end
    if (best_error > 0.25) begin
      fail($sformatf("adc reset at %0.2f cycles: no placement within a quarter cycle", offset));
      return;
    end

    write_at_edge(REG_CTRL, ctrl | (1 << CTRL_ADC_RESET), set_edge, started);
    write_at_edge(REG_CTRL, ctrl, release_edge, started);
    kept.delete();
    while (pair_time.size() == 0 || pair_time[pair_time.size() - 1] < best_write - 3 * adc_period)
      @(posedge adc_clk);
    #(1.0);
    after = pair_time.size() - 1;
    while (pair_time[after - 1] > edge_time(release_edge))
      after--;
    wait_pairs(after + 4);
    if (pair_time[after + 3] != best_write) begin
      fail($sformatf("adc reset at %0.2f cycles: the fourth rising edge after the release is at %0.3f ns, not %0.3f",
                     offset, pair_time[after + 3], best_write));
      return;
    end
    $display("idle: adc reset from core edge %0d to %0d, first write %0.2f core cycles after the anchor",
             set_edge, release_edge, offset);
    judge_gap("adc reset", 1'b0, after + 2, after, release_edge, offset);
  endtask

  task automatic test_idle_threshold();
    som_stimulus stimulus;
    som_stimulus draw;
    logic [63:0] word;
    longint first_cycle;
    realtime first_rise;

    reset_chip();
    expect_id("at bring-up");
    configure(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1);

    // taps from -4000 to 4000, so that sample 0 weighs in the first valid spectrum
    draw = new(32'h5EED_0019);
    for (int b = 0; b < BINS; b++) begin
      for (int t = 0; t < 4; t++)
        word[16*t +: 16] = 16'(int'(draw.next() % 8001) - 4000);
      model.coef[b] = word;
    end
    write_model_coefficients();
    set_ctrl(CTRL_COEF_LOADED, 1'b1);
    cycles(RESTART_CYCLES);

    @(negedge clk_core);
    first_cycle = cycle;
    first_rise = core_rise;
    cycles(100);
    @(negedge clk_core);
    core_period = (core_rise - first_rise) / (cycle - first_cycle);

    stimulus = new(32'h5EED_001A);
    stimulus.noise_amplitude = 1000;
    u_adc.predict_stops = 1'b0;
    u_adc.segment(stimulus, model, 1'b0);
    pair_i.delete();
    pair_q.delete();
    pair_time.delete();
    recording = 1'b1;
    keeping = 1'b1;
    stream_first = 2;
    stream_next = 3;
    idle_restarts = 0;
    idle_continued = 0;
    u_adc.start(1 << 30);

    for (int k = 0; k < IDLE_STOPS; k++)
      idle_stop(IDLE_STOP_FIRST + IDLE_STEP * k);
    if (idle_restarts == 0 || idle_continued == 0)
      fail($sformatf("the stops gave %0d restarts and %0d without, so they missed the threshold", idle_restarts,
                     idle_continued));
    for (int k = 0; k < IDLE_RESETS; k++)
      idle_adc_reset(IDLE_RESET_FIRST + IDLE_STEP * k);

    u_adc.halt();
    recording = 1'b0;
    keeping = 1'b0;
    kept.delete();
    u_adc.predict_stops = 1'b1;
    $display("idle: %0d restarts and %0d streams gone on through the held pair", idle_restarts, idle_continued);
    expect_counters(0, 0, 0);
  endtask

  // output port at a core reset

  localparam int RESET_POINTS = 4;
  localparam int BIST_POINTS = 2;

  task automatic wait_frame_header(output longint header_edge);
    do
      @(negedge clk_core);
    while (!(out_valid === 1'b1 && out_frame === 1'b1 && out_data === KIND_SPECTRUM));
    header_edge = cycle;
  endtask

  task automatic test_output_reset_edge();
    longint header_edge;
    longint target;
    longint bytes_before;
    logic [31:0] value;
    bit bist;
    bit rising;
    logic valid_before;
    logic clock_after;
    int landed[2][2];
    int polls;
    bit started;

    bring_up(3, 'h1FF, DETECT_OFFSET, 'h100, 'h80, 1'b1, 1'b1);
    allow_truncated = 1'b1;

    // with the adc clock at the slot rate a frame carries a byte in every slot
    u_adc.period_ns = 2.0 * period_ns;
    u_adc.segment(busy_stimulus(32'h5EED_001B), model, 1'b0);
    u_adc.start(1 << 30);
    edge_watch = 1'b1;
    landed = '{'{0, 0}, '{0, 0}};

    // core resets and BIST starts carried out inside a spectrum frame, at edges where out_clk falls and rises
    for (int point = 0; point < RESET_POINTS + BIST_POINTS; point++) begin
      bist = point >= RESET_POINTS;
      rising = point % 2;
      wait_frame_header(header_edge);
      target = header_edge + 200 + 64 * point;
      if ((target % 2 == rise_parity) != rising)
        target++;
      reset_edge = target;
      reset_launched = 1'b0;
      fork
        write_at_edge(REG_CTRL, bist ? (ctrl | (1 << CTRL_BIST_START)) : (ctrl | (1 << CTRL_CORE_RESET)), target,
                      started);
        begin
          wait (cycle == target - 1);
          @(negedge clk_core);
          valid_before = out_valid;
          @(negedge clk_core);
          clock_after = out_clk;
        end
      join
      ctrl[CTRL_CORE_RESET] = 1'b1;
      if (bist)
        ctrl[CTRL_COEF_LOADED] = 1'b0;
      $display("%s carried out at core edge %0d, where out_clk %s, with out_valid %b before it",
               bist ? "BIST start" : "core reset", target, clock_after ? "rises" : "falls", valid_before);
      if (valid_before !== 1'b1)
        fail($sformatf("no byte on the port at the %s at core edge %0d", bist ? "BIST start" : "core reset", target));
      if (clock_after !== rising)
        fail($sformatf("core edge %0d was aimed at a %0s edge of out_clk", target, rising ? "rising" : "falling"));
      landed[bist][clock_after === 1'b1]++;
      cycles(4);
      if (!reset_launched)
        fail($sformatf("no rising edge of out_clk seen after the core reset at edge %0d", target));
      bytes_before = u_port.bytes;
      cycles(300);
      if (u_port.bytes != bytes_before)
        fail($sformatf("%0d bytes on the port during the core reset", u_port.bytes - bytes_before));

      if (bist) begin
        polls = 0;
        value = 0;
        while (!value[3] && polls < 40) begin
          cycles(500);
          read_reg(REG_STATUS, value);
          polls++;
        end
        if (!value[3])
          fail("memory test never finished");
        write_reg(REG_STATUS, 32'h18);
      end
      reset_edge = -1;
      reset_launched = 1'b0;
      set_ctrl(CTRL_CORE_RESET, 1'b0);
      if (bist && point < RESET_POINTS + BIST_POINTS - 1) begin
        load_coefficients(COEF_SCALE);
        set_ctrl(CTRL_COEF_LOADED, 1'b1);
      end
    end

    u_adc.halt();
    edge_watch = 1'b0;
    allow_truncated = 1'b0;
    u_adc.period_ns = 20.0;
    foreach (landed[b, r])
      if (landed[b][r] == 0)
        fail($sformatf("no %s landed at an edge where out_clk %s", b ? "BIST start" : "core reset",
                       r ? "rises" : "falls"));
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
      "detect_turn_on": test_detect_turn_on();
      "detect_turn_off_idle": test_detect_turn_on(TURN_OFF_IDLE_FRAME, TURN_OFF_IDLE_FIRST, 1'b1);
      "detect_off_in_stop": test_detect_off_in_stop();
      "detect_turn_on_rows": test_detect_turn_on_rows();
      "idle_threshold": test_idle_threshold();
      "output_reset_edge": test_output_reset_edge();
      "repairs": begin
        test_detect_turn_on();
        test_detect_turn_on(TURN_OFF_IDLE_FRAME, TURN_OFF_IDLE_FIRST, 1'b1);
        test_detect_off_in_stop();
        test_detect_turn_on_rows();
        test_idle_threshold();
        test_output_reset_edge();
      end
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
