module twiddle_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               phase,
  input  logic               index_load,
  input  logic [7:0]         twiddle_index,
  input  logic               in_valid,
  input  logic               in_token,
  input  logic               in_tag,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic               out_token,
  output logic               out_tag,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im
);

  logic signed [15:0] rom_re;
  logic signed [15:0] rom_im;
  logic signed [15:0] factor_re;
  logic signed [15:0] factor_im;
  logic               identity;
  logic signed [15:0] operand_a;
  logic signed [15:0] operand_b;
  logic signed [15:0] multiplicand_a;
  logic signed [15:0] multiplicand_b;
  logic signed [31:0] product_a;
  logic signed [31:0] product_b;
  logic signed [32:0] combined;
  logic signed [17:0] rounded;
  logic signed [15:0] saturated;
  logic               second;
  logic               token_q;
  logic               tag_q;

  // factor lookup in the butterfly cycle
  twiddle_rom u_rom (
    .index (twiddle_index),
    .w_re  (rom_re),
    .w_im  (rom_im)
  );

  // an identity sample loads zero factors, so that neither product switches
  always_ff @(posedge clk) begin
    if (index_load) begin
      factor_re <= twiddle_index == 8'd0 ? 16'sd0 : rom_re;
      factor_im <= twiddle_index == 8'd0 ? 16'sd0 : rom_im;
      identity <= twiddle_index == 8'd0;
    end
  end

  // real part in phase 0, imaginary part in phase 1
  assign operand_a = phase ? in_im : in_re;
  assign operand_b = phase ? in_re : in_im;

  // identity samples also hold the multiplier inputs at zero
  assign multiplicand_a = identity ? 16'sd0 : operand_a;
  assign multiplicand_b = identity ? 16'sd0 : operand_b;

  // index 0 passes the sample unchanged, which the rounded 32767 factor would not
  always_ff @(posedge clk) begin
    product_a <= identity ? 32'(operand_a) <<< 15 : multiplicand_a * factor_re;
    product_b <= identity ? 32'sd0 : multiplicand_b * factor_im;
  end

  // round and saturate
  assign combined = phase ? 33'(product_a) - 33'(product_b) : 33'(product_a) + 33'(product_b);
  assign rounded = 18'((combined + 33'sd16384) >>> 15);

  always_comb begin
    if (rounded > 18'sd32767)
      saturated = 16'sd32767;
    else if (rounded < -18'sd32768)
      saturated = -16'sd32768;
    else
      saturated = rounded[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      out_valid <= 1'b0;
      token_q <= 1'b0;
      tag_q <= 1'b0;
      out_token <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      second <= in_valid;
      out_valid <= second;
      if (in_valid)
        token_q <= in_token;
      if (restart)
        tag_q <= 1'b0;
      else if (in_valid)
        tag_q <= in_tag;
      if (second)
        out_token <= token_q;
      if (restart)
        out_tag <= 1'b0;
      else if (second)
        out_tag <= tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second)
      out_re <= saturated;
    if (out_valid)
      out_im <= saturated;
  end

endmodule
