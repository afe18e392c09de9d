module twiddle_mul (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic               gate_test,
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
  logic               product_b_zero;
  logic signed [31:0] product_b_used;
  logic signed [32:0] combined;
  logic signed [17:0] rounded;
  logic signed [15:0] saturated;
  logic               second;
  logic               token_q;
  logic               tag_q;
  logic               product_load;
  logic               product_b_load;
  logic               operand_select;
  logic               factor_clk;
  logic               product_clk;
  logic               product_b_clk;
  logic               real_clk;
  logic               imaginary_clk;

  // factor lookup in the butterfly cycle
  twiddle_rom u_rom (
    .index (twiddle_index),
    .w_re  (rom_re),
    .w_im  (rom_im)
  );

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (gate_test),
    .gclk        (factor_clk)
  );

  // an identity sample loads zero factors, so that neither product switches
  always_ff @(posedge factor_clk) begin
    factor_re <= twiddle_index == 8'd0 ? 16'sd0 : rom_re;
    factor_im <= twiddle_index == 8'd0 ? 16'sd0 : rom_im;
    identity <= twiddle_index == 8'd0;
  end

  // Real part in phase 0, imaginary part in phase 1. The operand select is a register that takes the next phase
  // only in the two cycles before the products load, so that the operands stand still in slots without a sample.
  // Its next phase is the inverted phase, which holds because the datapath clock never stops with a sample in
  // the twiddle stages.
  assign operand_a = operand_select ? in_im : in_re;
  assign operand_b = operand_select ? in_re : in_im;

  // identity samples also hold the multiplier inputs at zero
  assign multiplicand_a = identity ? 16'sd0 : operand_a;
  assign multiplicand_b = identity ? 16'sd0 : operand_b;

  // products are clocked only in the two cycles whose results are rounded
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gate_test),
    .gclk        (product_clk)
  );

  // index 0 passes the sample unchanged, which the rounded 32767 factor would not
  always_ff @(posedge product_clk) begin
    product_a <= identity ? 32'(operand_a) <<< 15 : multiplicand_a * factor_re;
    product_b_zero <= identity;
  end

  // An identity sample leaves product_b as it was and adds zero in its place. The zero flag is loaded with the
  // products, because identity already belongs to the next sample when back-to-back samples round their
  // imaginary part.
  clock_gate u_product_b_gate (
    .clk         (clk),
    .enable      (product_b_load),
    .test_enable (gate_test),
    .gclk        (product_b_clk)
  );

  always_ff @(posedge product_b_clk) begin
    product_b <= multiplicand_b * factor_im;
  end

  assign product_b_used = product_b_zero ? 32'sd0 : product_b;

  // round and saturate
  assign combined = phase ? 33'(product_a) - 33'(product_b_used) : 33'(product_a) + 33'(product_b_used);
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
      product_load <= 1'b0;
      product_b_load <= 1'b0;
      operand_select <= 1'b0;
      out_valid <= 1'b0;
      token_q <= 1'b0;
      tag_q <= 1'b0;
      out_token <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      second <= in_valid;
      product_load <= index_load || in_valid;
      product_b_load <= (index_load && twiddle_index != 8'd0) || (in_valid && !identity);
      if (index_load || in_valid)
        operand_select <= !phase;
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

  // the real part leaves one cycle before the imaginary part
  clock_gate u_real_gate (
    .clk         (clk),
    .enable      (second),
    .test_enable (gate_test),
    .gclk        (real_clk)
  );

  clock_gate u_imaginary_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (gate_test),
    .gclk        (imaginary_clk)
  );

  always_ff @(posedge real_clk) begin
    out_re <= saturated;
  end

  always_ff @(posedge imaginary_clk) begin
    out_im <= saturated;
  end

endmodule
