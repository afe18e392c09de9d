package som_model_pkg;

  localparam int BINS = 512;
  localparam int COUNT_MAX = 16383;
  localparam longint POWER_MAX = 64'h7FFF_FFFF;

  localparam byte unsigned KIND_SPECTRUM = 8'h01;
  localparam byte unsigned KIND_MAXHOLD = 8'h02;
  localparam byte unsigned KIND_RECORD = 8'h03;

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int bitrev9(int index);
    int result;
    result = 0;
    for (int i = 0; i < 9; i++)
      result = result | (((index >> i) & 1) << (8 - i));
    return result;
  endfunction

  function automatic int log_code(longint power);
    int exponent;
    int fraction;
    if (power <= 0)
      return 0;
    exponent = 0;
    for (int i = 0; i < 31; i++)
      if (((power >> i) & 1) != 0)
        exponent = i;
    if (exponent >= 3)
      fraction = int'((power >> (exponent - 3)) & 7);
    else
      fraction = int'((power << (3 - exponent)) & 7);
    return 8 * exponent + fraction;
  endfunction

  function automatic longint power_of(int re, int im);
    longint power;
    power = longint'(re) * re + longint'(im) * im;
    if (power > POWER_MAX)
      power = POWER_MAX;
    return power;
  endfunction

  // the twiddle formula, also used for the test tones
  function automatic int cos_table(int k);
    return int'($floor(32767.0 * $cos(2.0 * 3.14159265358979323846 * k / 512.0) + 0.5));
  endfunction

  function automatic int sin_table(int k);
    return int'($floor(-32767.0 * $sin(2.0 * 3.14159265358979323846 * k / 512.0) + 0.5));
  endfunction

  class som_frame;
    byte unsigned kind;
    int row;
    byte unsigned data[BINS];
  endclass

  class som_record;
    int start_row;
    int end_row;
    int low_channel;
    int high_channel;
    int count;

    function logic [63:0] word(int row_offset);
      logic [63:0] value;
      value[63:48] = 16'(start_row + row_offset);
      value[47:32] = 16'(end_row + row_offset);
      value[31:23] = 9'(low_channel);
      value[22:14] = 9'(high_channel);
      value[13:0] = 14'(count);
      return value;
    endfunction
  endclass

  class som_model;

    // configuration
    int welch_log2 = 3;
    int fft_scale = 'h1FF;
    int thresh = 16;
    int floor_up = 'h10;
    int floor_down = 'h10;
    bit detect_en = 1'b1;
    int detect_change_frame[$];
    int detect_change_item[$];
    bit detect_change_value[$];
    logic [63:0] coef[BINS];
    int coef_change_sample[$];
    int coef_change_branch[$];
    logic [63:0] coef_change_word[$];

    // channelizer
    int hist_i[3][BINS];
    int hist_q[3][BINS];
    int sample_count;
    int frame_i[BINS];
    int frame_q[BINS];
    int pending_i[BINS];
    int pending_q[BINS];
    int pending_index;
    bit pending_valid;

    // twiddles
    int twiddle_re[256];
    int twiddle_im[256];
    int stages = 9;

    // spectral state
    longint welch[BINS];
    int max_hold[BINS];
    int floor_value[BINS];
    int spectrum_index;
    int row;

    // labeler state, in frequency order
    int previous_label[BINS];
    bit previous_detect_en;
    int parent[$];
    int comp_start[$];
    int comp_last[$];
    int comp_low[$];
    int comp_high[$];
    int comp_count[$];
    bit comp_open[$];
    bit touched_now[int];
    bit touched_last[int];
    bit touched_before[int];
    int label_bound;
    int label_bound_row;
    int label_estimate;

    // STATUS.frame_started and its IRQ_MASK enable, which only the chip reset clears
    bit frame_started;
    bit irq_mask_frame;

    // expected output
    som_frame frames[$];
    som_record records[$];
    int rows_done;
    int pixels;
    bit show_rows = 1'b0;
    int merges;
    int pixel_merges;
    int centre_events;
    int centre_channel_events;

    function new();
      for (int k = 0; k < 256; k++) begin
        twiddle_re[k] = cos_table(k);
        twiddle_im[k] = sin_table(k);
      end
      foreach (coef[b])
        coef[b] = '0;
      foreach (hist_i[t, b]) begin
        hist_i[t][b] = 0;
        hist_q[t][b] = 0;
      end
      foreach (welch[c]) begin
        welch[c] = 0;
        max_hold[c] = 0;
        floor_value[c] = 0;
        previous_label[c] = 0;
      end
      frame_started = 1'b0;
      irq_mask_frame = 1'b0;
      sample_count = 0;
      pending_index = 0;
      pending_valid = 1'b0;
      spectrum_index = 0;
      row = 0;
      previous_detect_en = 1'b1;
      label_bound = 0;
      label_bound_row = 0;
      label_estimate = 0;
      rows_done = 0;
      pixels = 0;
      merges = 0;
      pixel_merges = 0;
      centre_events = 0;
      centre_channel_events = 0;
      parent.push_back(0);
      comp_start.push_back(0);
      comp_last.push_back(0);
      comp_low.push_back(0);
      comp_high.push_back(0);
      comp_count.push_back(0);
      comp_open.push_back(1'b0);
    endfunction

    // restart and core reset

    // a restart cuts the spectrum that the fft is sending, which still takes a row number, and closes
    // every open event with its true end row
    function void restart();
      if (pending_valid)
        spectrum(pending_index, sample_count % BINS + 1);
      foreach (previous_label[f])
        previous_label[f] = 0;
      close_all();
      sample_count = 0;
      pending_valid = 1'b0;
      spectrum_index = 0;
      touched_now.delete();
      touched_last.delete();
      touched_before.delete();
    endfunction

    // detection changes take effect from a given frame since the restart, and from a given item of its
    // spectrum in FFT output order
    function void schedule_detect(int frame_index, bit value, int item = 0);
      detect_change_frame.push_back(frame_index);
      detect_change_item.push_back(item);
      detect_change_value.push_back(value);
    endfunction

    function void apply_detect_changes(int frame_index, int item);
      while (detect_change_frame.size() > 0 && (detect_change_frame[0] < frame_index
             || (detect_change_frame[0] == frame_index && detect_change_item[0] <= item))) begin
        void'(detect_change_frame.pop_front());
        void'(detect_change_item.pop_front());
        detect_en = detect_change_value.pop_front();
      end
    endfunction

    function void schedule_coef(int sample, int branch, logic [63:0] word);
      coef_change_sample.push_back(sample);
      coef_change_branch.push_back(branch);
      coef_change_word.push_back(word);
    endfunction

    // a core reset empties the label table without records
    function void core_reset();
      foreach (comp_open[l])
        comp_open[l] = 1'b0;
      pending_valid = 1'b0;
      restart();
      row = 0;
    endfunction

    // frame interrupt

    function void chip_reset();
      frame_started = 1'b0;
      irq_mask_frame = 1'b0;
    endfunction

    function void write_status(logic [31:0] value);
      if (value[7])
        frame_started = 1'b0;
    endfunction

    function void write_irq_mask(logic [31:0] value);
      irq_mask_frame = value[7];
    endfunction

    function bit frame_irq();
      return frame_started && irq_mask_frame;
    endfunction

    // channelizer

    function void push_sample(int sample_i, int sample_q);
      int branch;
      int frame;
      longint acc_i;
      longint acc_q;
      int taps[4];
      while (coef_change_sample.size() > 0 && coef_change_sample[0] <= sample_count) begin
        void'(coef_change_sample.pop_front());
        coef[coef_change_branch.pop_front()] = coef_change_word.pop_front();
      end
      branch = sample_count % BINS;
      frame = sample_count / BINS;
      for (int t = 0; t < 4; t++)
        taps[t] = int'($signed(coef[branch][16*t +: 16]));
      acc_i = longint'(taps[0]) * sample_i + longint'(taps[1]) * hist_i[0][branch]
            + longint'(taps[2]) * hist_i[1][branch] + longint'(taps[3]) * hist_i[2][branch];
      acc_q = longint'(taps[0]) * sample_q + longint'(taps[1]) * hist_q[0][branch]
            + longint'(taps[2]) * hist_q[1][branch] + longint'(taps[3]) * hist_q[2][branch];
      frame_i[branch] = sat16((acc_i + 1024) >>> 11);
      frame_q[branch] = sat16((acc_q + 1024) >>> 11);
      hist_i[2][branch] = hist_i[1][branch];
      hist_q[2][branch] = hist_q[1][branch];
      hist_i[1][branch] = hist_i[0][branch];
      hist_q[1][branch] = hist_q[0][branch];
      hist_i[0][branch] = sample_i;
      hist_q[0][branch] = sample_q;
      sample_count++;
      if (branch != BINS - 1)
        return;

      // a frame leaves the pipeline only while the next one is fed, so it is
      // processed once the next frame is complete
      if (pending_valid)
        spectrum(pending_index);
      pending_i = frame_i;
      pending_q = frame_q;
      pending_index = frame;
      pending_valid = (frame >= 3);
    endfunction

    // fft, bit-exact in-place form

    function void fft(ref int re[BINS], ref int im[BINS]);
      int half;
      int a_re, a_im, b_re, b_im;
      int sum_re, sum_im, diff_re, diff_im;
      int k;
      for (int stage = 1; stage <= stages; stage++) begin
        half = 1 << (stages - stage);
        for (int group = 0; group < BINS / (2 * half); group++) begin
          for (int j = 0; j < half; j++) begin
            a_re = re[group * 2 * half + j];
            a_im = im[group * 2 * half + j];
            b_re = re[group * 2 * half + j + half];
            b_im = im[group * 2 * half + j + half];
            sum_re = a_re + b_re;
            sum_im = a_im + b_im;
            diff_re = a_re - b_re;
            diff_im = a_im - b_im;
            if (((fft_scale >> (stage - 1)) & 1) != 0) begin
              sum_re = (sum_re + 1) >>> 1;
              sum_im = (sum_im + 1) >>> 1;
              diff_re = (diff_re + 1) >>> 1;
              diff_im = (diff_im + 1) >>> 1;
            end
            sum_re = sat16(sum_re);
            sum_im = sat16(sum_im);
            diff_re = sat16(diff_re);
            diff_im = sat16(diff_im);
            re[group * 2 * half + j] = sum_re;
            im[group * 2 * half + j] = sum_im;
            k = j << (stage - 1);
            if (k == 0) begin
              re[group * 2 * half + j + half] = diff_re;
              im[group * 2 * half + j + half] = diff_im;
            end else begin
              re[group * 2 * half + j + half] = sat16((longint'(diff_re) * twiddle_re[k]
                  - longint'(diff_im) * twiddle_im[k] + 16384) >>> 15);
              im[group * 2 * half + j + half] = sat16((longint'(diff_re) * twiddle_im[k]
                  + longint'(diff_im) * twiddle_re[k] + 16384) >>> 15);
            end
          end
        end
      end
    endfunction

    // power, welch, max-hold, floor and detection

    // item m of a frame leaves the fft with position m - 1 of the next frame, so a restart after s samples
    // of the next frame leaves items 0 to s live and the rest of the spectrum is sent as empty bins
    function void spectrum(int frame_index, int live_items = BINS);
      int re[BINS];
      int im[BINS];
      int period;
      int k;
      bit first;
      bit detect[BINS];
      longint power;
      int code;
      int floor_int;
      som_frame spectrum_frame;
      som_frame hold_frame;

      re = pending_i;
      im = pending_q;
      fft(re, im);
      period = 1 << welch_log2;
      k = spectrum_index % period;
      first = (spectrum_index == 0);
      spectrum_frame = null;
      hold_frame = null;
      if (k == period - 1) begin
        spectrum_frame = new();
        spectrum_frame.kind = KIND_SPECTRUM;
        spectrum_frame.row = row;
      end
      if (k == 0 && spectrum_index >= period) begin
        hold_frame = new();
        hold_frame.kind = KIND_MAXHOLD;
        hold_frame.row = row;
      end

      for (int m = 0; m < BINS; m++) begin
        int c;
        c = bitrev9(m);
        detect[c] = 1'b0;
        apply_detect_changes(frame_index, m);
        if (m >= live_items) begin
          if (spectrum_frame != null)
            spectrum_frame.data[m] = 8'h00;
          if (hold_frame != null)
            hold_frame.data[m] = 8'h00;
          continue;
        end
        power = power_of(re[m], im[m]);
        code = log_code(power);

        if (k == 0)
          welch[c] = power >> 7;
        else
          welch[c] = welch[c] + (power >> 7);
        if (spectrum_frame != null)
          spectrum_frame.data[m] = 8'(log_code((welch[c] >> welch_log2) << 7));

        if (k == 0) begin
          if (hold_frame != null)
            hold_frame.data[m] = 8'(max_hold[c]);
          max_hold[c] = code;
        end else if (code > max_hold[c]) begin
          max_hold[c] = code;
        end

        if (first) begin
          floor_value[c] = code << 8;
        end else begin
          floor_int = floor_value[c] >> 8;
          detect[c] = detect_en && (code > floor_int + thresh);
          if (code > floor_int)
            floor_value[c] = (floor_value[c] + floor_up > 65535) ? 65535 : floor_value[c] + floor_up;
          else
            floor_value[c] = (floor_value[c] - floor_down < 0) ? 0 : floor_value[c] - floor_down;
        end
      end

      if (hold_frame != null)
        frames.push_back(hold_frame);
      if (spectrum_frame != null)
        frames.push_back(spectrum_frame);

      // every header sets the bit, also one that out_hold then drops
      if (hold_frame != null || spectrum_frame != null)
        frame_started = 1'b1;

      // the labeler drops a row that a restart cuts
      if (live_items == BINS)
        label_row(row, detect);
      row++;
      spectrum_index++;
    endfunction

    // labeler: raster connected components, 8-neighbour, frequency order

    function int find(int label);
      while (parent[label] != label)
        label = parent[label];
      return label;
    endfunction

    function int age(int start, int current);
      return (current - start) & 16'hFFFF;
    endfunction

    function int new_label(int current, int channel);
      parent.push_back(parent.size());
      comp_start.push_back(current);
      comp_last.push_back(current);
      comp_low.push_back(channel);
      comp_high.push_back(channel);
      comp_count.push_back(1);
      comp_open.push_back(1'b1);
      return parent.size() - 1;
    endfunction

    function void merge(int keep, int gone, int current);
      merges++;
      parent[gone] = keep;
      comp_open[gone] = 1'b0;
      if (age(comp_start[gone], current) > age(comp_start[keep], current))
        comp_start[keep] = comp_start[gone];
      if (comp_low[gone] < comp_low[keep])
        comp_low[keep] = comp_low[gone];
      if (comp_high[gone] > comp_high[keep])
        comp_high[keep] = comp_high[gone];
      comp_count[keep] = (comp_count[keep] + comp_count[gone] > COUNT_MAX) ? COUNT_MAX
                         : comp_count[keep] + comp_count[gone];
      if (comp_last[gone] > comp_last[keep])
        comp_last[keep] = comp_last[gone];
    endfunction

    function void close(int label);
      som_record record;
      record = new();
      record.start_row = comp_start[label];
      record.end_row = comp_last[label];
      record.low_channel = comp_low[label];
      record.high_channel = comp_high[label];
      record.count = comp_count[label];
      records.push_back(record);
      if (record.low_channel < 256 && record.high_channel >= 256)
        centre_events++;
      if (record.low_channel == 256 && record.high_channel == 256)
        centre_channel_events++;
      comp_open[label] = 1'b0;
    endfunction

    function void close_all();
      for (int label = 1; label < parent.size(); label++)
        if (comp_open[label])
          close(label);
    endfunction

    // the table holds every entry that a pixel of this row or the row before read or made. The estimate is
    // exact while each sweep ends before the next row starts, and the bound also covers rows back to back.
    function void count_table(int current);
      bit both[int];
      bit all[int];
      both = touched_now;
      foreach (touched_last[l])
        both[l] = 1'b1;
      all = both;
      foreach (touched_before[l])
        all[l] = 1'b1;
      if (both.num() > label_estimate)
        label_estimate = both.num();
      if (all.num() > label_bound) begin
        label_bound = all.num();
        label_bound_row = current;
      end
    endfunction

    function void label_row(int current, bit detect[BINS]);
      int label[BINS];
      int neighbours[4];
      int root;
      int other;
      int merges_before;

      // the first row after detection is turned on sees an empty previous row
      if (detect_en && !previous_detect_en)
        foreach (previous_label[f])
          previous_label[f] = 0;
      previous_detect_en = detect_en;

      if (show_rows) begin
        string text;
        text = "";
        for (int f = 0; f < 200; f++)
          text = {text, detect[f ^ 256] ? "#" : "."};
        $display("row %3d %s", current, text);
      end

      touched_before = touched_last;
      touched_last = touched_now;
      touched_now.delete();
      for (int f = 0; f < BINS; f++) begin
        label[f] = 0;
        if (!detect[f ^ 256])
          continue;
        pixels++;
        neighbours[0] = (f > 0) ? label[f - 1] : 0;
        neighbours[1] = (f > 0) ? previous_label[f - 1] : 0;
        neighbours[2] = previous_label[f];
        neighbours[3] = (f < BINS - 1) ? previous_label[f + 1] : 0;
        root = 0;
        merges_before = merges;
        foreach (neighbours[i]) begin
          if (neighbours[i] == 0)
            continue;
          other = find(neighbours[i]);
          touched_now[neighbours[i]] = 1'b1;
          touched_now[other] = 1'b1;
          if (root == 0)
            root = other;
          else if (other != root)
            merge(root, other, current);
        end
        if (merges > merges_before)
          pixel_merges++;
        if (root == 0) begin
          root = new_label(current, f);
          touched_now[root] = 1'b1;
        end else begin
          if (f < comp_low[root])
            comp_low[root] = f;
          if (f > comp_high[root])
            comp_high[root] = f;
          comp_count[root] = (comp_count[root] >= COUNT_MAX) ? COUNT_MAX : comp_count[root] + 1;
          comp_last[root] = current;
        end
        label[f] = root;
      end

      // events not continued in this row close with the previous row as end row
      for (int l = 1; l < parent.size(); l++)
        if (comp_open[l] && comp_last[l] < current)
          close(l);

      // the previous-row memory keeps the root found at each pixel, which a later merge can make a child
      previous_label = label;

      count_table(current);
      rows_done++;
    endfunction

  endclass

endpackage
