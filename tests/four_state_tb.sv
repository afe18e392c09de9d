`timescale 1ns/1ps

// the check script compiles the design and this file alone, so the bench's SPI host comes in by include
`include "tb/som_spi_host.sv"

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real ADC_PERIOD_NS = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int SPI_AFTER_RESET = 16;
  localparam int COEF_WORDS = 1024;
  localparam int REPORT_LIMIT = 10;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0001;
  localparam logic [15:0] REG_THRESH = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0006;
  localparam logic [15:0] REG_IRQ_MASK = 16'h0007;
  localparam logic [15:0] REG_COEF = 16'h1000;
  localparam logic [31:0] CTRL_RUN = 32'h0000_000C;

  int          run_cycles = 20000;
  logic        clk_core = 1'b0;
  logic        rst_n;
  logic        adc_clk = 1'b0;
  logic [11:0] adc_data = 12'h000;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire  [3:0]  spi_io;
  wire  [7:0]  out_data;
  wire         out_valid;
  wire         out_frame;
  wire         out_clk;
  wire         out_irq;

  bit          checking = 1'b0;
  longint      cycle = 0;
  int          samples = 0;
  int          unknown_samples = 0;
  int          failures = 0;
  int          frames = 0;
  int          valid_bytes = 0;
  logic [31:0] chip_id;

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

  // clocks
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  always @(posedge clk_core) cycle <= cycle + 1;

  // bytes on the port
  always @(posedge out_clk) begin
    if (checking && out_valid === 1'b1) begin
      valid_bytes++;
      if (out_frame === 1'b1)
        frames++;
    end
  end

  // random samples, I ahead of the rising edge and Q ahead of the falling edge
  initial begin
    forever begin
      adc_data = 12'($urandom);
      #(ADC_PERIOD_NS / 4.0);
      adc_clk = 1'b1;
      #(ADC_PERIOD_NS / 4.0);
      adc_data = 12'($urandom);
      #(ADC_PERIOD_NS / 4.0);
      adc_clk = 1'b0;
      #(ADC_PERIOD_NS / 4.0);
    end
  end

  // output sampling
  // the outputs are sampled in the middle of each clock phase, because a zero-delay netlist can show an unknown
  // for one time step at an edge while a multiplexer select changes
  initial begin
    #(CORE_PERIOD_NS / 4.0);
    forever begin
      if (checking)
        sample();
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  function automatic bit has_x(input logic [3:0] value);
    for (int i = 0; i < 4; i++)
      if (value[i] === 1'bx)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void sample();
    bit unknown;
    samples++;
    unknown = $isunknown({out_valid, out_frame, out_clk, out_irq});
    unknown |= out_valid === 1'b1 && $isunknown(out_data);
    unknown |= has_x(spi_io);
    if (unknown) begin
      unknown_samples++;
      if (unknown_samples <= REPORT_LIMIT)
        $display("four-state: unknown at cycle %0d: out_valid %b out_frame %b out_clk %b out_irq %b out_data %h spi_io %b",
                 cycle, out_valid, out_frame, out_clk, out_irq, out_data, spi_io);
    end
  endfunction

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    u_spi.read(address, value);
    if (value !== expected) begin
      failures++;
      $display("four-state: %s reads %h, expected %h", name, value, expected);
    end
  endtask

  // sequence
  initial begin
    logic [31:0] status;
    logic [31:0] coefficients[$];
    longint      start_cycle;
    void'($value$plusargs("cycles=%d", run_cycles));

    // rst_n starts unknown and falls after a nanosecond, so that the asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);

    // the release comes on a falling edge, because at a rising edge it races the first stage of the reset
    // synchronizers, which the RTL then takes on that edge and the flop cells of a netlist on the next one
    @(negedge clk_core);
    rst_n = 1'b1;
    checking = 1'b1;

    // the spi target leaves reset only after the core has seen spi_cs_n high
    repeat (SPI_AFTER_RESET) @(posedge clk_core);

    // ID names the mask set, so the first read is printed and the read after the run must agree with it
    u_spi.read(REG_ID, chip_id);
    $display("FIGURE chip_id %0d", chip_id);
    if ($isunknown(chip_id)) begin
      failures++;
      $display("four-state: ID reads %h", chip_id);
    end
    u_spi.write(REG_THRESH, 32'h0000_0025);
    expect_register("THRESH", REG_THRESH, 32'h0000_0025);
    u_spi.write(REG_IRQ_MASK, 32'h0000_007F);
    expect_register("IRQ_MASK", REG_IRQ_MASK, 32'h0000_007F);
    u_spi.read(REG_STATUS, status);
    if ($isunknown(status)) begin
      failures++;
      $display("four-state: STATUS reads %h", status);
    end

    // coefficients and start
    // the datapath holds its restart until the coefficients are loaded, so they are written in one burst and
    // every memory but the coefficients still starts unknown
    for (int word = 0; word < COEF_WORDS; word++)
      coefficients.push_back($urandom);
    u_spi.write_words(REG_COEF, coefficients);
    u_spi.write(REG_CTRL, CTRL_RUN);
    start_cycle = cycle;

    wait (cycle >= start_cycle + run_cycles);
    expect_register("ID after the run", REG_ID, chip_id);
    checking = 1'b0;
    if (unknown_samples > 0) begin
      failures++;
      $display("four-state: %0d of %0d samples had an unknown control output", unknown_samples, samples);
    end
    if (failures > 0)
      $error("four-state: FAIL, %0d failures", failures);
    else
      $display("four-state: PASS, %0d samples over %0d cycles, %0d frames and records in %0d bytes, no unknown control output",
               samples, cycle - RESET_CYCLES, frames, valid_bytes);
    $finish;
  end

endmodule
