module fft_stage_sram #(
  parameter int STAGE = 1,
  parameter int ADDR_BITS = 8,
  parameter int WORD_BITS = 32,
  parameter bit PACKED = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 restart,
  input  logic                 gate_test,
  input  logic                 scale,
  input  logic                 in_valid,
  input  logic                 in_token,
  input  logic                 in_tag,
  input  logic signed [15:0]   in_re,
  input  logic signed [15:0]   in_im,
  output logic                 advance,
  output logic [7:0]           twiddle_index,
  output logic                 out_valid,
  output logic                 out_token,
  output logic                 out_tag,
  output logic signed [15:0]   out_re,
  output logic signed [15:0]   out_im,
  output logic                 mem_men,
  output logic                 mem_wen,
  output logic                 mem_ren,
  output logic [ADDR_BITS-1:0] mem_addr,
  output logic [WORD_BITS-1:0] mem_din,
  input  logic [WORD_BITS-1:0] mem_dout
);

  localparam int POSITION_BITS = 10 - STAGE;

  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] current;
  logic [POSITION_BITS-1:0] arriving;
  logic                     token_q;
  logic                     tag_q;
  logic                     second_half;
  logic                     read;
  logic                     write_pending;
  logic [WORD_BITS-1:0]     write_data;
  logic [WORD_BITS-1:0]     delayed_word;
  logic [31:0]              delayed;
  logic signed [15:0]       result_re;
  logic signed [15:0]       result_im;
  logic signed [15:0]       feedback_re;
  logic signed [15:0]       feedback_im;
  logic [ADDR_BITS-1:0]     read_address;
  logic [ADDR_BITS-1:0]     write_address;
  logic                     advance_clk;
  logic                     read_done;
  logic                     read_clk;

  // frame position
  assign arriving = in_token ? '0 : position;
  assign second_half = current[POSITION_BITS-1];
  assign twiddle_index = second_half ? 8'd0 : 8'(current) << (STAGE - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      current <= '0;
      token_q <= 1'b0;
      tag_q <= 1'b0;
      advance <= 1'b0;
      write_pending <= 1'b0;
      out_valid <= 1'b0;
      out_token <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      advance <= in_valid;
      out_valid <= advance;
      write_pending <= read;
      if (in_valid) begin
        position <= arriving + 1'b1;
        current <= arriving;
        token_q <= in_token;
      end
      if (restart)
        tag_q <= 1'b0;
      else if (in_valid)
        tag_q <= in_tag;
      if (advance)
        out_token <= token_q;
      if (restart)
        out_tag <= 1'b0;
      else if (advance)
        out_tag <= tag_q;
    end
  end

  // delay line read data
  // The memory holds its output from one read to the next, so delayed_word is clocked only in the cycle after a
  // read. read_done has no reset, so that a read just before a reset still reaches delayed_word, as it did
  // when delayed_word took every edge.
  always_ff @(posedge clk) begin
    read_done <= read;
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (gate_test),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    delayed_word <= mem_dout;
  end

  // butterfly banks
  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (gate_test),
    .gclk        (advance_clk)
  );

  if (PACKED) begin : g_packed
    logic        high_load;
    logic        low_load;
    logic        high_clk;
    logic        low_clk;
    logic [31:0] write_high;
    logic [31:0] write_low;

    assign delayed = current[0] ? delayed_word[63:32] : delayed_word[31:0];
    assign read = advance & current[0];
    assign read_address = position[ADDR_BITS:1];
    assign write_address = current[ADDR_BITS:1];

    // The half loads are registered from the arriving position, so that each gate's enable is a register output
    // in the butterfly cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        high_load <= 1'b0;
        low_load <= 1'b0;
      end else begin
        high_load <= in_valid && arriving[0];
        low_load <= in_valid && !arriving[0];
      end
    end

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (gate_test),
      .gclk        (high_clk)
    );

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (gate_test),
      .gclk        (low_clk)
    );

    always_ff @(posedge high_clk) begin
      write_high <= {feedback_im, feedback_re};
    end

    always_ff @(posedge low_clk) begin
      write_low <= {feedback_im, feedback_re};
    end

    assign write_data = {write_high, write_low};
  end else begin : g_single
    assign delayed = delayed_word[31:0];
    assign read = advance;
    assign read_address = position[ADDR_BITS-1:0];
    assign write_address = current[ADDR_BITS-1:0];

    always_ff @(posedge advance_clk) begin
      write_data <= WORD_BITS'({feedback_im, feedback_re});
    end
  end

  fft_butterfly u_butterfly (
    .second_half (second_half),
    .scale       (scale),
    .delayed_re  (delayed[15:0]),
    .delayed_im  (delayed[31:16]),
    .input_re    (in_re),
    .input_im    (in_im),
    .out_re      (result_re),
    .out_im      (result_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im)
  );

  always_ff @(posedge advance_clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

  // reads fall in phase 1 and writes in phase 0, so they never share a cycle
  assign mem_ren = read;
  assign mem_wen = write_pending;
  assign mem_men = read | write_pending;
  assign mem_addr = read ? read_address : write_address;
  assign mem_din = write_data;

endmodule
