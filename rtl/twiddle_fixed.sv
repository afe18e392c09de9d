module twiddle_fixed (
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

  // the last stages use only index 0, 64, 128 and 192, whose factors are (32767, 0),
  // (23170, -23170), (0, -32767) and (-23170, -23170)
  localparam logic signed [16:0] DIAGONAL = 17'sd23170;
  localparam logic signed [16:0] AXIS = 17'sd32767;

  logic [1:0]         quadrant;
  logic signed [17:0] total;
  logic signed [17:0] difference;
  logic signed [17:0] operand;
  logic signed [17:0] axis_operand;
  logic signed [17:0] diagonal_operand;
  logic signed [34:0] product;
  logic signed [34:0] rounded_sum;
  logic signed [19:0] rounded;
  logic signed [15:0] saturated;
  logic               second;
  logic               token_q;
  logic               tag_q;
  logic               product_load;
  logic               operand_select;
  logic               factor_clk;
  logic               product_clk;
  logic               real_clk;
  logic               imaginary_clk;

  clock_gate u_factor_gate (
    .clk         (clk),
    .enable      (index_load),
    .test_enable (gate_test),
    .gclk        (factor_clk)
  );

  always_ff @(posedge factor_clk) begin
    quadrant <= twiddle_index[7:6];
  end

  // One product a cycle, real part in phase 0. The operand select takes the next phase only in the two cycles
  // before the product loads, so that the operand stands still in slots without a sample.
  assign total = 18'(in_re) + 18'(in_im);
  assign difference = 18'(in_im) - 18'(in_re);

  always_comb begin
    case ({operand_select, quadrant})
      3'b0_01: operand = total;
      3'b0_10: operand = 18'(in_im);
      3'b0_11: operand = difference;
      3'b1_01: operand = difference;
      3'b1_10: operand = -18'(in_re);
      3'b1_11: operand = -total;
      3'b1_00: operand = 18'(in_im);
      default: operand = 18'(in_re);
    endcase
  end

  // each constant product sees the operand only in its own quadrants, so the unused one does not switch
  assign axis_operand = quadrant == 2'd2 ? operand : 18'sd0;
  assign diagonal_operand = quadrant[0] ? operand : 18'sd0;

  // the product is clocked only in the two cycles whose results are rounded
  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gate_test),
    .gclk        (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (quadrant == 2'd0)
      product <= 35'(operand) <<< 15;
    else if (quadrant == 2'd2)
      product <= axis_operand * AXIS;
    else
      product <= diagonal_operand * DIAGONAL;
  end

  // round and saturate
  assign rounded_sum = product + 35'sd16384;
  assign rounded = 20'(rounded_sum >>> 15);

  always_comb begin
    if (rounded > 20'sd32767)
      saturated = 16'sd32767;
    else if (rounded < -20'sd32768)
      saturated = -16'sd32768;
    else
      saturated = rounded[15:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      product_load <= 1'b0;
      operand_select <= 1'b0;
      out_valid <= 1'b0;
      token_q <= 1'b0;
      tag_q <= 1'b0;
      out_token <= 1'b0;
      out_tag <= 1'b0;
    end else begin
      second <= in_valid;
      product_load <= index_load || in_valid;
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
