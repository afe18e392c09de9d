package som_check_pkg;

  import som_model_pkg::*;

  // The labeler and event queue clock gates stay closed while gates_closed is set, which the tests do once
  // detection is off or the adc clock has stopped and all has drained. Only a bench that binds checks to the
  // gate cells reads it, and each such check adds the name of its unit to gate_checks.
  bit gates_closed = 1'b0;
  string gate_checks[$];

  // each memory enable check bound to a macro adds the macro's path
  string memory_checks[$];

  function automatic bit has_text(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  class som_port_item;
    byte unsigned bytes[$];
    longint cycle;
    bit truncated;
  endclass

  class som_scoreboard;
    som_model model;
    int row_offset;
    bit row_known;
    bit allow_frame_drops;
    bit allow_record_drops;
    int ignore_first_row;
    int ignore_last_row;
    bit loose_count;
    logic [63:0] received[$];

    int frames_checked;
    int frames_missing;
    int records_checked;
    int records_missing;
    int records_ignored;
    int mismatches;

    function new(som_model model);
      this.model = model;
      row_offset = 0;
      row_known = 1'b1;
      allow_frame_drops = 1'b0;
      allow_record_drops = 1'b0;
      ignore_first_row = 1;
      ignore_last_row = 0;
      loose_count = 1'b0;
      frames_checked = 0;
      frames_missing = 0;
      records_checked = 0;
      records_missing = 0;
      records_ignored = 0;
      mismatches = 0;
    endfunction

    function void error(string text);
      mismatches++;
      if (mismatches <= 40)
        $display("MISMATCH %s", text);
    endfunction

    // frames

    function void frame_in(som_port_item item);
      som_frame expected;
      int header_row;
      int wrong;
      int first_wrong;

      header_row = int'(item.bytes[1]) | (int'(item.bytes[2]) << 8);
      expected = null;
      while (model.frames.size() > 0) begin
        expected = model.frames.pop_front();
        if (!row_known) begin
          row_offset = header_row - expected.row;
          row_known = 1'b1;
          $display("rows realigned: frame row %0d is model row %0d", header_row, expected.row);
        end
        if (expected.kind == item.bytes[0] && ((expected.row + row_offset) & 16'hFFFF) == header_row)
          break;
        if (!allow_frame_drops) begin
          error($sformatf("frame kind %0d row %0d received, kind %0d row %0d expected",
                          item.bytes[0], header_row, expected.kind, (expected.row + row_offset) & 16'hFFFF));
          return;
        end
        frames_missing++;
        expected = null;
      end
      if (expected == null) begin
        error($sformatf("frame kind %0d row %0d received, none expected", item.bytes[0], header_row));
        return;
      end

      wrong = 0;
      first_wrong = -1;
      for (int m = 0; m < BINS; m++)
        if (item.bytes[3 + m] !== expected.data[m]) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = m;
        end
      if (wrong > 0)
        error($sformatf("frame kind %0d row %0d: %0d bytes differ, first at byte %0d (bin %0d): %0d, expected %0d",
                        item.bytes[0], header_row, wrong, first_wrong, bitrev9(first_wrong),
                        item.bytes[3 + first_wrong], expected.data[first_wrong]));
      frames_checked++;
    endfunction

    // records, compared at the end of each segment

    function void record_in(som_port_item item);
      logic [63:0] word;
      word = '0;
      for (int i = 0; i < 8; i++)
        word[8*i +: 8] = item.bytes[1 + i];
      received.push_back(word);
    endfunction

    function bit ignored(int start_row, int end_row);
      return end_row >= ignore_first_row && start_row <= ignore_last_row;
    endfunction

    function void end_segment();
      int expected_count[logic [63:0]];
      int expected_total;
      int last_end;
      int start_row;
      int end_row;
      logic [63:0] word;
      int loose_expected;
      int loose_received;

      if (!row_known && (model.records.size() > 0 || received.size() > 0)) begin
        error("records arrived before any frame gave the row numbering");
        row_known = 1'b1;
      end

      expected_total = 0;
      loose_expected = 0;
      loose_received = 0;
      foreach (model.records[i]) begin
        if (ignored(model.records[i].start_row, model.records[i].end_row)) begin
          records_ignored++;
          loose_expected++;
          continue;
        end
        word = model.records[i].word(row_offset);
        if (expected_count.exists(word))
          expected_count[word]++;
        else
          expected_count[word] = 1;
        expected_total++;
      end

      last_end = -1;
      foreach (received[i]) begin
        word = received[i];
        start_row = (int'(word[63:48]) - row_offset) & 16'hFFFF;
        end_row = (int'(word[47:32]) - row_offset) & 16'hFFFF;
        if (ignored(start_row, end_row)) begin
          loose_received++;
          continue;
        end
        if (end_row < last_end)
          error($sformatf("record %016h closed out of row order", word));
        last_end = end_row;
        if (expected_count.exists(word) && expected_count[word] > 0) begin
          expected_count[word]--;
          records_checked++;
          expected_total--;
        end else begin
          error($sformatf("record %016h (rows %0d to %0d, channels %0d to %0d, %0d pixels) not expected",
                          word, word[63:48], word[47:32], word[31:23], word[22:14], word[13:0]));
        end
      end

      if (loose_count && loose_received != loose_expected)
        error($sformatf("%0d records in rows %0d to %0d, expected %0d", loose_received,
                        ignore_first_row, ignore_last_row, loose_expected));
      records_missing += expected_total;
      if (expected_total > 0 && !allow_record_drops)
        foreach (expected_count[w])
          if (expected_count[w] > 0)
            error($sformatf("record %016h (rows %0d to %0d, channels %0d to %0d, %0d pixels) missing",
                            w, w[63:48], w[47:32], w[31:23], w[22:14], w[13:0]));

      if (model.frames.size() > 0 && !allow_frame_drops)
        error($sformatf("%0d expected frames never arrived", model.frames.size()));
      frames_missing += model.frames.size();
      model.frames.delete();
      model.records.delete();
      received.delete();
    endfunction
  endclass

endpackage
