module power_calc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bin_valid,
  input  logic [15:0] bin_i,
  input  logic [15:0] bin_q,
  input  logic [8:0]  bin_index,
  input  logic        bin_live,
  input  logic        bin_last,
  output logic        pwr_valid,
  output logic [30:0] pwr_value,
  output logic [7:0]  pwr_code,
  output logic [8:0]  pwr_index,
  output logic        pwr_live,
  output logic        pwr_last,
  output logic        pwr_next,
  input  logic        gate_test
);

  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic signed [15:0] q_hold;
  logic signed [15:0] operand;
  logic        [31:0] square;
  logic        [31:0] first_square;
  logic        [31:0] sum;
  logic        [7:0]  code;
  logic        [8:0]  index1;
  logic               live1;
  logic               last1;
  logic               clk_input;
  logic               clk_first;
  logic               clk_sum;
  logic               clk_code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      pwr_valid <= 1'b0;
    end else begin
      valid1 <= bin_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      pwr_valid <= valid3;
    end
  end

  // the spectral unit shares this unit's clock enable, so it can take valid3 as the next pwr_valid
  assign pwr_next = valid3;

  // stage banks
  clock_gate u_gate_input (
    .clk         (clk),
    .enable      (bin_valid),
    .test_enable (gate_test),
    .gclk        (clk_input)
  );

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (gate_test),
    .gclk        (clk_first)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (gate_test),
    .gclk        (clk_sum)
  );

  clock_gate u_gate_code (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (gate_test),
    .gclk        (clk_code)
  );

  always_ff @(posedge clk_input or negedge rst_n) begin
    if (!rst_n) begin
      index1 <= 9'd0;
      live1 <= 1'b0;
      last1 <= 1'b0;
    end else begin
      index1 <= bin_index;
      live1 <= bin_live;
      last1 <= bin_last;
    end
  end

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      pwr_index <= 9'd0;
      pwr_live <= 1'b0;
      pwr_last <= 1'b0;
    end else begin
      pwr_index <= index1;
      pwr_live <= live1;
      pwr_last <= last1;
    end
  end

  // one squarer, I in the valid cycle and Q in the next
  assign operand = valid1 ? q_hold : bin_i;

  always_ff @(posedge clk_input) begin
    q_hold <= bin_q;
  end

  always_ff @(posedge clk) begin
    square <= operand * operand;
  end

  always_ff @(posedge clk_first) begin
    first_square <= square;
  end

  // sum and clamp, which only I = Q = -32768 needs
  assign sum = first_square + square;

  always_ff @(posedge clk_sum) begin
    pwr_value <= sum[31] ? 31'h7fff_ffff : sum[30:0];
  end

  log_code u_log (
    .value (pwr_value),
    .code  (code)
  );

  always_ff @(posedge clk_code) begin
    pwr_code <= code;
  end

endmodule
