module fft512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        restart,
  input  logic        scan_en,
  input  logic        gate_test,
  input  logic [8:0]  scale,
  input  logic        ch_valid,
  input  logic [15:0] ch_i,
  input  logic [15:0] ch_q,
  input  logic [8:0]  ch_branch,
  input  logic        ch_live,
  output logic        bin_valid,
  output logic [15:0] bin_i,
  output logic [15:0] bin_q,
  output logic [8:0]  bin_index,
  output logic        bin_live,
  output logic        bin_last,
  input  logic        bist_en,
  input  logic [2:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_dout0,
  output logic [63:0] bist_dout1,
  output logic [63:0] bist_dout2
);

  // link s feeds stage s
  logic               link_valid [1:9];
  logic               link_token [1:9];
  logic               link_tag   [1:9];
  logic signed [15:0] link_re    [1:9];
  logic signed [15:0] link_im    [1:9];

  logic               stage_advance [1:9];
  logic [7:0]         stage_index   [1:9];
  logic               stage_valid   [1:9];
  logic               stage_token   [1:9];
  logic               stage_tag     [1:9];
  logic signed [15:0] stage_re      [1:9];
  logic signed [15:0] stage_im      [1:9];

  logic        delay1_men;
  logic        delay1_wen;
  logic        delay1_ren;
  logic [7:0]  delay1_addr;
  logic [31:0] delay1_din;
  logic [31:0] delay1_dout;
  logic        delay2_men;
  logic        delay2_wen;
  logic        delay2_ren;
  logic [5:0]  delay2_addr;
  logic [63:0] delay2_din;
  logic [63:0] delay2_dout;
  logic        delay3_men;
  logic        delay3_wen;
  logic        delay3_ren;
  logic [5:0]  delay3_addr;
  logic [63:0] delay3_din;
  logic [63:0] delay3_dout;

  logic [8:0]  output_position;
  logic [8:0]  position_used;
  logic        frame_live;
  logic        input_clk;

  // input register
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ch_valid),
    .test_enable (gate_test),
    .gclk        (input_clk)
  );

  always_ff @(posedge input_clk) begin
    link_re[1] <= ch_i;
    link_im[1] <= ch_q;
  end

  // the frame position follows the branch, and only the last item of a frame carries its liveness
  assign link_valid[1] = ch_valid;
  assign link_token[1] = ch_branch == 9'd0;
  assign link_tag[1] = ch_live & (ch_branch == 9'd511) & !restart;

  // stages with memory delay lines
  fft_stage_sram #(
    .STAGE     (1),
    .ADDR_BITS (8),
    .WORD_BITS (32),
    .PACKED    (1'b0)
  ) u_stage1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .gate_test     (gate_test),
    .scale         (scale[0]),
    .in_valid      (link_valid[1]),
    .in_token      (link_token[1]),
    .in_tag        (link_tag[1]),
    .in_re         (link_re[1]),
    .in_im         (link_im[1]),
    .advance       (stage_advance[1]),
    .twiddle_index (stage_index[1]),
    .out_valid     (stage_valid[1]),
    .out_token     (stage_token[1]),
    .out_tag       (stage_tag[1]),
    .out_re        (stage_re[1]),
    .out_im        (stage_im[1]),
    .mem_men       (delay1_men),
    .mem_wen       (delay1_wen),
    .mem_ren       (delay1_ren),
    .mem_addr      (delay1_addr),
    .mem_din       (delay1_din),
    .mem_dout      (delay1_dout)
  );

  fft_stage_sram #(
    .STAGE     (2),
    .ADDR_BITS (6),
    .WORD_BITS (64),
    .PACKED    (1'b1)
  ) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .gate_test     (gate_test),
    .scale         (scale[1]),
    .in_valid      (link_valid[2]),
    .in_token      (link_token[2]),
    .in_tag        (link_tag[2]),
    .in_re         (link_re[2]),
    .in_im         (link_im[2]),
    .advance       (stage_advance[2]),
    .twiddle_index (stage_index[2]),
    .out_valid     (stage_valid[2]),
    .out_token     (stage_token[2]),
    .out_tag       (stage_tag[2]),
    .out_re        (stage_re[2]),
    .out_im        (stage_im[2]),
    .mem_men       (delay2_men),
    .mem_wen       (delay2_wen),
    .mem_ren       (delay2_ren),
    .mem_addr      (delay2_addr),
    .mem_din       (delay2_din),
    .mem_dout      (delay2_dout)
  );

  fft_stage_sram #(
    .STAGE     (3),
    .ADDR_BITS (6),
    .WORD_BITS (64),
    .PACKED    (1'b0)
  ) u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .gate_test     (gate_test),
    .scale         (scale[2]),
    .in_valid      (link_valid[3]),
    .in_token      (link_token[3]),
    .in_tag        (link_tag[3]),
    .in_re         (link_re[3]),
    .in_im         (link_im[3]),
    .advance       (stage_advance[3]),
    .twiddle_index (stage_index[3]),
    .out_valid     (stage_valid[3]),
    .out_token     (stage_token[3]),
    .out_tag       (stage_tag[3]),
    .out_re        (stage_re[3]),
    .out_im        (stage_im[3]),
    .mem_men       (delay3_men),
    .mem_wen       (delay3_wen),
    .mem_ren       (delay3_ren),
    .mem_addr      (delay3_addr),
    .mem_din       (delay3_din),
    .mem_dout      (delay3_dout)
  );

  // stages with flip-flop delay lines
  for (genvar s = 4; s <= 9; s++) begin : g_flops
    fft_stage_flops #(
      .STAGE (s)
    ) u_stage (
      .clk           (clk),
      .rst_n         (rst_n),
      .restart       (restart),
      .scan_en       (scan_en),
      .gate_test     (gate_test),
      .scale         (scale[s-1]),
      .in_valid      (link_valid[s]),
      .in_token      (link_token[s]),
      .in_tag        (link_tag[s]),
      .in_re         (link_re[s]),
      .in_im         (link_im[s]),
      .advance       (stage_advance[s]),
      .twiddle_index (stage_index[s]),
      .out_valid     (stage_valid[s]),
      .out_token     (stage_token[s]),
      .out_tag       (stage_tag[s]),
      .out_re        (stage_re[s]),
      .out_im        (stage_im[s])
    );
  end

  // twiddle products between stages
  for (genvar s = 1; s <= 8; s++) begin : g_twiddle
    if (s <= 6) begin : g_general
      twiddle_mul u_twiddle (
        .clk           (clk),
        .rst_n         (rst_n),
        .restart       (restart),
        .gate_test     (gate_test),
        .phase         (phase),
        .index_load    (stage_advance[s]),
        .twiddle_index (stage_index[s]),
        .in_valid      (stage_valid[s]),
        .in_token      (stage_token[s]),
        .in_tag        (stage_tag[s]),
        .in_re         (stage_re[s]),
        .in_im         (stage_im[s]),
        .out_valid     (link_valid[s+1]),
        .out_token     (link_token[s+1]),
        .out_tag       (link_tag[s+1]),
        .out_re        (link_re[s+1]),
        .out_im        (link_im[s+1])
      );
    end else begin : g_fixed
      twiddle_fixed u_twiddle (
        .clk           (clk),
        .rst_n         (rst_n),
        .restart       (restart),
        .gate_test     (gate_test),
        .phase         (phase),
        .index_load    (stage_advance[s]),
        .twiddle_index (stage_index[s]),
        .in_valid      (stage_valid[s]),
        .in_token      (stage_token[s]),
        .in_tag        (stage_tag[s]),
        .in_re         (stage_re[s]),
        .in_im         (stage_im[s]),
        .out_valid     (link_valid[s+1]),
        .out_token     (link_token[s+1]),
        .out_tag       (link_tag[s+1]),
        .out_re        (link_re[s+1]),
        .out_im        (link_im[s+1])
      );
    end
  end

  // delay line memories
  sram_256x32 u_delay1 (
    .clk       (clk),
    .men       (delay1_men),
    .wen       (delay1_wen),
    .ren       (delay1_ren),
    .addr      (delay1_addr),
    .din       (delay1_din),
    .dout      (delay1_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({32{bist_data}})
  );

  sram_64x64 u_delay2 (
    .clk       (clk),
    .men       (delay2_men),
    .wen       (delay2_wen),
    .ren       (delay2_ren),
    .addr      (delay2_addr),
    .din       (delay2_din),
    .dout      (delay2_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  ({64{bist_data}})
  );

  sram_64x64 u_delay3 (
    .clk       (clk),
    .men       (delay3_men),
    .wen       (delay3_wen),
    .ren       (delay3_ren),
    .addr      (delay3_addr),
    .din       (delay3_din),
    .dout      (delay3_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  ({64{bist_data}})
  );

  assign bist_dout0 = delay1_dout;
  assign bist_dout1 = delay2_dout;
  assign bist_dout2 = delay3_dout;

  // output order
  // the marked first sample of a frame leaves the last stage as item 1
  assign position_used = link_token[9] ? 9'd1 : output_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_position <= 9'd0;
      frame_live <= 1'b0;
      bin_index <= 9'd0;
      bin_last <= 1'b0;
      bin_live <= 1'b0;
    end else begin
      if (link_valid[9]) begin
        output_position <= position_used + 9'd1;
        bin_index <= {<<{position_used}};
        bin_last <= position_used == 9'd511;
      end
      if (restart)
        frame_live <= 1'b0;
      else if (link_valid[9] && position_used == 9'd0)
        frame_live <= link_tag[9];
      if (restart)
        bin_live <= 1'b0;
      else if (link_valid[9])
        bin_live <= position_used == 9'd0 ? link_tag[9] : frame_live;
    end
  end

  assign bin_valid = stage_valid[9];
  assign bin_i = stage_re[9];
  assign bin_q = stage_im[9];

endmodule
