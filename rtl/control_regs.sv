module control_regs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             phase,
  input  logic             core_rst_n,
  input  logic             spi_req_toggle,
  input  logic             spi_req_write,
  input  logic [15:0]      spi_req_addr,
  input  logic [31:0]      spi_req_wdata,
  output logic             spi_ack_toggle,
  output logic [31:0]      spi_ack_rdata,
  output logic             core_hold,
  output logic             adc_hold,
  input  logic             fifo_empty,
  input  logic [11:0]      fifo_i,
  input  logic [11:0]      fifo_q,
  output logic             fifo_pop,
  output logic             smp_valid,
  output logic [11:0]      smp_i,
  output logic [11:0]      smp_q,
  output logic             dp_restart,
  output logic [3:0]       welch_log2,
  output logic [8:0]       fft_scale,
  output logic [7:0]       thresh,
  output logic [15:0]      floor_up,
  output logic [15:0]      floor_down,
  output logic             detect_en,
  output logic             coef_req,
  output logic             coef_write,
  output logic [9:0]       coef_addr,
  output logic [31:0]      coef_wdata,
  input  logic             coef_ack,
  input  logic [31:0]      coef_rdata,
  input  logic             frame_dropped,
  input  logic             frame_header,
  input  logic             output_idle,
  input  logic             record_dropped,
  input  logic             pixel_dropped,
  input  logic             ev_valid,
  input  logic             labeler_idle,
  input  logic             labeler_work,
  input  logic             rec_valid,
  input  logic [8:0]       queue_level,
  input  logic [7:0]       labels_used,
  input  logic [15:0]      row,
  output logic             bist_start,
  input  logic             bist_busy,
  input  logic             bist_finish,
  input  logic             bist_any_fail,
  input  logic             bist_done,
  input  logic [11:0]      bist_pass,
  input  logic [11:0][8:0] bist_fail_addr,
  output logic             enable_channelizer,
  output logic             enable_datapath,
  output logic             enable_labeler,
  output logic             enable_events,
  output logic             enable_output,
  output logic             enable_mbist,
  output logic             irq
);

  localparam logic [31:0] CHIP_ID = 32'h534F_4D04;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_WELCH = 16'h0002;
  localparam logic [15:0] ADDR_FFT_SCALE = 16'h0003;
  localparam logic [15:0] ADDR_THRESH = 16'h0004;
  localparam logic [15:0] ADDR_FLOOR_STEP = 16'h0005;
  localparam logic [15:0] ADDR_STATUS = 16'h0006;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0007;
  localparam logic [15:0] ADDR_FRAME_DROPS = 16'h0008;
  localparam logic [15:0] ADDR_RECORD_DROPS = 16'h0009;
  localparam logic [15:0] ADDR_PIXEL_DROPS = 16'h000A;
  localparam logic [15:0] ADDR_QUEUE_LEVEL = 16'h000B;
  localparam logic [15:0] ADDR_LABELS_USED = 16'h000C;
  localparam logic [15:0] ADDR_ROW = 16'h000D;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    COEF_WAIT
  } bridge_t;

  bridge_t     state;
  logic        req_sync;
  logic        req_seen;
  logic        take;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_clk;
  logic        is_coef;
  logic        is_result;
  logic [3:0]  result_index;
  logic [15:0] result_pass;
  logic [15:0][8:0] result_addr;
  logic        core_in_reset;
  logic        refuse;
  logic        respond;
  logic [31:0] respond_data;
  logic [31:0] read_data;
  logic        ack_clk;

  logic        ctrl_core_reset;
  logic        core_reset_set;
  logic        core_reset_late;
  logic        core_reset_due;
  logic        ctrl_adc_reset;
  logic        ctrl_detect_en;
  logic        ctrl_coef_loaded;
  logic [6:0]  irq_mask;
  logic        irq_mask_frame;
  logic [5:0]  status;
  logic [6:0]  status_word;
  logic        frame_started;
  logic [15:0] frame_drops;
  logic [15:0] record_drops;
  logic [15:0] pixel_drops;

  logic        write_ctrl;
  logic        write_welch;
  logic        write_fft_scale;
  logic        write_thresh;
  logic        write_floor_step;
  logic        write_status;
  logic        write_irq_mask;
  logic        ctrl_clk;
  logic        welch_clk;
  logic        fft_scale_clk;
  logic        thresh_clk;
  logic        floor_step_clk;
  logic        irq_mask_clk;
  logic [5:0]  status_set;
  logic [5:0]  status_clear;
  logic        status_clk;
  logic        frame_drops_clk;
  logic        record_drops_clk;
  logic        pixel_drops_clk;

  logic        hold;
  logic        adc_idle;
  logic        adc_reset_request;
  logic        datapath_active;
  logic        detect_window;
  logic        detect_en_last;
  logic        memory_test;

  // request from the spi domain
  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_req_toggle),
    .q     (req_sync)
  );

  assign take = (state == IDLE) && (req_sync != req_seen);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      req_seen <= 1'b0;
      coef_req <= 1'b0;
    end else begin
      coef_req <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            req_seen <= req_sync;
            state <= DECODE;
          end
        end
        DECODE: begin
          if (is_coef && !refuse) begin
            coef_req <= 1'b1;
            state <= COEF_WAIT;
          end else begin
            state <= IDLE;
          end
        end
        COEF_WAIT: begin
          if (coef_ack) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the held spi word is stable from the toggle until the acknowledge
  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_write <= spi_req_write;
      access_addr <= spi_req_addr;
      access_wdata <= spi_req_wdata;
    end
  end

  // address decode
  assign is_coef = (access_addr[15:10] == 6'b000100);
  assign is_result = (access_addr[15:4] == 12'h001) && (access_addr[3:0] < 4'd12);
  assign result_index = access_addr[3:0];
  assign result_pass = {4'd0, bist_pass};
  assign result_addr = {36'd0, bist_fail_addr};
  assign core_in_reset = !core_rst_n || core_hold;
  assign refuse = is_coef && core_in_reset;

  assign coef_write = access_write;
  assign coef_addr = access_addr[9:0];
  assign coef_wdata = access_wdata;

  assign write_ctrl = (state == DECODE) && access_write && (access_addr == ADDR_CTRL);
  assign write_welch = (state == DECODE) && access_write && (access_addr == ADDR_WELCH);
  assign write_fft_scale = (state == DECODE) && access_write && (access_addr == ADDR_FFT_SCALE);
  assign write_thresh = (state == DECODE) && access_write && (access_addr == ADDR_THRESH);
  assign write_floor_step = (state == DECODE) && access_write && (access_addr == ADDR_FLOOR_STEP);
  assign write_status = (state == DECODE) && access_write && (access_addr == ADDR_STATUS);
  assign write_irq_mask = (state == DECODE) && access_write && (access_addr == ADDR_IRQ_MASK);

  // read data
  assign status_word = {queue_level != 9'd0, status};

  always_comb begin
    read_data = '0;
    case (access_addr)
      ADDR_ID: read_data = CHIP_ID;
      ADDR_CTRL: read_data = {28'd0, ctrl_coef_loaded, ctrl_detect_en, ctrl_adc_reset, ctrl_core_reset};
      ADDR_WELCH: read_data = {28'd0, welch_log2};
      ADDR_FFT_SCALE: read_data = {23'd0, fft_scale};
      ADDR_THRESH: read_data = {24'd0, thresh};
      ADDR_FLOOR_STEP: read_data = {floor_down, floor_up};
      ADDR_STATUS: read_data = {24'd0, frame_started, status_word};
      ADDR_IRQ_MASK: read_data = {24'd0, irq_mask_frame, irq_mask};
      ADDR_FRAME_DROPS: read_data = {16'd0, frame_drops};
      ADDR_RECORD_DROPS: read_data = {16'd0, record_drops};
      ADDR_PIXEL_DROPS: read_data = {16'd0, pixel_drops};
      ADDR_QUEUE_LEVEL: read_data = {23'd0, queue_level};
      ADDR_LABELS_USED: read_data = {24'd0, labels_used};
      ADDR_ROW: read_data = {16'd0, row};
      default: begin
        if (is_result) begin
          read_data = {result_pass[result_index], bist_done, 21'd0, result_addr[result_index]};
        end
      end
    endcase
  end

  // acknowledge to the spi domain
  assign respond = ((state == DECODE) && !(is_coef && !refuse)) || ((state == COEF_WAIT) && coef_ack);
  assign respond_data = (state == COEF_WAIT) ? coef_rdata : (is_coef || access_write) ? 32'd0 : read_data;

  clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gclk        (ack_clk)
  );

  always_ff @(posedge ack_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ack_toggle <= 1'b0;
      spi_ack_rdata <= '0;
    end else begin
      spi_ack_toggle <= !spi_ack_toggle;
      spi_ack_rdata <= respond_data;
    end
  end

  // control register
  // A write that sets the core reset in a phase 1 cycle sets it one cycle later, so that the core reset always
  // starts at a rising edge of clk_half, the only edge at which the output port's boundary registers may change.
  assign core_reset_set = access_wdata[0] || access_wdata[4];
  assign core_reset_late = write_ctrl && phase && core_reset_set && !ctrl_core_reset;

  clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (write_ctrl || core_reset_due),
    .test_enable (scan_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_core_reset <= 1'b0;
      ctrl_adc_reset <= 1'b0;
      ctrl_detect_en <= 1'b1;
      ctrl_coef_loaded <= 1'b0;
      core_reset_due <= 1'b0;
    end else begin
      core_reset_due <= core_reset_late;
      if (write_ctrl) begin
        ctrl_core_reset <= core_reset_set && !core_reset_late;
        ctrl_adc_reset <= access_wdata[1];
        ctrl_detect_en <= access_wdata[2];
        ctrl_coef_loaded <= access_wdata[3] && !access_wdata[4];
      end else begin
        ctrl_core_reset <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= write_ctrl && access_wdata[4];
    end
  end

  assign core_hold = ctrl_core_reset || bist_busy;
  // adc reset request, one register ahead of the asynchronous reset of the adc domain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_reset_request <= 1'b0;
    end else begin
      adc_reset_request <= ctrl_adc_reset || adc_idle;
    end
  end

  assign adc_hold = adc_reset_request;
  assign detect_en = ctrl_detect_en;

  // configuration registers
  clock_gate u_welch_gate (
    .clk         (clk),
    .enable      (write_welch),
    .test_enable (scan_en),
    .gclk        (welch_clk)
  );

  always_ff @(posedge welch_clk or negedge rst_n) begin
    if (!rst_n) begin
      welch_log2 <= 4'd3;
    end else if (access_wdata[3:0] < 4'd3) begin
      welch_log2 <= 4'd3;
    end else if (access_wdata[3:0] > 4'd8) begin
      welch_log2 <= 4'd8;
    end else begin
      welch_log2 <= access_wdata[3:0];
    end
  end

  clock_gate u_fft_scale_gate (
    .clk         (clk),
    .enable      (write_fft_scale),
    .test_enable (scan_en),
    .gclk        (fft_scale_clk)
  );

  always_ff @(posedge fft_scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_scale <= 9'h1FF;
    end else begin
      fft_scale <= access_wdata[8:0];
    end
  end

  clock_gate u_thresh_gate (
    .clk         (clk),
    .enable      (write_thresh),
    .test_enable (scan_en),
    .gclk        (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= 8'd16;
    end else begin
      thresh <= access_wdata[7:0];
    end
  end

  clock_gate u_floor_step_gate (
    .clk         (clk),
    .enable      (write_floor_step),
    .test_enable (scan_en),
    .gclk        (floor_step_clk)
  );

  always_ff @(posedge floor_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_up <= 16'h0010;
      floor_down <= 16'h0010;
    end else begin
      floor_up <= access_wdata[15:0];
      floor_down <= access_wdata[31:16];
    end
  end

  clock_gate u_irq_mask_gate (
    .clk         (clk),
    .enable      (write_irq_mask),
    .test_enable (scan_en),
    .gclk        (irq_mask_clk)
  );

  always_ff @(posedge irq_mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
      irq_mask_frame <= 1'b0;
    end else begin
      irq_mask <= access_wdata[6:0];
      irq_mask_frame <= access_wdata[7];
    end
  end

  // status, a set wins over a clear
  assign status_set = {(state == DECODE) && refuse, bist_finish && bist_any_fail, bist_finish, pixel_dropped, record_dropped, frame_dropped};
  assign status_clear = write_status ? access_wdata[5:0] : 6'd0;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      ((status_set != 6'd0) || write_status || frame_header),
    .test_enable (scan_en),
    .gclk        (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      frame_started <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      frame_started <= (frame_started && !(write_status && access_wdata[7])) || frame_header;
    end
  end

  // drop counters
  clock_gate u_frame_drops_gate (
    .clk         (clk),
    .enable      (frame_dropped && frame_drops != 16'hFFFF),
    .test_enable (scan_en),
    .gclk        (frame_drops_clk)
  );

  always_ff @(posedge frame_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_drops <= '0;
    end else begin
      frame_drops <= frame_drops + 16'd1;
    end
  end

  clock_gate u_record_drops_gate (
    .clk         (clk),
    .enable      (record_dropped && record_drops != 16'hFFFF),
    .test_enable (scan_en),
    .gclk        (record_drops_clk)
  );

  always_ff @(posedge record_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_drops <= '0;
    end else begin
      record_drops <= record_drops + 16'd1;
    end
  end

  clock_gate u_pixel_drops_gate (
    .clk         (clk),
    .enable      (pixel_dropped && pixel_drops != 16'hFFFF),
    .test_enable (scan_en),
    .gclk        (pixel_drops_clk)
  );

  always_ff @(posedge pixel_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_drops <= '0;
    end else begin
      pixel_drops <= pixel_drops + 16'd1;
    end
  end

  // interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |({frame_started, status_word} & {irq_mask_frame, irq_mask});
    end
  end

  // samples and restart
  assign hold = core_in_reset || !ctrl_coef_loaded || ctrl_adc_reset;

  restart_ctrl u_restart (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .hold            (hold),
    .fifo_empty      (fifo_empty),
    .fifo_i          (fifo_i),
    .fifo_q          (fifo_q),
    .fifo_pop        (fifo_pop),
    .smp_valid       (smp_valid),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .dp_restart      (dp_restart),
    .datapath_active (datapath_active),
    .adc_idle        (adc_idle)
  );

  // unit clock enables
  assign detect_window = datapath_active && ctrl_detect_en;

  // The labeler sees detect_en only on its own clock, so its clock runs for the edge after every change of
  // detect_en, whatever the state of the datapath and of the labeler.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      detect_en_last <= 1'b1;
    else
      detect_en_last <= ctrl_detect_en;
  end

  // the macros take their clock from the unit gates, so every gate opens for the memory test
  assign memory_test = bist_start || bist_busy;

  // a pulse keeps its own unit clocked for the edge that clears it, or it would stay high and count again
  assign enable_datapath = datapath_active || memory_test;
  assign enable_channelizer = datapath_active || memory_test || (state == COEF_WAIT);
  assign enable_labeler = detect_window || (ctrl_detect_en != detect_en_last) || memory_test || !labeler_idle
                        || labeler_work || ev_valid || pixel_dropped || dp_restart;
  assign enable_events = detect_window || memory_test || !labeler_idle || ev_valid || record_dropped || rec_valid || queue_level != 9'd0;
  assign enable_output = datapath_active || rec_valid || frame_dropped || !output_idle;
  assign enable_mbist = memory_test || bist_finish;

endmodule
