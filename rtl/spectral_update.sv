module spectral_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        phase,
  input  logic        restart,
  input  logic [3:0]  welch_log2,
  input  logic [7:0]  thresh,
  input  logic [15:0] floor_up,
  input  logic [15:0] floor_down,
  input  logic        detect_en,
  input  logic        pwr_valid,
  input  logic [30:0] pwr_value,
  input  logic [7:0]  pwr_code,
  input  logic [8:0]  pwr_index,
  input  logic        pwr_live,
  input  logic        pwr_last,
  input  logic        pwr_next,
  output logic        det_valid,
  output logic        det_bit,
  output logic [8:0]  det_index,
  output logic [15:0] det_row,
  output logic        det_last,
  output logic        fb_valid,
  output logic [7:0]  fb_data,
  output logic        fb_start,
  output logic [15:0] row,
  input  logic        bist_en,
  input  logic [2:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_dout0,
  output logic [15:0] bist_dout1,
  output logic [31:0] bist_dout2,
  input  logic        gate_test
);

  // spectrum and period state
  logic       first_spectrum;
  logic [7:0] period_index;
  logic       period_last;
  logic [3:0] period_log2;
  logic       maxhold_due;
  logic       pad_welch_frame;
  logic       pad_maxhold_frame;
  logic       row_valid;

  // item sequencing
  logic       resync;
  logic       in_spectrum;
  logic       padding;
  logic [8:0] item_count;

  logic accept;
  logic pad_take;
  logic take;
  logic item_last;
  logic spectrum_start;
  logic spectrum_end;
  logic spectrum_done;
  logic period_first;
  logic padding_next;
  logic item_due;
  logic clk_item;

  assign period_first = (period_index == 8'd0);
  assign accept = pwr_valid && pwr_live && !resync && !restart && !padding;
  assign pad_take = padding && !phase;
  assign take = accept || pad_take;
  assign item_last = pad_take ? (item_count == 9'd511) : pwr_last;
  assign spectrum_start = accept && !in_spectrum;
  assign spectrum_end = accept && pwr_last;
  assign spectrum_done = take && item_last;

  // a spectrum cut by a restart is completed with empty items, so that the output port gets whole frames
  always_comb begin
    if (spectrum_done)
      padding_next = 1'b0;
    else if (restart && in_spectrum)
      padding_next = 1'b1;
    else
      padding_next = padding;
  end

  // after a restart, live items are refused until an item that is not live has passed, which drops the tail of
  // a frame cut by the restart because the channelizer holds its live flag low for 1,536 samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync <= 1'b1;
      in_spectrum <= 1'b0;
      padding <= 1'b0;
      item_due <= 1'b0;
    end else begin
      if (restart) begin
        resync <= 1'b1;
      end else if (pwr_valid && !pwr_live) begin
        resync <= 1'b0;
      end

      if (spectrum_start) begin
        in_spectrum <= 1'b1;
      end else if (spectrum_done) begin
        in_spectrum <= 1'b0;
      end

      padding <= padding_next;
      item_due <= pwr_next || padding_next;
    end
  end

  // item banks
  // The restart that refuses an item has no register one cycle ahead in this unit, so the gate opens on every
  // cycle that can take an item and the banks keep their take condition.
  clock_gate u_gate_item (
    .clk         (clk),
    .enable      (item_due),
    .test_enable (gate_test),
    .gclk        (clk_item)
  );

  always_ff @(posedge clk_item or negedge rst_n) begin
    if (!rst_n) begin
      item_count <= '0;
    end else if (spectrum_start) begin
      item_count <= 9'd1;
    end else if (take) begin
      item_count <= item_count + 9'd1;
    end
  end

  // memory reads
  logic read_welch;
  logic read_maxhold;
  logic read_floor;
  logic read_welch_pending;
  logic read_maxhold_pending;
  logic read_floor_pending;

  assign read_welch = accept && !period_first;
  assign read_maxhold = accept && (!period_first || maxhold_due);
  assign read_floor = accept && !first_spectrum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_welch_pending <= 1'b0;
      read_maxhold_pending <= 1'b0;
      read_floor_pending <= 1'b0;
    end else begin
      read_welch_pending <= read_welch;
      read_maxhold_pending <= read_maxhold;
      read_floor_pending <= read_floor;
    end
  end

  // item stage
  logic        s1_valid;
  logic        s1_pad;
  logic        s1_start;
  logic        s1_last;
  logic        s1_first;
  logic        s1_period_first;
  logic        s1_welch_frame;
  logic        s1_maxhold_frame;
  logic [23:0] s1_power_high;
  logic [7:0]  s1_code;
  logic [8:0]  s1_index;
  logic [3:0]  s1_log2;
  logic [8:0]  pad_index;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      pad_index[i] = item_count[8 - i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (!phase) begin
      s1_valid <= take;
    end
  end

  always_ff @(posedge clk_item or negedge rst_n) begin
    if (!rst_n) begin
      s1_pad <= 1'b0;
      s1_start <= 1'b0;
      s1_last <= 1'b0;
      s1_first <= 1'b0;
      s1_period_first <= 1'b0;
      s1_welch_frame <= 1'b0;
      s1_maxhold_frame <= 1'b0;
    end else if (take) begin
      s1_pad <= pad_take;
      s1_start <= spectrum_start;
      s1_last <= item_last;
      s1_first <= first_spectrum;
      s1_period_first <= period_first;
      s1_welch_frame <= pad_take ? pad_welch_frame : period_last;
      s1_maxhold_frame <= pad_take ? pad_maxhold_frame : maxhold_due;
    end
  end

  always_ff @(posedge clk_item) begin
    if (take) begin
      s1_power_high <= pwr_value[30:7];
      s1_code <= pwr_code;
      s1_index <= pad_take ? pad_index : pwr_index;
      s1_log2 <= period_log2;
    end
  end

  // memories
  logic        s2_valid;
  logic        s2_pad;
  logic        s2_start;
  logic [8:0]  s2_index;
  logic [31:0] s2_welch;
  logic [7:0]  s2_maxhold;
  logic [15:0] s2_floor;
  logic        write_now;
  logic [31:0] welch_dout;
  logic [15:0] maxhold_dout;
  logic [31:0] floor_dout;
  logic [8:0]  memory_addr;

  assign write_now = phase && s2_valid && !s2_pad;
  assign memory_addr = phase ? s2_index : pwr_index;

  sram_512x32 u_welch (
    .clk       (clk),
    .men       (read_welch || write_now),
    .wen       (write_now),
    .ren       (read_welch),
    .addr      (memory_addr),
    .din       (s2_welch),
    .dout      (welch_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x16 u_maxhold (
    .clk       (clk),
    .men       (read_maxhold || write_now),
    .wen       (write_now),
    .ren       (read_maxhold),
    .addr      (memory_addr),
    .din       ({8'd0, s2_maxhold}),
    .dout      (maxhold_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({16{bist_data}})
  );

  sram_512x32 u_floor (
    .clk       (clk),
    .men       (read_floor || write_now),
    .wen       (write_now),
    .ren       (read_floor),
    .addr      (memory_addr),
    .din       ({16'd0, s2_floor}),
    .dout      (floor_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  assign bist_dout0 = welch_dout;
  assign bist_dout1 = maxhold_dout;
  assign bist_dout2 = floor_dout;

  // read data, registered straight from the macros
  logic [31:0] read_welch_data;
  logic [7:0]  read_maxhold_data;
  logic [15:0] read_floor_data;
  logic        clk_welch_read;
  logic        clk_maxhold_read;
  logic        clk_floor_read;

  clock_gate u_gate_welch_read (
    .clk         (clk),
    .enable      (read_welch_pending),
    .test_enable (gate_test),
    .gclk        (clk_welch_read)
  );

  clock_gate u_gate_maxhold_read (
    .clk         (clk),
    .enable      (read_maxhold_pending),
    .test_enable (gate_test),
    .gclk        (clk_maxhold_read)
  );

  clock_gate u_gate_floor_read (
    .clk         (clk),
    .enable      (read_floor_pending),
    .test_enable (gate_test),
    .gclk        (clk_floor_read)
  );

  always_ff @(posedge clk_welch_read) begin
    read_welch_data <= welch_dout;
  end

  always_ff @(posedge clk_maxhold_read) begin
    read_maxhold_data <= maxhold_dout[7:0];
  end

  always_ff @(posedge clk_floor_read) begin
    read_floor_data <= floor_dout[15:0];
  end

  // update
  logic [31:0] welch_next;
  logic [7:0]  maxhold_next;
  logic [7:0]  floor_level;
  logic        above_floor;
  logic        detected;
  logic [16:0] floor_raised;
  logic [16:0] floor_lowered;
  logic [15:0] floor_next;

  assign welch_next = s1_period_first ? {8'd0, s1_power_high} : read_welch_data + {8'd0, s1_power_high};
  assign maxhold_next = (s1_period_first || s1_code > read_maxhold_data) ? s1_code : read_maxhold_data;
  assign floor_level = read_floor_data[15:8];
  assign above_floor = s1_code > floor_level;
  assign detected = detect_en && !s1_first && !s1_pad && ({1'b0, s1_code} > {1'b0, floor_level} + {1'b0, thresh});
  assign floor_raised = {1'b0, read_floor_data} + {1'b0, floor_up};
  assign floor_lowered = {1'b0, read_floor_data} - {1'b0, floor_down};

  always_comb begin
    if (s1_first) begin
      floor_next = {s1_code, 8'd0};
    end else if (above_floor) begin
      floor_next = floor_raised[16] ? 16'hffff : floor_raised[15:0];
    end else begin
      floor_next = floor_lowered[16] ? 16'h0000 : floor_lowered[15:0];
    end
  end

  logic       s2_last;
  logic       s2_detected;
  logic       s2_welch_frame;
  logic       s2_maxhold_frame;
  logic [7:0] s2_peak;
  logic [3:0] s2_log2;
  logic       s2_load;
  logic       det_load;
  logic       clk_stage2;
  logic       clk_detect;

  // An item stays in stage 1 for the two cycles of its slot, so the stage 2 load of the phase 0 cycle is known
  // from s1_valid in the phase 1 cycle before it, and the detection load follows one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_load <= 1'b0;
      det_load <= 1'b0;
    end else begin
      if (!phase)
        s2_valid <= s1_valid;
      s2_load <= phase && s1_valid;
      det_load <= s2_load;
    end
  end

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (gate_test),
    .gclk        (clk_stage2)
  );

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      s2_pad <= 1'b0;
      s2_start <= 1'b0;
      s2_last <= 1'b0;
      s2_detected <= 1'b0;
      s2_welch_frame <= 1'b0;
      s2_maxhold_frame <= 1'b0;
    end else begin
      s2_pad <= s1_pad;
      s2_start <= s1_start;
      s2_last <= s1_last;
      s2_detected <= detected;
      s2_welch_frame <= s1_welch_frame;
      s2_maxhold_frame <= s1_maxhold_frame;
    end
  end

  always_ff @(posedge clk_stage2) begin
    s2_index <= s1_index;
    s2_welch <= welch_next;
    s2_maxhold <= maxhold_next;
    s2_floor <= floor_next;
    s2_peak <= read_maxhold_data;
    s2_log2 <= s1_log2;
  end

  // detection output
  clock_gate u_gate_detect (
    .clk         (clk),
    .enable      (det_load),
    .test_enable (gate_test),
    .gclk        (clk_detect)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= phase && s2_valid;
    end
  end

  always_ff @(posedge clk_detect or negedge rst_n) begin
    if (!rst_n) begin
      det_bit <= 1'b0;
      det_last <= 1'b0;
      det_index <= '0;
    end else begin
      det_bit <= s2_detected;
      det_last <= s2_last;
      det_index <= s2_index;
    end
  end

  assign det_row = row;

  // rarely loaded state
  logic       state_clk;
  logic       state_load;
  logic       row_load;
  logic [7:0] period_mask;
  logic [7:0] period_next;
  logic [3:0] welch_clamped;

  assign row_load = phase && s2_valid && s2_start;
  assign state_load = restart || spectrum_start || spectrum_end || row_load;
  assign period_mask = 8'hff >> (4'd8 - period_log2);
  assign period_next = period_index + 8'd1;
  assign welch_clamped = (welch_log2 < 4'd3) ? 4'd3 : (welch_log2 > 4'd8) ? 4'd8 : welch_log2;

  clock_gate u_state_gate (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (scan_en),
    .gclk        (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_spectrum <= 1'b1;
      period_index <= '0;
      period_last <= 1'b0;
      period_log2 <= 4'd3;
      maxhold_due <= 1'b0;
      pad_welch_frame <= 1'b0;
      pad_maxhold_frame <= 1'b0;
      row <= '0;
      row_valid <= 1'b0;
    end else begin
      if (restart) begin
        first_spectrum <= 1'b1;
        period_index <= '0;
        period_last <= 1'b0;
        maxhold_due <= 1'b0;
      end else if (spectrum_end) begin
        first_spectrum <= 1'b0;
        if (period_last) begin
          period_index <= '0;
          period_last <= 1'b0;
          maxhold_due <= 1'b1;
        end else begin
          period_index <= period_next;
          period_last <= (period_next == period_mask);
          maxhold_due <= 1'b0;
        end
      end

      if (spectrum_start) begin
        pad_welch_frame <= period_last;
        pad_maxhold_frame <= maxhold_due;
        if (period_first) begin
          period_log2 <= welch_clamped;
        end
      end

      if (row_load) begin
        row <= row + {15'd0, row_valid};
        row_valid <= 1'b1;
      end
    end
  end

  // frame bytes
  spectral_framer u_framer (
    .clk           (clk),
    .rst_n         (rst_n),
    .gate_test     (gate_test),
    .phase         (phase),
    .item_valid    (s2_valid),
    .item_pad      (s2_pad),
    .item_start    (s2_start),
    .welch_frame   (s2_welch_frame),
    .maxhold_frame (s2_maxhold_frame),
    .welch_sum     (s2_welch),
    .welch_log2    (s2_log2),
    .peak          (s2_peak),
    .row           (row),
    .fb_valid      (fb_valid),
    .fb_data       (fb_data),
    .fb_start      (fb_start)
  );

  // stream rules
  always @(posedge clk) begin
    assert (!(pwr_valid && phase)) else $error("spectral_update: input item in a phase 1 cycle");
    assert (!(spectrum_start && pwr_index != 9'd0))
      else $error("spectral_update: spectrum starts at bin %0d", pwr_index);
  end

endmodule
