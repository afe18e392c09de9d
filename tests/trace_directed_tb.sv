`timescale 1ns/1ps

// the trace check compiles the chips and this file alone, so the bench's SPI host comes in by include
`include "tb/som_spi_host.sv"

module trace_directed_tb;

  localparam real ADC_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int SPI_AFTER_RESET = 16;
  localparam int BRANCHES = 512;
  localparam int FRAMES = 20;
  localparam int STOP_PERIODS = 12;
  localparam int READ_WORDS = 8;
  localparam int REPORT_LIMIT = 3;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0007;
  localparam logic [15:0] REG_COEF = 16'h1000;
  localparam logic [31:0] CTRL_RUN = 32'h0000_000C;
  localparam logic [31:0] CHIP_ID = 32'h534F_4D04;

  real         period_ns = 8.695;
  logic        clk_core = 1'b0;
  logic        rst_n;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'h000;
  bit          adc_running = 1'b0;
  int          adc_stop = 0;
  longint      adc_samples = 0;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire  [3:0]  spi_io;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_frame;
  wire         out_clk;
  wire         out_irq;

  longint      cycle = 0;
  int          failures = 0;
  int          spectrum_frames = 0;
  logic [31:0] coefficients [2 * BRANCHES];

  som_chip dut (
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .out_hold  (1'b0),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (spi_io),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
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

  trace_compare u_trace_compare (
    .adc_data   (adc_data),
    .adc_clk    (adc_clk),
    .out_hold   (1'b0),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .clk_core   (clk_core),
    .host_io    (u_spi.drive_en ? u_spi.drive : 4'bz),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .out_clk    (out_clk),
    .out_irq    (out_irq),
    .spi_io     (spi_io),
    .spi_value  ({dut.u_pad_spi_io_3.c2p, dut.u_pad_spi_io_2.c2p, dut.u_pad_spi_io_1.c2p, dut.u_pad_spi_io_0.c2p}),
    .spi_enable ({dut.u_pad_spi_io_3.c2p_en, dut.u_pad_spi_io_2.c2p_en, dut.u_pad_spi_io_1.c2p_en,
                  dut.u_pad_spi_io_0.c2p_en})
  );

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // Samples at 50 MS/s, each word launched 2 ns after the edge before the one that takes it (I for the rising
  // edge, Q for the falling one). A stop of a few periods leaves one sample alone ahead of several empty slots.
  initial begin
    forever begin
      wait (adc_running);
      if (adc_stop > 0) begin
        #(adc_stop * ADC_PERIOD_NS);
        adc_stop = 0;
      end
      adc_clk = 1'b1;
      #2.0;
      adc_data = 12'($urandom_range(2047) - 1024);
      #(ADC_PERIOD_NS / 2.0 - 2.0);
      adc_clk = 1'b0;
      adc_samples++;
      #2.0;
      adc_data = 12'($urandom_range(2047) - 1024);
      #(ADC_PERIOD_NS / 2.0 - 2.0);
    end
  end

  // spectrum frames on the port
  always @(posedge out_clk)
    if (out_valid === 1'b1 && out_frame === 1'b1 && out_data === 8'h01)
      spectrum_frames++;

  // cases, seen in the reference chip
  // The reference is the fixed base, so its channelizer and FFT inputs name the slots that the cases need,
  // whatever the tree under test has changed inside.
  wire       sample_read = u_trace_compare.u_reference.u_core.u_channelizer.smp_valid;
  wire [8:0] sample_branch = u_trace_compare.u_reference.u_core.u_channelizer.sample_branch;
  wire       sample_live = u_trace_compare.u_reference.u_core.u_channelizer.sample_live;
  wire       coefficient_read = u_trace_compare.u_reference.u_core.u_channelizer.spi_read;
  wire       fft_valid = u_trace_compare.u_reference.u_core.u_channelizer.ch_valid;
  wire [8:0] fft_position = u_trace_compare.u_reference.u_core.u_channelizer.ch_branch;
  wire       fft_live = u_trace_compare.u_reference.u_core.u_channelizer.ch_live;

  clocking probe @(posedge clk_core);
    default input #1step;
    input sample_read, sample_branch, sample_live, coefficient_read, fft_valid, fft_position, fft_live;
  endclocking

  typedef enum int {LONE_SAMPLE, ACROSS_256, ACROSS_0, READ_AFTER_SAMPLE} case_kind;
  string names [4] = '{"one sample then an empty slot", "back-to-back samples at positions 255, 256",
                       "back-to-back samples at positions 511, 0, 1",
                       "SPI coefficient read in the phase after a sample read"};
  int    counts [4] = '{0, 0, 0, 0};

  function automatic void seen(input case_kind kind, input string detail);
    counts[kind]++;
    if (counts[kind] <= REPORT_LIMIT)
      $display("trace directed: case %s, %s, cycle %0d, %0.3f ns", names[kind], detail, cycle, $realtime);
  endfunction

  // the last five cycles, newest first
  logic       read_history [5] = '{default: 1'b0};
  logic [8:0] branch_history [5] = '{default: 9'd0};
  logic       live_history [5] = '{default: 1'b0};
  logic       fft_history [5] = '{default: 1'b0};
  logic [8:0] position_history [5] = '{default: 9'd0};

  always @(probe) begin
    for (int i = 4; i > 0; i--) begin
      read_history[i] = read_history[i - 1];
      branch_history[i] = branch_history[i - 1];
      live_history[i] = live_history[i - 1];
      fft_history[i] = fft_history[i - 1];
      position_history[i] = position_history[i - 1];
    end
    read_history[0] = probe.sample_read === 1'b1;
    branch_history[0] = probe.sample_branch;
    live_history[0] = probe.sample_live === 1'b1;
    fft_history[0] = probe.fft_valid === 1'b1 && probe.fft_live === 1'b1;
    position_history[0] = probe.fft_position;

    // samples come only in the first cycle of a slot, so the next slot's sample is two cycles later
    if (read_history[2] && live_history[2] && !read_history[0])
      seen(LONE_SAMPLE, $sformatf("branch %0d", branch_history[2]));
    if (fft_history[2] && fft_history[0] && position_history[2] == 9'd255 && position_history[0] == 9'd256)
      seen(ACROSS_256, "FFT input");
    if (fft_history[4] && fft_history[2] && fft_history[0] && position_history[4] == 9'd511
        && position_history[2] == 9'd0 && position_history[0] == 9'd1)
      seen(ACROSS_0, "FFT input");
    if (read_history[1] && live_history[1] && probe.coefficient_read === 1'b1)
      seen(READ_AFTER_SAMPLE, $sformatf("after the read of branch %0d", branch_history[1]));
  end

  task automatic check_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    u_spi.read(address, value);
    if (value !== expected) begin
      failures++;
      $display("trace directed: %s reads %h, expected %h", name, value, expected);
    end
  endtask

  // sequence
  initial begin
    logic [31:0] words[$];
    logic [31:0] read_back[$];
    int          branch;

    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    repeat (SPI_AFTER_RESET) @(posedge clk_core);
    check_register("ID", REG_ID, CHIP_ID);

    // Every tap of every branch gets its own value within a quarter of full scale, so that neighbouring
    // branches differ and the sums stay clear of saturation.
    for (int word = 0; word < 2 * BRANCHES; word++) begin
      coefficients[word] = {16'($urandom_range(8191) - 4096), 16'($urandom_range(8191) - 4096)};
      words.push_back(coefficients[word]);
    end
    u_spi.write_words(REG_COEF, words);
    u_spi.write(REG_IRQ_MASK, 32'h0000_0080);
    u_spi.write(REG_CTRL, CTRL_RUN);
    check_register("CTRL", REG_CTRL, CTRL_RUN);
    adc_running = 1'b1;

    // coefficient reads while the filter reads, and short stops of the ADC clock
    while (adc_samples < FRAMES * BRANCHES) begin
      branch = $urandom_range(BRANCHES - READ_WORDS / 2);
      u_spi.read_words(REG_COEF + 16'(2 * branch), READ_WORDS, read_back);
      foreach (read_back[w])
        if (read_back[w] !== coefficients[2 * branch + w]) begin
          failures++;
          $display("trace directed: COEF word %0d reads %h, expected %h", 2 * branch + w, read_back[w],
                   coefficients[2 * branch + w]);
        end
      if (adc_samples > 6 * BRANCHES && $urandom_range(3) == 0)
        adc_stop = STOP_PERIODS;
    end
    adc_running = 1'b0;
    repeat (2000) @(posedge clk_core);

    foreach (counts[kind])
      if (counts[kind] == 0) begin
        failures++;
        $display("trace directed: case %s never happened", names[kind]);
      end else begin
        $display("trace directed: case %s, %0d times", names[kind], counts[kind]);
      end
    if (spectrum_frames == 0) begin
      failures++;
      $display("trace directed: no spectrum frame on the port");
    end
    if (failures > 0)
      $display("trace directed: FAIL, %0d failures", failures);
    else
      $display("trace directed: PASS, %0d samples, %0d spectrum frames", adc_samples, spectrum_frames);
    $finish;
  end

endmodule
