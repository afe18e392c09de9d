`timescale 1ns/1ps

module trace_compare (
  input  wire [11:0] adc_data,
  input  wire        adc_clk,
  input  wire        out_hold,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        clk_core,
  input  wire [3:0]  host_io,
  input  wire [7:0]  out_data,
  input  wire        out_valid,
  input  wire        out_frame,
  input  wire        out_clk,
  input  wire        out_irq,
  input  wire [3:0]  spi_io,
  input  wire [3:0]  spi_value,
  input  wire [3:0]  spi_enable
);

  localparam int REPORT_LIMIT = 20;

  string  run = "run";
  longint cycle = 0;
  longint samples = 0;
  longint mismatches = 0;
  longint pin_mismatches [string];

  wire [7:0] reference_out_data;
  wire       reference_out_valid;
  wire       reference_out_frame;
  wire       reference_out_clk;
  wire       reference_out_irq;
  wire [3:0] reference_spi_io;
  wire [3:0] reference_spi_value;
  wire [3:0] reference_spi_enable;

  // reference chip on its own copy of the SPI bus, driven by the same host
  assign reference_spi_io = host_io;

  reference_som_chip u_reference (
    .adc_data  (adc_data),
    .adc_clk   (adc_clk),
    .out_hold  (out_hold),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_io    (reference_spi_io),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .clk_core  (clk_core),
    .out_data  (reference_out_data),
    .out_valid (reference_out_valid),
    .out_frame (reference_out_frame),
    .out_clk   (reference_out_clk),
    .out_irq   (reference_out_irq)
  );

  // A bus with a second driver cannot show whether the chip drives a value that the host drives as well, so
  // the drive of each spi_io pin is taken at its pad, as the value and enable that the pad puts on the pin.
  assign reference_spi_value = {u_reference.u_pad_spi_io_3.c2p, u_reference.u_pad_spi_io_2.c2p,
                                u_reference.u_pad_spi_io_1.c2p, u_reference.u_pad_spi_io_0.c2p};
  assign reference_spi_enable = {u_reference.u_pad_spi_io_3.c2p_en, u_reference.u_pad_spi_io_2.c2p_en,
                                 u_reference.u_pad_spi_io_1.c2p_en, u_reference.u_pad_spi_io_0.c2p_en};

  // Pins are sampled as a capture flop would see them at each clk_core edge, before anything of that time
  // step, so changes of both chips at the edge, or at an SPI edge of the same instant, never race the sample.
  clocking pins @(clk_core);
    default input #1step;
    input out_data, out_valid, out_frame, out_clk, out_irq, spi_io, spi_value, spi_enable;
    input reference_out_data, reference_out_valid, reference_out_frame, reference_out_clk, reference_out_irq;
    input reference_spi_io, reference_spi_value, reference_spi_enable;
  endclocking

  initial
    void'($value$plusargs("trace_run=%s", run));

  function automatic string bits(input logic [7:0] value, input int width);
    string text;
    text = $sformatf("%b", value);
    return text.substr(8 - width, 7);
  endfunction

  function automatic void check(input string pin, input logic [7:0] tree, input logic [7:0] reference,
                                input int width, input bit rising);
    if (tree === reference)
      return;
    mismatches++;
    if (!pin_mismatches.exists(pin))
      pin_mismatches[pin] = 0;
    pin_mismatches[pin]++;
    if (mismatches <= REPORT_LIMIT)
      $display("trace: MISMATCH run %s, time %0.3f ns, cycle %0d (%s edge), %s: reference %s, tree %s",
               run, $realtime, cycle, rising ? "rising" : "falling", pin, bits(reference, width),
               bits(tree, width));
  endfunction

  function automatic logic [3:0] drive(input logic [3:0] value, input logic [3:0] enable);
    logic [3:0] result;
    for (int i = 0; i < 4; i++)
      result[i] = enable[i] === 1'b0 ? 1'bz : enable[i] === 1'b1 ? value[i] : 1'bx;
    return result;
  endfunction

  always @(pins) begin
    bit rising;
    rising = clk_core === 1'b1;
    if (rising)
      cycle++;
    samples++;
    check("out_data", pins.out_data, pins.reference_out_data, 8, rising);
    check("out_valid", 8'(pins.out_valid), 8'(pins.reference_out_valid), 1, rising);
    check("out_frame", 8'(pins.out_frame), 8'(pins.reference_out_frame), 1, rising);
    check("out_clk", 8'(pins.out_clk), 8'(pins.reference_out_clk), 1, rising);
    check("out_irq", 8'(pins.out_irq), 8'(pins.reference_out_irq), 1, rising);
    check("spi_io drive", 8'(drive(pins.spi_value, pins.spi_enable)),
          8'(drive(pins.reference_spi_value, pins.reference_spi_enable)), 4, rising);
    check("spi_io", 8'(pins.spi_io), 8'(pins.reference_spi_io), 4, rising);
  end

  final begin
    string pins_text;
    pins_text = "";
    foreach (pin_mismatches[pin])
      pins_text = {pins_text, pins_text == "" ? "" : ", ", $sformatf("%s %0d", pin, pin_mismatches[pin])};
    if (mismatches > 0)
      $display("trace: run %s, by pin: %s", run, pins_text);
    $display("trace: run %s, %0d samples in %0d cycles, %0d mismatches", run, samples, cycle, mismatches);
  end

endmodule
