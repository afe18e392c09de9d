`timescale 1ns/1ps

bind som_tb trace_compare u_trace_compare (
  .adc_data   (adc_data),
  .adc_clk    (adc_clk),
  .out_hold   (out_hold),
  .spi_sclk   (spi_sclk),
  .spi_cs_n   (spi_cs_n),
  .rst_n      (rst_n),
  .test_mode  (test_mode),
  .scan_en    (scan_en),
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
