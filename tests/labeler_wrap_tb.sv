`timescale 1ns/1ps

module labeler_wrap_tb;

  import som_model_pkg::BINS;
  import som_model_pkg::COUNT_MAX;
  import som_model_pkg::bitrev9;
  import som_model_pkg::som_record;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam int OPEN_LABELS = 64;
  localparam int RESET_CYCLES = 8;
  localparam int ROW_CYCLES = 2 * BINS;
  localparam int DRAIN_CYCLES = 4 * ROW_CYCLES;
  localparam int REPORT_LIMIT = 30;

  // rectangles of set pixels, in steps of the case and channels f
  class wrap_shape;
    int first_step;
    int last_step;
    int low;
    int high;
  endclass

  class wrap_case;
    string name;
    int first_row;
    int steps;
    wrap_shape shapes[$];
    logic [63:0] hand[$];

    function new(string title, int row, int count);
      name = title;
      first_row = row;
      steps = count;
    endfunction

    function void add(int first_step, int last_step, int low, int high);
      wrap_shape shape;
      shape = new();
      shape.first_step = first_step;
      shape.last_step = last_step;
      shape.low = low;
      shape.high = high;
      shapes.push_back(shape);
    endfunction

    function void expect_record(int start_row, int end_row, int low, int high, int count);
      som_record record;
      record = new();
      record.start_row = start_row;
      record.end_row = end_row;
      record.low_channel = low;
      record.high_channel = high;
      record.count = count;
      hand.push_back(record.word(0));
    endfunction
  endclass

  // records of the reference, each with the sweep it belongs to
  class wrap_expected;
    logic [63:0] word;
    int group;
    bit seen;
  endclass

  // labeler reference: union-find over the pixels of each row in frequency order
  class wrap_model;
    int parent[$];
    int start[$];
    int low[$];
    int high[$];
    int count[$];
    bit open[$];
    int touched[$];
    int previous_label[BINS];
    int label[BINS];
    int previous_channels[$];
    int last_channels[$];
    wrap_expected records[$];
    int wrap_records;

    function new();
      clear();
    endfunction

    function void clear();
      parent.delete();
      start.delete();
      low.delete();
      high.delete();
      count.delete();
      open.delete();
      touched.delete();
      records.delete();
      foreach (label[f]) begin
        label[f] = 0;
        previous_label[f] = 0;
      end
      previous_channels.delete();
      last_channels.delete();
      wrap_records = 0;
      void'(new_entry(0, 0));
      open[0] = 1'b0;
    endfunction

    function int new_entry(int row, int f);
      parent.push_back(parent.size());
      start.push_back(row);
      low.push_back(f);
      high.push_back(f);
      count.push_back(1);
      open.push_back(1'b1);
      touched.push_back(-1);
      return parent.size() - 1;
    endfunction

    function int find(int entry);
      while (parent[entry] != entry)
        entry = parent[entry];
      return entry;
    endfunction

    function int age(int start_row, int row);
      return (row - start_row) & 16'hFFFF;
    endfunction

    function void emit(int root, int end_row, int group);
      wrap_expected record;
      record = new();
      record.word = {16'(start[root]), 16'(end_row), 9'(low[root]), 9'(high[root]), 14'(count[root])};
      record.group = group;
      records.push_back(record);
    endfunction

    function void grow(int root, int f);
      if (f < low[root])
        low[root] = f;
      if (f > high[root])
        high[root] = f;
      count[root] = (count[root] >= COUNT_MAX) ? COUNT_MAX : count[root] + 1;
    endfunction

    // an event 65,535 rows old leaves with the previous row as end row and goes on from this pixel
    function void add_pixel(int root, int step, int row, int f, bit old);
      if (old) begin
        emit(root, (row - 1) & 16'hFFFF, step - 1);
        wrap_records++;
        start[root] = row;
        low[root] = f;
        high[root] = f;
        count[root] = 1;
      end else begin
        grow(root, f);
      end
      touched[root] = step;
    endfunction

    function int join_label(int entry, int step, int row, int f);
      int root;
      root = find(entry);
      add_pixel(root, step, row, f, start[root] == ((row + 1) & 16'hFFFF));
      return root;
    endfunction

    function int merge_labels(int survivor, int victim, int step, int row, int f);
      int root;
      int other;
      bit old;
      root = find(survivor);
      other = find(victim);
      if (root == other)
        return join_label(survivor, step, row, f);
      old = start[root] == ((row + 1) & 16'hFFFF) || start[other] == ((row + 1) & 16'hFFFF);
      if (age(start[other], row) > age(start[root], row))
        start[root] = start[other];
      if (low[other] < low[root])
        low[root] = low[other];
      if (high[other] > high[root])
        high[root] = high[other];
      count[root] = (count[root] + count[other] > COUNT_MAX) ? COUNT_MAX : count[root] + count[other];
      parent[other] = root;
      open[other] = 1'b0;
      add_pixel(root, step, row, f, old);
      return root;
    endfunction

    function void label_row(int step, int row, int channels[$]);
      int up_left;
      int up;
      int up_right;
      int left;

      // previous-row labels of the last row only
      foreach (previous_channels[i])
        previous_label[previous_channels[i]] = 0;
      foreach (last_channels[i]) begin
        previous_label[last_channels[i]] = label[last_channels[i]];
        label[last_channels[i]] = 0;
      end
      previous_channels = last_channels;
      last_channels = channels;

      foreach (channels[i]) begin
        int f;
        f = channels[i];
        up_left = (f > 0) ? previous_label[f - 1] : 0;
        up = previous_label[f];
        up_right = (f < BINS - 1) ? previous_label[f + 1] : 0;
        left = (f > 0) ? label[f - 1] : 0;
        if (up != 0)
          label[f] = join_label(up, step, row, f);
        else if (up_right != 0 && left != 0)
          label[f] = merge_labels(left, up_right, step, row, f);
        else if (up_right != 0 && up_left != 0)
          label[f] = merge_labels(up_left, up_right, step, row, f);
        else if (up_right != 0)
          label[f] = join_label(up_right, step, row, f);
        else if (left != 0)
          label[f] = join_label(left, step, row, f);
        else if (up_left != 0)
          label[f] = join_label(up_left, step, row, f);
        else begin
          label[f] = new_entry(row, f);
          touched[label[f]] = step;
        end
      end

      // the sweep closes every event that this row did not touch
      for (int entry = 1; entry < parent.size(); entry++)
        if (open[entry] && touched[entry] != step) begin
          emit(entry, (row - 1) & 16'hFFFF, step);
          open[entry] = 1'b0;
        end
    endfunction
  endclass

  logic        clk = 1'b0;
  logic        rst_n;
  logic        phase;
  logic        det_valid = 1'b0;
  logic        det_bit = 1'b0;
  logic [8:0]  det_index = '0;
  logic [15:0] det_row = '0;
  logic        det_last = 1'b0;
  logic        ev_valid;
  logic [63:0] ev_record;
  logic        pixel_dropped;
  logic [7:0]  labels_used;
  logic        idle;
  logic [15:0] bist_dout;

  longint      cycle = 0;
  int          failures = 0;
  int          case_errors = 0;
  int          reported = 0;
  int          records_total = 0;
  int          bin_order[BINS];

  wrap_case    cases[$];
  wrap_case    current;
  wrap_model   model;
  bit          driving = 1'b0;
  bit          rows_done = 1'b0;
  int          step = 0;
  int          item = 0;
  logic [BINS-1:0] row_bits;
  int          last_group = -1;
  int          records_seen = 0;
  int          records_wrong = 0;

  labeler #(
    .OPEN_LABELS (OPEN_LABELS)
  ) u_labeler (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .gate_test     (1'b0),
    .phase         (phase),
    .restart       (1'b0),
    .detect_en     (1'b1),
    .det_valid     (det_valid),
    .det_bit       (det_bit),
    .det_index     (det_index),
    .det_row       (det_row),
    .det_last      (det_last),
    .ev_valid      (ev_valid),
    .ev_record     (ev_record),
    .pixel_dropped (pixel_dropped),
    .labels_used   (labels_used),
    .idle          (idle),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_data     (1'b0),
    .bist_dout0    (bist_dout)
  );

  // clock and slot phase
  always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= !phase;
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void report(string text);
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("labeler-wrap: %s", text);
    end
  endfunction

  function automatic void error(string text);
    case_errors++;
    report(text);
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (rows %0d to %0d, channels %0d to %0d, %0d pixels)", word, word[63:48],
                     word[47:32], word[31:23], word[22:14], word[13:0]);
  endfunction

  // the set pixels of one row, in ascending channel order
  function automatic void build_row(wrap_case test, int row_step, ref logic [BINS-1:0] bits, ref int channels[$]);
    bits = '0;
    channels.delete();
    foreach (test.shapes[s])
      if (row_step >= test.shapes[s].first_step && row_step <= test.shapes[s].last_step)
        for (int f = test.shapes[s].low; f <= test.shapes[s].high; f++)
          if (!bits[f]) begin
            bits[f] = 1'b1;
            channels.push_back(f);
          end
    channels.sort();
  endfunction

  // detection stream
  // items change at the falling edge, so that each valid item is stable over one whole phase-0 cycle
  always @(negedge clk) begin
    int channels[$];
    int bin;
    det_valid <= 1'b0;
    det_last <= 1'b0;
    if (driving && !phase) begin
      if (item == 0) begin
        build_row(current, step, row_bits, channels);
        model.label_row(step, (current.first_row + step) & 16'hFFFF, channels);
      end
      bin = bin_order[item];
      det_valid <= 1'b1;
      det_index <= 9'(bin);
      det_bit <= row_bits[bin ^ 256];
      det_row <= 16'(current.first_row + step);
      det_last <= item == BINS - 1;
      if (item == BINS - 1) begin
        item = 0;
        step++;
        if (step == current.steps) begin
          driving = 1'b0;
          rows_done = 1'b1;
        end
      end else begin
        item++;
      end
    end
  end

  // records and drops
  always @(negedge clk) begin
    if (rst_n === 1'b1 && ev_valid !== 1'b0) begin
      if (ev_valid !== 1'b1 || phase !== 1'b0)
        error($sformatf("ev_valid %b in a cycle of phase %b at cycle %0d", ev_valid, phase, cycle));
      else if ($isunknown(ev_record))
        error($sformatf("unknown record %h at cycle %0d", ev_record, cycle));
      else
        record_in(ev_record);
    end
    if (rst_n === 1'b1 && pixel_dropped !== 1'b0)
      error($sformatf("pixel_dropped %b at cycle %0d", pixel_dropped, cycle));
  end

  function automatic void record_in(logic [63:0] word);
    wrap_expected match;
    records_seen++;
    match = null;
    foreach (model.records[i])
      if (!model.records[i].seen && model.records[i].word == word) begin
        match = model.records[i];
        break;
      end
    if (match == null) begin
      records_wrong++;
      error($sformatf("%s: record %s at cycle %0d not expected", current.name, describe(word), cycle));
      foreach (model.records[i])
        if (!model.records[i].seen && model.records[i].word[31:14] == word[31:14])
          report($sformatf("%s:   expected %s", current.name, describe(model.records[i].word)));
      return;
    end
    match.seen = 1'b1;
    if (match.group < last_group)
      error($sformatf("%s: record %s of the sweep of step %0d after one of step %0d", current.name,
                      describe(word), match.group, last_group));
    last_group = match.group;
  endfunction

  // the reference against the records worked out by hand
  function automatic void check_reference(wrap_case test);
    int hand_count[logic [63:0]];
    foreach (test.hand[i])
      hand_count[test.hand[i]] = hand_count.exists(test.hand[i]) ? hand_count[test.hand[i]] + 1 : 1;
    foreach (model.records[i]) begin
      logic [63:0] word;
      word = model.records[i].word;
      if (hand_count.exists(word) && hand_count[word] > 0)
        hand_count[word]--;
      else
        error($sformatf("%s: reference gives %s, not in the hand list", test.name, describe(word)));
    end
    foreach (hand_count[word])
      if (hand_count[word] > 0)
        error($sformatf("%s: reference lacks %s of the hand list", test.name, describe(word)));
  endfunction

  task automatic run_case(int number, wrap_case test);
    longint first_cycle;
    longint waited;
    int missing;

    model.clear();
    current = test;
    case_errors = 0;
    records_seen = 0;
    records_wrong = 0;
    last_group = -1;
    step = 0;
    item = 0;
    rows_done = 1'b0;
    first_cycle = cycle;
    driving = 1'b1;

    wait (rows_done);
    repeat (8) @(posedge clk);
    waited = 0;
    while (!(idle === 1'b1 && labels_used === 8'd0) && waited < DRAIN_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (idle !== 1'b1 || labels_used !== 8'd0)
      error($sformatf("%s: not idle %0d cycles after the last row (idle %b, %0d labels used)", test.name,
                      waited + 8, idle, labels_used));

    missing = 0;
    foreach (model.records[i])
      if (!model.records[i].seen) begin
        missing++;
        error($sformatf("%s: record %s missing", test.name, describe(model.records[i].word)));
      end
    check_reference(test);
    records_total += records_seen;

    $display("labeler-wrap: case %0d %s: %s, %0d records of %0d matched (%0d wrap records), %0d unexpected, %0d missing, rows %0d to %0d, %0d cycles",
             number, test.name, (case_errors == 0) ? "PASS" : "FAIL", records_seen - records_wrong,
             model.records.size(), model.wrap_records, records_wrong, missing, test.first_row,
             (test.first_row + test.steps - 1) & 16'hFFFF, cycle - first_cycle);
    failures += case_errors;
  endtask

  // cases
  function automatic void make_cases(int long_steps);
    wrap_case test;

    // events across the wrap, row 0 is step 10
    test = new("event across the wrap", 65526, 30);
    test.add(4, 13, 20, 22);
    test.add(8, 16, 23, 25);
    test.expect_record(65530, 6, 20, 25, 57);
    test.add(5, 9, 60, 61);
    test.expect_record(65531, 65535, 60, 61, 10);
    test.add(10, 12, 80, 80);
    test.expect_record(0, 2, 80, 80, 3);
    test.add(9, 9, 100, 100);
    test.expect_record(65535, 65535, 100, 100, 1);
    test.add(9, 10, 120, 120);
    test.expect_record(65535, 0, 120, 120, 2);
    test.add(0, 25, 150, 150);
    test.expect_record(65526, 15, 150, 150, 26);
    test.add(7, 12, 250, 262);
    test.expect_record(65533, 2, 250, 262, 78);
    test.add(6, 14, 0, 1);
    test.expect_record(65532, 4, 0, 1, 18);
    test.add(6, 14, 510, 511);
    test.expect_record(65532, 4, 510, 511, 18);
    cases.push_back(test);

    // merges of an event started before the wrap with one started after it, row 0 is step 12
    test = new("merge across the wrap", 65524, 30);
    // older root merged into the younger one (up-right into left)
    test.add(6, 19, 102, 102);
    test.add(14, 19, 100, 100);
    test.add(20, 24, 100, 102);
    test.expect_record(65530, 12, 100, 102, 35);
    // younger root merged into the older one (up-right into left)
    test.add(7, 17, 150, 150);
    test.add(13, 17, 152, 152);
    test.add(18, 20, 150, 152);
    test.expect_record(65531, 8, 150, 152, 25);
    // older root merged into the younger one (up-right into up-left)
    test.add(9, 16, 204, 204);
    test.add(12, 16, 202, 202);
    test.add(17, 19, 203, 203);
    test.expect_record(65533, 7, 202, 204, 16);
    // four teeth joined by a bar, the oldest second from the left
    test.add(14, 23, 300, 300);
    test.add(5, 23, 302, 302);
    test.add(10, 23, 304, 304);
    test.add(13, 23, 306, 306);
    test.add(24, 25, 300, 306);
    test.expect_record(65529, 13, 300, 306, 68);
    cases.push_back(test);

    // events of 65,535 rows and longer, row 0 is step 536
    test = new("event older than 65,535 rows", 65000, long_steps + 11);
    // closed by a join when 65,535 rows old, then goes on for five rows
    test.add(0, long_steps + 5, 400, 402);
    test.expect_record(65000, 64998, 400, 402, COUNT_MAX);
    test.expect_record(64999, 65004, 400, 402, 18);
    // exactly 65,535 rows, closed by the sweep
    test.add(2, long_steps + 1, 200, 200);
    test.expect_record(65002, 65000, 200, 200, COUNT_MAX);
    // 65,536 rows, the last row restarts it
    test.add(3, long_steps + 3, 100, 100);
    test.expect_record(65003, 65001, 100, 100, COUNT_MAX);
    test.expect_record(65002, 65002, 100, 100, 1);
    // closed by the merge of the old root into a young one on its left
    test.add(1, long_steps + 8, 300, 300);
    test.add(long_steps - 2, long_steps + 8, 298, 298);
    test.add(long_steps + 1, long_steps + 1, 299, 299);
    test.expect_record(65001, 64999, 298, 300, COUNT_MAX);
    test.expect_record(65000, 65007, 298, 300, 16);
    // the same with the merge as the last pixel of the row, so that no later join of the row closes it
    test.add(4, long_steps + 3, 50, 50);
    test.add(long_steps + 1, long_steps + 7, 48, 48);
    test.add(long_steps + 4, long_steps + 4, 49, 49);
    test.expect_record(65004, 65002, 48, 50, COUNT_MAX);
    test.expect_record(65003, 65006, 48, 49, 4);
    cases.push_back(test);
  endfunction

  // sequence
  initial begin
    int only;
    model = new();
    only = 0;
    void'($value$plusargs("case=%d", only));
    foreach (bin_order[k])
      bin_order[k] = bitrev9(k);
    make_cases(65535);

    // rst_n starts unknown and falls after a nanosecond, so that the asynchronous resets see an edge
    #1;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    foreach (cases[i])
      if (only == 0 || only == i + 1)
        run_case(i + 1, cases[i]);

    if (failures > 0)
      $error("labeler-wrap: FAIL, %0d errors", failures);
    else
      $display("labeler-wrap: PASS, %0d records, no pixel dropped, idle after each case", records_total);
    $finish;
  end

endmodule
