module som_core #(
  // the first synthesis at 128 gave 78,019 cells, so the smallest accepted table is the nearest to the planned size
  parameter int OPEN_LABELS = 64
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        adc_clk,
  input  logic [11:0] adc_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic [3:0]  spi_io_in,
  output logic [3:0]  spi_io_out,
  output logic        spi_io_oe,
  input  logic        out_hold,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_frame,
  output logic        out_clk,
  output logic        out_irq
);

  logic        clk_adc;
  logic        clk_spi;
  logic        clk_half;
  logic        phase;
  logic        arith_phase;

  logic        chip_rst_n;
  logic        core_rst_n;
  logic        adc_chip_rst_n;
  logic        adc_rst_n;
  logic        spi_rst_n;
  logic        core_reset_in_n;
  logic        adc_reset_in_n;
  logic        core_hold;
  logic        adc_hold;
  logic        cs_sync;
  logic        cs_seen_high;
  logic        spi_release;

  logic        hold_sync;

  logic        enable_channelizer;
  logic        enable_datapath;
  logic        enable_labeler;
  logic        enable_events;
  logic        enable_output;
  logic        enable_mbist;
  logic        clk_channelizer;
  logic        clk_fft;
  logic        clk_power;
  logic        clk_spectral;
  logic        clk_labeler;
  logic        clk_events;
  logic        clk_output;
  logic        clk_mbist;
  logic        gate_test;

  logic        capture_valid;
  logic [11:0] capture_i;
  logic [11:0] capture_q;
  logic        fifo_pop;
  logic        fifo_empty;
  logic [11:0] fifo_i;
  logic [11:0] fifo_q;

  logic        spi_req_toggle;
  logic        spi_req_write;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_ack_toggle;
  logic [31:0] spi_ack_rdata;
  logic        spi_oe;

  logic        smp_valid;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        dp_restart;
  logic [3:0]  welch_log2;
  logic [8:0]  fft_scale;
  logic [7:0]  thresh;
  logic [15:0] floor_up;
  logic [15:0] floor_down;
  logic        detect_en;
  logic        coef_req;
  logic        coef_write;
  logic [9:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack;
  logic [31:0] coef_rdata;

  logic        ch_valid;
  logic [15:0] ch_i;
  logic [15:0] ch_q;
  logic [8:0]  ch_branch;
  logic        ch_live;
  logic        bin_valid;
  logic [15:0] bin_i;
  logic [15:0] bin_q;
  logic [8:0]  bin_index;
  logic        bin_live;
  logic        bin_last;
  logic        pwr_valid;
  logic [30:0] pwr_value;
  logic [7:0]  pwr_code;
  logic [8:0]  pwr_index;
  logic        pwr_live;
  logic        pwr_last;
  logic        pwr_next;
  logic        det_valid;
  logic        det_bit;
  logic [8:0]  det_index;
  logic [15:0] det_row;
  logic        det_last;
  logic        fb_valid;
  logic [7:0]  fb_data;
  logic        fb_start;
  logic [15:0] row;
  logic        ev_valid;
  logic [63:0] ev_record;
  logic        pixel_dropped;
  logic [7:0]  labels_used;
  logic        labeler_idle;
  logic        labeler_work;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic        rec_pop;
  logic [8:0]  queue_level;
  logic        record_dropped;
  logic        frame_dropped;
  logic        output_idle;

  logic             bist_start;
  logic             bist_busy;
  logic             bist_finish;
  logic             bist_any_fail;
  logic             bist_done;
  logic [11:0]      bist_pass;
  logic [11:0][8:0] bist_fail_addr;
  logic             bist_en;
  logic [11:0]      bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic             bist_data;
  logic [31:0]      dout_hist0;
  logic [31:0]      dout_hist1;
  logic [31:0]      dout_hist2;
  logic [63:0]      dout_coef;
  logic [31:0]      dout_delay1;
  logic [63:0]      dout_delay2;
  logic [63:0]      dout_delay3;
  logic [31:0]      dout_welch;
  logic [15:0]      dout_maxhold;
  logic [31:0]      dout_floor;
  logic [15:0]      dout_prev_row;
  logic [63:0]      dout_records;

  // test clock muxes
  clock_mux u_adc_mux (
    .clk0    (adc_clk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_adc)
  );

  clock_mux u_spi_mux (
    .clk0    (spi_sclk),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_spi)
  );

  clock_mux u_half_mux (
    .clk0    (phase),
    .clk1    (clk_core),
    .select  (test_mode),
    .clk_out (clk_half)
  );

  assign out_clk = clk_half;

  // reset synchronizers
  reset_sync u_chip_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (chip_rst_n)
  );

  assign core_reset_in_n = rst_n && (test_mode || !core_hold);

  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (core_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_adc_chip_reset_sync (
    .clk       (clk_adc),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (adc_chip_rst_n)
  );

  assign adc_reset_in_n = rst_n && (test_mode || !adc_hold);

  reset_sync u_adc_reset_sync (
    .clk       (clk_adc),
    .rst_n_in  (adc_reset_in_n),
    .test_mode (test_mode),
    .rst_n_out (adc_rst_n)
  );

  // spi reset, held after a chip reset until spi_cs_n has been seen high
  sync_2ff u_cs_sync (
    .clk   (clk_core),
    .rst_n (chip_rst_n),
    .d     (spi_cs_n),
    .q     (cs_sync)
  );

  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      cs_seen_high <= 1'b0;
    end else if (cs_sync) begin
      cs_seen_high <= 1'b1;
    end
  end

  assign spi_release = !spi_cs_n && cs_seen_high;

  test_mux u_spi_reset_mux (
    .d0     (spi_release),
    .d1     (rst_n),
    .select (test_mode),
    .q      (spi_rst_n)
  );

  // slot phase and divided clock
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // The twiddle multipliers add or subtract by their own copy of the phase, which stays low while the datapath
  // clocks are stopped. It equals the phase from the second cycle of datapath activity, before any sample
  // reaches a multiplier. The operand selects take registers of their own that hold in empty slots.
  always_ff @(posedge clk_core or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      arith_phase <= 1'b0;
    end else begin
      arith_phase <= !phase && enable_datapath;
    end
  end

  sync_2ff u_hold_sync (
    .clk   (clk_core),
    .rst_n (chip_rst_n),
    .d     (out_hold),
    .q     (hold_sync)
  );

  // Bank gates inside the units are held open in scan shift and during memory BIST, so that shift clocks every
  // flop and the test reads and compares as in release 1.2.
  assign gate_test = scan_en || enable_mbist;

  // unit clock gates
  clock_gate u_gate_channelizer (
    .clk         (clk_core),
    .enable      (enable_channelizer),
    .test_enable (scan_en),
    .gclk        (clk_channelizer)
  );

  clock_gate u_gate_fft (
    .clk         (clk_core),
    .enable      (enable_datapath),
    .test_enable (scan_en),
    .gclk        (clk_fft)
  );

  clock_gate u_gate_power (
    .clk         (clk_core),
    .enable      (enable_datapath),
    .test_enable (scan_en),
    .gclk        (clk_power)
  );

  clock_gate u_gate_spectral (
    .clk         (clk_core),
    .enable      (enable_datapath),
    .test_enable (scan_en),
    .gclk        (clk_spectral)
  );

  clock_gate u_gate_labeler (
    .clk         (clk_core),
    .enable      (enable_labeler),
    .test_enable (scan_en),
    .gclk        (clk_labeler)
  );

  clock_gate u_gate_events (
    .clk         (clk_core),
    .enable      (enable_events),
    .test_enable (scan_en),
    .gclk        (clk_events)
  );

  clock_gate u_gate_output (
    .clk         (clk_core),
    .enable      (enable_output),
    .test_enable (scan_en),
    .gclk        (clk_output)
  );

  clock_gate u_gate_mbist (
    .clk         (clk_core),
    .enable      (enable_mbist),
    .test_enable (scan_en),
    .gclk        (clk_mbist)
  );

  // adc capture and sample fifo
  adc_capture u_capture (
    .clk          (clk_adc),
    .rst_n        (adc_rst_n),
    .adc_data     (adc_data),
    .sample_valid (capture_valid),
    .sample_i     (capture_i),
    .sample_q     (capture_q)
  );

  sample_fifo u_fifo (
    .wr_clk   (clk_adc),
    .wr_rst_n (adc_chip_rst_n),
    .scan_en  (scan_en),
    .write    (capture_valid),
    .wr_i     (capture_i),
    .wr_q     (capture_q),
    .rd_clk   (clk_core),
    .rd_rst_n (chip_rst_n),
    .pop      (fifo_pop),
    .empty    (fifo_empty),
    .rd_i     (fifo_i),
    .rd_q     (fifo_q)
  );

  // spi and register file
  spi_target u_spi (
    .clk        (clk_spi),
    .rst_n      (spi_rst_n),
    .chip_rst_n (chip_rst_n),
    .scan_en    (scan_en),
    .io_in      (spi_io_in),
    .io_out     (spi_io_out),
    .io_oe      (spi_oe),
    .req_toggle (spi_req_toggle),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .ack_toggle (spi_ack_toggle),
    .ack_rdata  (spi_ack_rdata)
  );

  // the pads never drive spi_io during scan
  assign spi_io_oe = spi_oe && !test_mode;

  control_regs u_regs (
    .clk                (clk_core),
    .rst_n              (chip_rst_n),
    .scan_en            (scan_en),
    .phase              (phase),
    .core_rst_n         (core_rst_n),
    .spi_req_toggle     (spi_req_toggle),
    .spi_req_write      (spi_req_write),
    .spi_req_addr       (spi_req_addr),
    .spi_req_wdata      (spi_req_wdata),
    .spi_ack_toggle     (spi_ack_toggle),
    .spi_ack_rdata      (spi_ack_rdata),
    .core_hold          (core_hold),
    .adc_hold           (adc_hold),
    .fifo_empty         (fifo_empty),
    .fifo_i             (fifo_i),
    .fifo_q             (fifo_q),
    .fifo_pop           (fifo_pop),
    .smp_valid          (smp_valid),
    .smp_i              (smp_i),
    .smp_q              (smp_q),
    .dp_restart         (dp_restart),
    .welch_log2         (welch_log2),
    .fft_scale          (fft_scale),
    .thresh             (thresh),
    .floor_up           (floor_up),
    .floor_down         (floor_down),
    .detect_en          (detect_en),
    .coef_req           (coef_req),
    .coef_write         (coef_write),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_ack           (coef_ack),
    .coef_rdata         (coef_rdata),
    .frame_dropped      (frame_dropped),
    .frame_header       (fb_valid && fb_start),
    .output_idle        (output_idle),
    .record_dropped     (record_dropped),
    .pixel_dropped      (pixel_dropped),
    .ev_valid           (ev_valid),
    .labeler_idle       (labeler_idle),
    .labeler_work       (labeler_work),
    .rec_valid          (rec_valid),
    .queue_level        (queue_level),
    .labels_used        (labels_used),
    .row                (row),
    .bist_start         (bist_start),
    .bist_busy          (bist_busy),
    .bist_finish        (bist_finish),
    .bist_any_fail      (bist_any_fail),
    .bist_done          (bist_done),
    .bist_pass          (bist_pass),
    .bist_fail_addr     (bist_fail_addr),
    .enable_channelizer (enable_channelizer),
    .enable_datapath    (enable_datapath),
    .enable_labeler     (enable_labeler),
    .enable_events      (enable_events),
    .enable_output      (enable_output),
    .enable_mbist       (enable_mbist),
    .irq                (out_irq)
  );

  // memory test
  mbist_ctrl u_mbist (
    .clk           (clk_mbist),
    .rst_n         (chip_rst_n),
    .start         (bist_start),
    .busy          (bist_busy),
    .finish        (bist_finish),
    .any_fail      (bist_any_fail),
    .done          (bist_done),
    .pass          (bist_pass),
    .fail_addr     (bist_fail_addr),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .dout_hist0    (dout_hist0),
    .dout_hist1    (dout_hist1),
    .dout_hist2    (dout_hist2),
    .dout_coef     (dout_coef),
    .dout_delay1   (dout_delay1),
    .dout_delay2   (dout_delay2),
    .dout_delay3   (dout_delay3),
    .dout_welch    (dout_welch),
    .dout_maxhold  (dout_maxhold),
    .dout_floor    (dout_floor),
    .dout_prev_row (dout_prev_row),
    .dout_records  (dout_records)
  );

  // datapath
  channelizer u_channelizer (
    .clk        (clk_channelizer),
    .rst_n      (core_rst_n),
    .phase      (phase),
    .restart    (dp_restart),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_addr  (coef_addr),
    .coef_wdata (coef_wdata),
    .coef_ack   (coef_ack),
    .coef_rdata (coef_rdata),
    .ch_valid   (ch_valid),
    .ch_i       (ch_i),
    .ch_q       (ch_q),
    .ch_branch  (ch_branch),
    .ch_live    (ch_live),
    .bist_en    (bist_en),
    .bist_men   (bist_men[3:0]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_dout0 (dout_hist0),
    .bist_dout1 (dout_hist1),
    .bist_dout2 (dout_hist2),
    .bist_dout3 (dout_coef),
    .gate_test  (gate_test)
  );

  fft512 u_fft (
    .clk        (clk_fft),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .gate_test  (gate_test),
    .phase      (arith_phase),
    .restart    (dp_restart),
    .scale      (fft_scale),
    .ch_valid   (ch_valid),
    .ch_i       (ch_i),
    .ch_q       (ch_q),
    .ch_branch  (ch_branch),
    .ch_live    (ch_live),
    .bin_valid  (bin_valid),
    .bin_i      (bin_i),
    .bin_q      (bin_q),
    .bin_index  (bin_index),
    .bin_live   (bin_live),
    .bin_last   (bin_last),
    .bist_en    (bist_en),
    .bist_men   (bist_men[6:4]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_dout0 (dout_delay1),
    .bist_dout1 (dout_delay2),
    .bist_dout2 (dout_delay3)
  );

  power_calc u_power (
    .clk       (clk_power),
    .rst_n     (core_rst_n),
    .bin_valid (bin_valid),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .bin_index (bin_index),
    .bin_live  (bin_live),
    .bin_last  (bin_last),
    .pwr_valid (pwr_valid),
    .pwr_value (pwr_value),
    .pwr_code  (pwr_code),
    .pwr_index (pwr_index),
    .pwr_live  (pwr_live),
    .pwr_last  (pwr_last),
    .pwr_next  (pwr_next),
    .gate_test (gate_test)
  );

  spectral_update u_spectral (
    .clk        (clk_spectral),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .phase      (phase),
    .restart    (dp_restart),
    .welch_log2 (welch_log2),
    .thresh     (thresh),
    .floor_up   (floor_up),
    .floor_down (floor_down),
    .detect_en  (detect_en),
    .pwr_valid  (pwr_valid),
    .pwr_value  (pwr_value),
    .pwr_code   (pwr_code),
    .pwr_index  (pwr_index),
    .pwr_live   (pwr_live),
    .pwr_last   (pwr_last),
    .pwr_next   (pwr_next),
    .det_valid  (det_valid),
    .det_bit    (det_bit),
    .det_index  (det_index),
    .det_row    (det_row),
    .det_last   (det_last),
    .fb_valid   (fb_valid),
    .fb_data    (fb_data),
    .fb_start   (fb_start),
    .row        (row),
    .bist_en    (bist_en),
    .bist_men   (bist_men[9:7]),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_dout0 (dout_welch),
    .bist_dout1 (dout_maxhold),
    .bist_dout2 (dout_floor),
    .gate_test  (gate_test)
  );

  labeler #(
    .OPEN_LABELS (OPEN_LABELS)
  ) u_labeler (
    .clk           (clk_labeler),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gate_test     (gate_test),
    .phase         (phase),
    .restart       (dp_restart),
    .detect_en     (detect_en),
    .det_valid     (det_valid),
    .det_bit       (det_bit),
    .det_index     (det_index),
    .det_row       (det_row),
    .det_last      (det_last),
    .ev_valid      (ev_valid),
    .ev_record     (ev_record),
    .pixel_dropped (pixel_dropped),
    .labels_used   (labels_used),
    .idle          (labeler_idle),
    .work_waiting  (labeler_work),
    .bist_en       (bist_en),
    .bist_men      (bist_men[10]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_dout0    (dout_prev_row)
  );

  event_queue u_events (
    .clk            (clk_events),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gate_test      (gate_test),
    .ev_valid       (ev_valid),
    .ev_record      (ev_record),
    .rec_pop        (rec_pop),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .level          (queue_level),
    .record_dropped (record_dropped),
    .bist_en        (bist_en),
    .bist_men       (bist_men[11]),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_dout0     (dout_records)
  );

  output_port u_output (
    .clk           (clk_output),
    .clk_half      (clk_half),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .gate_test     (gate_test),
    .phase         (phase),
    .hold_sync     (hold_sync),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .fb_start      (fb_start),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_pop       (rec_pop),
    .frame_dropped (frame_dropped),
    .idle          (output_idle),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_frame     (out_frame)
  );

endmodule
