module fft_stage_flops #(
  parameter int STAGE = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               scan_en,
  input  logic               gate_test,
  input  logic               scale,
  input  logic               in_valid,
  input  logic               in_token,
  input  logic               in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               advance,
  output logic [7:0]         twiddle_index,
  output logic               out_valid,
  output logic               out_token,
  output logic               out_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  localparam int LENGTH = 1 << (9 - STAGE);
  localparam int POSITION_BITS = 10 - STAGE;

  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] current;
  logic [POSITION_BITS-1:0] arriving;
  logic                     token_q;
  logic                     tag_q;
  logic                     second_half;
  logic [31:0]              delayed;
  logic signed [15:0]       result_re;
  logic signed [15:0]       result_im;
  logic signed [15:0]       feedback_re;
  logic signed [15:0]       feedback_im;
  logic                     advance_clk;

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
      out_valid <= 1'b0;
      out_token <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      advance <= in_valid;
      out_valid <= advance;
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

  // delay line
  // Long lines are addressed: each butterfly cycle reads the oldest word and writes the new one in its place,
  // so only that word is clocked, where a shift register clocks every word in every slot.
  if (LENGTH >= 4) begin : g_addressed
    logic [$clog2(LENGTH)-1:0] pointer;
    logic [LENGTH-1:0]         word_clk;
    logic [31:0]               line [LENGTH];
    logic [31:0]               write_word;
    logic [31:0]               group_word [LENGTH / 4];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        pointer <= '0;
      else if (advance)
        pointer <= pointer + 1'b1;
    end

    assign write_word = {feedback_im, feedback_re};

    // Only the group of four words that the pointer is in sees the write bus, so that the data inputs of the other
    // words stand still.
    if (LENGTH > 4) begin : g_held
      for (genvar g = 0; g < LENGTH / 4; g++) begin : g_group
        assign group_word[g] = write_word & {32{pointer[$clog2(LENGTH)-1:2] == g}};
      end
    end else begin : g_open
      assign group_word[0] = write_word;
    end

    for (genvar w = 0; w < LENGTH; w++) begin : g_word
      // each word is a register of its own, so that the line is read through a selection, not as a memory
      logic [31:0] word;

      clock_gate u_word_gate (
        .clk         (clk),
        .enable      (advance && pointer == w),
        .test_enable (scan_en),
        .gclk        (word_clk[w])
      );

      always_ff @(posedge word_clk[w]) begin
        word <= group_word[w / 4];
      end

      assign line[w] = word;
    end

    assign delayed = line[pointer];
  end else begin : g_shifted
    logic        line_clk;
    logic [31:0] line [LENGTH];

    clock_gate u_line_gate (
      .clk         (clk),
      .enable      (advance),
      .test_enable (scan_en),
      .gclk        (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line[0] <= {feedback_im, feedback_re};
      for (int i = 1; i < LENGTH; i++)
        line[i] <= line[i-1];
    end

    assign delayed = line[LENGTH-1];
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

  clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (gate_test),
    .gclk        (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

endmodule
