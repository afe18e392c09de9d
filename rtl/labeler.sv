module labeler #(
  parameter int OPEN_LABELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_test,
  input  logic        phase,
  input  logic        restart,
  input  logic        detect_en,

  input  logic        det_valid,
  input  logic        det_bit,
  input  logic [8:0]  det_index,
  input  logic [15:0] det_row,
  input  logic        det_last,

  output logic        ev_valid,
  output logic [63:0] ev_record,
  output logic        pixel_dropped,
  output logic [7:0]  labels_used,
  output logic        idle,
  output logic        work_waiting,

  input  logic        bist_en,
  input  logic [0:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [15:0] bist_dout0
);

  localparam int LABEL_BITS = $clog2(OPEN_LABELS);

  logic [511:0]          row_bits [2];
  logic [1:0]            row_pending;
  logic [1:0]            row_marked;
  logic [15:0]           row_number [2];
  logic [1:0]            row_busy;
  logic                  fill_half;
  logic                  receiving;
  logic                  row_first;
  logic                  row_start;
  logic                  row_take;
  logic                  row_end;
  logic                  row_resume;
  logic                  number_clk;

  logic                  detect_seen;
  logic                  detect_rise;
  logic                  detect_mask;
  logic                  flush_pending;
  logic                  scan_next;
  logic                  last_marked;
  logic [15:0]           last_row;

  logic                  reader_active;
  logic [8:0]            reader_position;
  logic                  reader_half;
  logic [15:0]           reader_row;
  logic                  reader_parity;
  logic                  reader_marked;
  logic                  reader_live;
  logic                  reader_free;
  logic                  reader_take_row;
  logic                  reader_take_flush;
  logic                  reader_take;
  logic                  reader_clk;
  logic                  reader_pixel;

  logic                  prev_read;
  logic                  prev_write;
  logic                  read_issued;
  logic                  prev_clk;
  logic [15:0]           prev_dout;
  logic [LABEL_BITS:0]   prev_q;
  logic [LABEL_BITS:0]   window_left;
  logic [LABEL_BITS:0]   window_up;

  logic                  fetch_clk;
  logic                  window_clk;
  logic                  s1_valid;
  logic [8:0]            s1_position;
  logic                  s1_pixel;
  logic [15:0]           s1_row;
  logic                  s1_parity;
  logic                  s1_marked;
  logic                  s1_live;

  logic                  s2_valid;
  logic [8:0]            s2_position;
  logic                  s2_pixel;
  logic [15:0]           s2_row;
  logic                  s2_parity;
  logic                  s2_marked;
  logic                  s2_live;

  logic                  up_left_ok;
  logic                  up_ok;
  logic                  up_right_ok;
  logic                  left_ok;

  logic                  dec_valid;
  logic [8:0]            dec_position;
  logic                  dec_pixel;
  logic [15:0]           dec_row;
  logic                  dec_parity;
  logic                  dec_marked;
  logic                  dec_join;
  logic                  dec_merge;
  logic                  dec_new;
  logic [LABEL_BITS-1:0] dec_a;
  logic [LABEL_BITS-1:0] dec_b;

  logic                  find_join;
  logic                  find_merge;
  logic                  find_new;
  logic [LABEL_BITS-1:0] find_root;
  logic [LABEL_BITS-1:0] find_victim;
  logic                  find_merged;
  logic                  find_allocated;
  logic                  find_dropped;

  logic                  find_clk;
  logic                  f_valid;
  logic [8:0]            f_position;
  logic [15:0]           f_row;
  logic                  f_marked;
  logic                  f_labeled;
  logic [LABEL_BITS-1:0] f_root;
  logic [LABEL_BITS-1:0] f_victim;
  logic                  f_join;
  logic                  f_merge;
  logic                  f_new;

  logic [LABEL_BITS-1:0] read_a_index;
  logic [47:0]           read_a_stats;
  logic                  read_a_closable;
  logic [47:0]           read_b_stats;
  logic [15:0]           row_after;

  logic                  result_due;
  logic                  result_clk;
  logic                  r_valid;
  logic [LABEL_BITS-1:0] r_root;
  logic [8:0]            r_position;
  logic [15:0]           r_row;
  logic                  r_merge;
  logic                  r_new;
  logic                  r_wrap;
  logic [47:0]           r_root_stats;
  logic [47:0]           r_victim_stats;

  logic [15:0]           root_start;
  logic [8:0]            root_low;
  logic [8:0]            root_high;
  logic [13:0]           root_count;
  logic [15:0]           victim_start;
  logic [8:0]            victim_low;
  logic [8:0]            victim_high;
  logic [13:0]           victim_count;
  logic [15:0]           root_age;
  logic [15:0]           victim_age;
  logic [15:0]           base_start;
  logic [8:0]            base_low;
  logic [8:0]            base_high;
  logic [14:0]           base_sum;
  logic [13:0]           base_count;
  logic [13:0]           grown_count;
  logic [47:0]           merged_stats;
  logic                  merge_write;
  logic                  wrap_close;

  logic                  sweep_clk;
  logic                  sweep_active;
  logic [LABEL_BITS-1:0] sweep_index;
  logic [15:0]           sweep_row;
  logic                  sweep_parity;
  logic                  sweep_go;
  logic                  sweep_close;
  logic                  sweep_begin;

  logic                  idle_now;

  logic                  record_load;
  logic                  record_clk;
  logic                  ev_pending;

  // row register fill
  assign row_busy[0] = row_pending[0] || (reader_active && reader_marked && !reader_half);
  assign row_busy[1] = row_pending[1] || (reader_active && reader_marked && reader_half);

  assign row_first = det_valid && (det_index == 9'd0);
  assign row_start = row_first && !row_busy[fill_half];
  assign row_take  = det_valid && (row_start || ((receiving || row_resume) && !row_first));
  assign row_end   = row_take && det_last;

  // A labeler stopped while idle has not seen the first bin of the row in progress. When detection turns on, it
  // takes that row from the item of that cycle on, with the bins before it clear.
  assign row_resume = detect_rise && idle && !receiving && !row_first && !restart;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar g = 0; g < 16; g++) begin : g_group
      logic        clear;
      logic        set;
      logic        group_clk;
      logic [31:0] bits;

      assign clear = (row_start || row_resume) && (fill_half == 1'(h));
      assign set   = row_take && det_bit && (fill_half == 1'(h)) && (det_index[8:5] == 4'(g));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (clear || set),
        .test_enable (scan_en),
        .gclk        (group_clk)
      );

      always_ff @(posedge group_clk) begin
        bits <= (set ? (32'd1 << det_index[4:0]) : 32'd0) | (clear ? 32'd0 : bits);
      end

      assign row_bits[h][32*g +: 32] = bits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      fill_half <= 1'b0;
      row_marked <= 2'b00;
    end else begin
      if (row_first)
        receiving <= row_start;
      else if (row_end || restart)
        receiving <= 1'b0;
      else if (row_resume)
        receiving <= 1'b1;

      if (row_start)
        row_marked[fill_half] <= det_bit;
      else if (row_resume)
        row_marked[fill_half] <= row_take && det_bit;
      else if (row_take && det_bit)
        row_marked[fill_half] <= 1'b1;

      if (row_end)
        fill_half <= !fill_half;
    end
  end

  clock_gate u_number_gate (
    .clk         (clk),
    .enable      (row_end),
    .test_enable (gate_test),
    .gclk        (number_clk)
  );

  always_ff @(posedge number_clk) begin
    row_number[fill_half] <= det_row;
  end

  // row scheduling
  assign detect_rise       = detect_en && !detect_seen;
  assign reader_free       = !reader_active || (reader_position == 9'd511);
  assign reader_take_row   = phase && reader_free && row_pending[scan_next];
  assign reader_take_flush = phase && reader_free && !row_pending[scan_next] && flush_pending;

  assign reader_take       = reader_take_row || reader_take_flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      detect_seen <= 1'b1;
      detect_mask <= 1'b0;
      flush_pending <= 1'b0;
      row_pending <= 2'b00;
      reader_active <= 1'b0;
      reader_position <= 9'd0;
    end else begin
      detect_seen <= detect_en;

      if (reader_take_row)
        detect_mask <= 1'b0;
      else if (detect_rise)
        detect_mask <= 1'b1;

      if (restart)
        flush_pending <= 1'b1;
      else if (reader_take_flush)
        flush_pending <= 1'b0;

      if (row_end)
        row_pending[fill_half] <= 1'b1;

      if (reader_take_row)
        row_pending[scan_next] <= 1'b0;

      if (reader_take) begin
        reader_active <= 1'b1;
        reader_position <= 9'd0;
      end else if (phase && reader_active) begin
        if (reader_free)
          reader_active <= 1'b0;
        else
          reader_position <= reader_position + 9'd1;
      end
    end
  end

  // row and flush fields
  clock_gate u_reader_gate (
    .clk         (clk),
    .enable      (reader_take),
    .test_enable (gate_test),
    .gclk        (reader_clk)
  );

  always_ff @(posedge reader_clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_next <= 1'b0;
      last_marked <= 1'b0;
      last_row <= 16'hffff;
      reader_half <= 1'b0;
      reader_row <= 16'd0;
      reader_parity <= 1'b0;
      reader_marked <= 1'b0;
      reader_live <= 1'b0;
    end else if (reader_take_row) begin
      scan_next <= !scan_next;
      last_marked <= row_marked[scan_next];
      last_row <= row_number[scan_next];
      reader_half <= scan_next;
      reader_row <= row_number[scan_next];
      reader_parity <= !reader_parity;
      reader_marked <= row_marked[scan_next];
      reader_live <= last_marked && !detect_mask && !detect_rise;
    end else begin
      last_marked <= 1'b0;
      last_row <= last_row + 16'd1;
      reader_row <= last_row + 16'd1;
      reader_parity <= !reader_parity;
      reader_marked <= 1'b0;
      reader_live <= 1'b0;
    end
  end

  assign reader_pixel = reader_marked && row_bits[reader_half][reader_position ^ 9'd256];

  // previous-row labels
  assign prev_read  = !phase && reader_active && reader_marked && reader_live;
  assign prev_write = phase && f_valid && f_marked;

  sram_512x16 u_prev_row (
    .clk       (clk),
    .men       (prev_read || prev_write),
    .wen       (prev_write),
    .ren       (prev_read),
    .addr      (phase ? f_position : reader_position),
    .din       ({f_labeled, {(15 - LABEL_BITS){1'b0}}, f_root}),
    .dout      (prev_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({16{bist_data}})
  );

  assign bist_dout0 = prev_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= prev_read;
  end

  clock_gate u_prev_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gclk        (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_q <= {prev_dout[15], prev_dout[LABEL_BITS-1:0]};
  end

  // fetch stages and neighbour window
  // the fetch and decode stages load in every phase 1 cycle
  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (phase),
    .test_enable (gate_test),
    .gclk        (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= reader_active;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge fetch_clk) begin
    s1_position <= reader_position;
    s1_pixel <= reader_pixel;
    s1_row <= reader_row;
    s1_parity <= reader_parity;
    s1_marked <= reader_marked;
    s1_live <= reader_live;

    s2_position <= s1_position;
    s2_pixel <= s1_pixel;
    s2_row <= s1_row;
    s2_parity <= s1_parity;
    s2_marked <= s1_marked;
    s2_live <= s1_live;
  end

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (phase && s1_valid),
    .test_enable (gate_test),
    .gclk        (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_up <= prev_q;
    window_left <= window_up;
  end

  // neighbour decode
  assign up_left_ok  = s2_live && (s2_position != 9'd0) && window_left[LABEL_BITS];
  assign up_ok       = s2_live && window_up[LABEL_BITS];
  assign up_right_ok = s2_live && (s2_position != 9'd511) && prev_q[LABEL_BITS];
  assign left_ok     = (s2_position != 9'd0) && f_labeled;

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n)
      dec_valid <= 1'b0;
    else
      dec_valid <= s2_valid;
  end

  always_ff @(posedge fetch_clk) begin
    dec_position <= s2_position;
    dec_pixel <= s2_pixel;
    dec_row <= s2_row;
    dec_parity <= s2_parity;
    dec_marked <= s2_marked;
    dec_join <= 1'b1;
    dec_merge <= 1'b0;
    dec_new <= 1'b0;
    dec_b <= prev_q[LABEL_BITS-1:0];

    if (up_ok) begin
      dec_a <= window_up[LABEL_BITS-1:0];
    end else if (up_right_ok && left_ok) begin
      dec_join <= 1'b0;
      dec_merge <= 1'b1;
      dec_a <= f_root;
    end else if (up_right_ok && up_left_ok) begin
      dec_join <= 1'b0;
      dec_merge <= 1'b1;
      dec_a <= window_left[LABEL_BITS-1:0];
    end else if (up_right_ok) begin
      dec_a <= prev_q[LABEL_BITS-1:0];
    end else if (left_ok) begin
      dec_a <= f_root;
    end else if (up_left_ok) begin
      dec_a <= window_left[LABEL_BITS-1:0];
    end else begin
      dec_join <= 1'b0;
      dec_new <= 1'b1;
      dec_a <= f_root;
    end
  end

  // find hop
  assign find_join  = !phase && dec_valid && dec_pixel && dec_join;
  assign find_merge = !phase && dec_valid && dec_pixel && dec_merge;
  assign find_new   = !phase && dec_valid && dec_pixel && dec_new;

  assign read_a_index = phase ? f_root : sweep_index;

  label_table #(
    .OPEN_LABELS (OPEN_LABELS)
  ) u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .gate_test         (gate_test),
    .find_join         (find_join),
    .find_merge        (find_merge),
    .find_new          (find_new),
    .find_a            (dec_a),
    .find_b            (dec_b),
    .scan_parity       (dec_parity),
    .find_root         (find_root),
    .find_victim       (find_victim),
    .find_merged       (find_merged),
    .find_allocated    (find_allocated),
    .find_dropped      (find_dropped),
    .read_a_index      (read_a_index),
    .read_b_index      (f_victim),
    .read_a_stats      (read_a_stats),
    .read_a_closable   (read_a_closable),
    .read_b_stats      (read_b_stats),
    .stats_write       (merge_write),
    .stats_write_index (r_root),
    .stats_write_data  (merged_stats),
    .sweep             (sweep_go),
    .sweep_index       (sweep_index),
    .sweep_parity      (sweep_parity),
    .labels_used       (labels_used)
  );

  // the find stage loads in every phase 0 cycle
  clock_gate u_find_gate (
    .clk         (clk),
    .enable      (!phase),
    .test_enable (gate_test),
    .gclk        (find_clk)
  );

  always_ff @(posedge find_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
      f_labeled <= 1'b0;
      f_join <= 1'b0;
      f_merge <= 1'b0;
      f_new <= 1'b0;
    end else begin
      f_valid <= dec_valid;
      f_labeled <= find_join || find_merge || find_allocated;
      f_join <= find_join || (find_merge && !find_merged);
      f_merge <= find_merged;
      f_new <= find_allocated;
    end
  end

  always_ff @(posedge find_clk) begin
    f_position <= dec_position;
    f_row <= dec_row;
    f_marked <= dec_marked;
    f_root <= find_root;
    f_victim <= find_victim;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pixel_dropped <= 1'b0;
    else
      pixel_dropped <= !phase && find_dropped;
  end

  // statistics read
  assign row_after = f_row + 16'd1;

  assign result_due = f_valid && (f_join || f_merge || f_new);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_wrap <= 1'b0;
    end else if (phase) begin
      r_valid <= result_due;
      r_wrap <= (f_join || f_merge) && (read_a_stats[47:32] == row_after)
             || f_merge && (read_b_stats[47:32] == row_after);
    end
  end

  // The result fields load only for a pixel that makes a result, because every reader of them (the statistics
  // write and the wrap record) waits for r_valid.
  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (phase && result_due),
    .test_enable (gate_test),
    .gclk        (result_clk)
  );

  always_ff @(posedge result_clk) begin
    r_root <= f_root;
    r_position <= f_position;
    r_row <= f_row;
    r_merge <= f_merge;
    r_new <= f_new;
    r_root_stats <= read_a_stats;
    r_victim_stats <= read_b_stats;
  end

  // statistics merge
  assign root_start   = r_root_stats[47:32];
  assign root_low     = r_root_stats[31:23];
  assign root_high    = r_root_stats[22:14];
  assign root_count   = r_root_stats[13:0];
  assign victim_start = r_victim_stats[47:32];
  assign victim_low   = r_victim_stats[31:23];
  assign victim_high  = r_victim_stats[22:14];
  assign victim_count = r_victim_stats[13:0];

  assign root_age   = r_row - root_start;
  assign victim_age = r_row - victim_start;

  always_comb begin
    base_start = root_start;
    base_low = root_low;
    base_high = root_high;
    base_sum = {1'b0, root_count};

    if (r_merge) begin
      if (victim_age > root_age)
        base_start = victim_start;
      if (victim_low < root_low)
        base_low = victim_low;
      if (victim_high > root_high)
        base_high = victim_high;
      base_sum = root_count + victim_count;
    end

    base_count = base_sum[14] ? 14'h3fff : base_sum[13:0];
    grown_count = (base_count == 14'h3fff) ? base_count : base_count + 14'd1;

    if (r_new || r_wrap) begin
      merged_stats = {r_row, r_position, r_position, 14'd1};
    end else begin
      merged_stats[47:32] = base_start;
      merged_stats[31:23] = (r_position < base_low) ? r_position : base_low;
      merged_stats[22:14] = (r_position > base_high) ? r_position : base_high;
      merged_stats[13:0] = grown_count;
    end
  end

  assign merge_write = !phase && r_valid;
  assign wrap_close  = !phase && r_valid && r_wrap;

  // the sweep waits in a slot that makes a wrap record, so that one record at most is made in a slot
  assign sweep_go    = !phase && sweep_active && !(r_valid && r_wrap);
  assign sweep_close = sweep_go && read_a_closable;
  assign sweep_begin = !phase && dec_valid && (dec_position == 9'd511);

  clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (sweep_begin || sweep_go),
    .test_enable (gate_test),
    .gclk        (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_index <= '0;
      sweep_row <= 16'd0;
      sweep_parity <= 1'b0;
    end else if (sweep_begin) begin
      sweep_active <= 1'b1;
      sweep_index <= '0;
      sweep_row <= dec_row;
      sweep_parity <= dec_parity;
    end else begin
      if (sweep_index == LABEL_BITS'(OPEN_LABELS - 1))
        sweep_active <= 1'b0;
      else
        sweep_index <= sweep_index + LABEL_BITS'(1);
    end
  end

  // a sweep still running when the next row ends would lose that row's seen bits
  assert property (@(posedge clk) !(sweep_begin && sweep_active))
    else $error("labeler: sweep overrun");

  // records are held one cycle so that ev_valid falls in phase 0
  assign record_load = wrap_close || sweep_close;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (wrap_close)
      ev_record <= {base_start, r_row - 16'd1, base_low, base_high, base_count};
    else
      ev_record <= {read_a_stats[47:32], sweep_row - 16'd1, read_a_stats[31:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_pending <= 1'b0;
      ev_valid <= 1'b0;
    end else if (phase) begin
      ev_pending <= 1'b0;
      ev_valid <= ev_pending;
    end else begin
      ev_pending <= record_load;
      ev_valid <= 1'b0;
    end
  end

  // Clock stop allowed. idle is the state before the last edge, so the clock runs for one edge after the work
  // ends. work_waiting keeps it running where that edge left work (a restart's empty row, a row that ended, a
  // pixel taken) and while a detected pixel waits at the input.
  assign idle_now = (labels_used == 8'd0)
                 && (row_pending == 2'b00)
                 && !(receiving && row_marked[fill_half])
                 && !reader_active
                 && !s1_valid
                 && !s2_valid
                 && !dec_valid
                 && !f_valid
                 && !r_valid
                 && !sweep_active
                 && !flush_pending
                 && !ev_pending
                 && !ev_valid;

  assign work_waiting = !idle_now || (det_valid && det_bit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      idle <= 1'b1;
    else
      idle <= idle_now;
  end

endmodule
