module spectral_framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_test,
  input  logic        phase,
  input  logic        item_valid,
  input  logic        item_pad,
  input  logic        item_start,
  input  logic        welch_frame,
  input  logic        maxhold_frame,
  input  logic [31:0] welch_sum,
  input  logic [3:0]  welch_log2,
  input  logic [7:0]  peak,
  input  logic [15:0] row,
  output logic        fb_valid,
  output logic [7:0]  fb_data,
  output logic        fb_start
);

  localparam logic [7:0] TYPE_SPECTRUM = 8'h01;
  localparam logic [7:0] TYPE_MAXHOLD = 8'h02;

  // byte lane
  logic        load;
  logic [23:0] welch_average;

  assign load = phase && item_valid && (welch_frame || maxhold_frame);
  assign welch_average = 24'(welch_sum >> welch_log2);

  // spectrum bytes leave the lane after three slots and max-hold bytes after six, so that the header of a
  // max-hold frame fits behind the last spectrum byte when the two frames come back to back
  logic [2:0]  lane_valid;
  logic [2:0]  lane_maxhold;
  logic [2:0]  lane_start;
  logic [23:0] lane_value;
  logic [7:0]  lane_byte [1:2];
  logic [2:0]  delay_valid;
  logic [7:0]  delay_byte [3];
  logic        value_clk;
  logic        lane_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_maxhold <= '0;
      lane_start <= '0;
      delay_valid <= '0;
    end else if (phase) begin
      lane_valid <= {lane_valid[1:0], load};
      lane_maxhold <= {lane_maxhold[1:0], maxhold_frame};
      lane_start <= {lane_start[1:0], item_start};
      delay_valid <= {delay_valid[1:0], lane_valid[2] && lane_maxhold[2]};
    end
  end

  // welch average as a log code, one register after the shift
  logic [30:0] average_power;
  logic [4:0]  exponent;
  logic [30:0] normalized;
  logic [7:0]  welch_code;

  assign average_power = {lane_value, 7'd0};

  always_comb begin
    exponent = '0;
    for (int i = 0; i < 31; i++) begin
      if (average_power[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign normalized = average_power << (5'd30 - exponent);
  assign welch_code = (lane_value == '0) ? 8'd0 : {exponent, normalized[29:27]};

  // A lane byte is read only under the valid bit that travels beside it, so the lane loads only while a byte of
  // a frame is on its way.
  clock_gate u_value_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (gate_test),
    .gclk        (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (item_pad) begin
      lane_value <= '0;
    end else if (welch_frame) begin
      lane_value <= welch_average;
    end else begin
      lane_value <= {16'd0, peak};
    end
  end

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (phase && (lane_valid != 3'd0 || delay_valid[1:0] != 2'd0)),
    .test_enable (gate_test),
    .gclk        (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_byte[1] <= lane_maxhold[0] ? lane_value[7:0] : welch_code;
    lane_byte[2] <= lane_byte[1];
    delay_byte[0] <= lane_byte[2];
    delay_byte[1] <= delay_byte[0];
    delay_byte[2] <= delay_byte[1];
  end

  // header and output
  logic       header_spectrum;
  logic       header_maxhold;
  logic [1:0] header_left;
  logic       spectrum_byte;
  logic       maxhold_byte;

  assign header_spectrum = load && item_start && welch_frame;
  assign header_maxhold = lane_valid[2] && lane_maxhold[2] && lane_start[2];
  assign spectrum_byte = lane_valid[2] && !lane_maxhold[2];
  assign maxhold_byte = delay_valid[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_left <= '0;
      fb_valid <= 1'b0;
      fb_start <= 1'b0;
      fb_data <= '0;
    end else begin
      fb_valid <= 1'b0;
      fb_start <= 1'b0;
      if (phase) begin
        if (header_spectrum || header_maxhold) begin
          header_left <= 2'd2;
          fb_valid <= 1'b1;
          fb_start <= 1'b1;
          fb_data <= header_maxhold ? TYPE_MAXHOLD : TYPE_SPECTRUM;
        end else if (header_left == 2'd2) begin
          header_left <= 2'd1;
          fb_valid <= 1'b1;
          fb_data <= row[7:0];
        end else if (header_left == 2'd1) begin
          header_left <= 2'd0;
          fb_valid <= 1'b1;
          fb_data <= row[15:8];
        end else if (spectrum_byte) begin
          fb_valid <= 1'b1;
          fb_data <= lane_byte[2];
        end else if (maxhold_byte) begin
          fb_valid <= 1'b1;
          fb_data <= delay_byte[2];
        end
      end
    end
  end

  // one byte per slot
  logic header_busy;

  assign header_busy = header_spectrum || header_maxhold || header_left != 2'd0;

  always @(posedge clk) begin
    assert (!(phase && (header_spectrum || header_maxhold) && header_left != 2'd0))
      else $error("spectral_framer: header starts inside a header");
    assert (!(phase && header_busy && (spectrum_byte || maxhold_byte)))
      else $error("spectral_framer: header meets a data byte");
    assert (!(phase && spectrum_byte && maxhold_byte))
      else $error("spectral_framer: spectrum and max-hold bytes meet");
  end

endmodule
