module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        arith_phase,
  input  logic        restart,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [9:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack,
  output logic [31:0] coef_rdata,
  output logic        ch_valid,
  output logic [15:0] ch_i,
  output logic [15:0] ch_q,
  output logic [8:0]  ch_branch,
  output logic        ch_live,
  input  logic        bist_en,
  input  logic [3:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] bist_dout0,
  output logic [31:0] bist_dout1,
  output logic [31:0] bist_dout2,
  output logic [63:0] bist_dout3
);

  logic [8:0]         branch;
  logic [1:0]         passes;
  logic [8:0]         sample_branch;
  logic [1:0]         sample_passes;
  logic               sample_live;

  logic               valid1;
  logic               valid2;
  logic               valid3;
  logic               valid4;
  logic               valid5;
  logic               live1;
  logic               live2;
  logic               live4;
  logic [23:0]        sample1;
  logic [23:0]        sample2;
  logic [8:0]         branch1;
  logic [8:0]         branch2;
  logic [8:0]         branch4;

  logic [31:0]        history0_dout;
  logic [31:0]        history1_dout;
  logic [31:0]        history2_dout;
  logic [63:0]        coef_dout;
  logic [23:0]        tap1;
  logic [23:0]        tap2;
  logic [23:0]        tap3;
  logic [63:0]        coef_word;
  logic [63:0]        coef_hold;
  logic [63:0]        coefficients;
  logic               history_men;
  logic               history_wen;
  logic [8:0]         history_addr;

  logic signed [11:0] operand [4];
  logic signed [15:0] weight [4];
  logic signed [27:0] product [4];
  logic signed [28:0] pair_low;
  logic signed [28:0] pair_high;
  logic signed [29:0] total;
  logic signed [18:0] shifted;
  logic signed [15:0] filtered;

  logic               request_pending;
  logic               request_write;
  logic [9:0]         request_addr;
  logic [31:0]        request_data;
  logic [31:0]        staged_low;
  logic               serve;
  logic               spi_read;
  logic               spi_write;
  logic               read_wait;
  logic               read_ack;
  logic               write_ack;
  logic               coef_men;
  logic               coef_wen;
  logic               coef_ren;
  logic [8:0]         coef_mem_addr;

  // sample count since the restart
  assign sample_branch = restart ? 9'd0 : branch;
  assign sample_passes = restart ? 2'd0 : passes;
  assign sample_live = sample_passes == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch <= 9'd0;
      passes <= 2'd0;
    end else if (smp_valid) begin
      branch <= sample_branch + 9'd1;
      if (sample_branch == 9'd511 && sample_passes != 2'd3)
        passes <= sample_passes + 2'd1;
      else
        passes <= sample_passes;
    end else if (restart) begin
      branch <= 9'd0;
      passes <= 2'd0;
    end
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      ch_valid <= 1'b0;
      live1 <= 1'b0;
      live2 <= 1'b0;
      live4 <= 1'b0;
      ch_live <= 1'b0;
      branch1 <= 9'd0;
      branch2 <= 9'd0;
      branch4 <= 9'd0;
      ch_branch <= 9'd0;
    end else begin
      valid1 <= smp_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      ch_valid <= valid5;
      if (smp_valid)
        branch1 <= sample_branch;
      if (valid1)
        branch2 <= branch1;
      if (valid3)
        branch4 <= branch2;
      if (valid5)
        ch_branch <= branch4;
      if (restart) begin
        live1 <= 1'b0;
        live2 <= 1'b0;
        live4 <= 1'b0;
        ch_live <= 1'b0;
      end else begin
        if (smp_valid)
          live1 <= sample_live;
        if (valid1)
          live2 <= live1;
        if (valid3)
          live4 <= live2;
        if (valid5)
          ch_live <= live4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (smp_valid)
      sample1 <= {smp_q, smp_i};
    if (valid1)
      sample2 <= sample1;
  end

  // history read in phase 0, written back one tap older in the next phase 1
  assign history_men = smp_valid | valid3;
  assign history_wen = valid3;
  assign history_addr = valid3 ? branch2 : sample_branch;

  sram_512x32 u_hist0 (
    .clk       (clk),
    .men       (history_men),
    .wen       (history_wen),
    .ren       (smp_valid),
    .addr      (history_addr),
    .din       ({8'd0, sample2}),
    .dout      (history0_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x32 u_hist1 (
    .clk       (clk),
    .men       (history_men),
    .wen       (history_wen),
    .ren       (smp_valid),
    .addr      (history_addr),
    .din       ({8'd0, tap1}),
    .dout      (history1_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  sram_512x32 u_hist2 (
    .clk       (clk),
    .men       (history_men),
    .wen       (history_wen),
    .ren       (smp_valid),
    .addr      (history_addr),
    .din       ({8'd0, tap2}),
    .dout      (history2_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({32{bist_data}})
  );

  // coefficient memory, samples in phase 0 and SPI in phase 1
  assign serve = request_pending & phase;
  assign spi_read = serve & !request_write;
  assign spi_write = serve & request_write & request_addr[0];
  assign coef_men = smp_valid | spi_read | spi_write;
  assign coef_wen = spi_write;
  assign coef_ren = smp_valid | spi_read;
  assign coef_mem_addr = smp_valid ? sample_branch : request_addr[9:1];

  sram_512x64 u_coef (
    .clk       (clk),
    .men       (coef_men),
    .wen       (coef_wen),
    .ren       (coef_ren),
    .addr      (coef_mem_addr),
    .din       ({request_data, staged_low}),
    .dout      (coef_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  ({64{bist_data}})
  );

  assign bist_dout0 = history0_dout;
  assign bist_dout1 = history1_dout;
  assign bist_dout2 = history2_dout;
  assign bist_dout3 = coef_dout;

  // read data registers load every cycle; the macros hold their output between reads
  always_ff @(posedge clk) begin
    tap1 <= history0_dout[23:0];
    tap2 <= history1_dout[23:0];
    tap3 <= history2_dout[23:0];
    coef_word <= coef_dout;
    coef_hold <= coef_word;
  end

  // I products in phase 0, Q products in phase 1
  // an SPI read in the phase 1 after a sample read replaces coef_word, so the Q products take coef_hold
  assign coefficients = arith_phase ? coef_hold : coef_word;
  assign operand[0] = arith_phase ? sample2[23:12] : sample2[11:0];
  assign operand[1] = arith_phase ? tap1[23:12] : tap1[11:0];
  assign operand[2] = arith_phase ? tap2[23:12] : tap2[11:0];
  assign operand[3] = arith_phase ? tap3[23:12] : tap3[11:0];

  for (genvar t = 0; t < 4; t++) begin : g_tap
    assign weight[t] = coefficients[16*t +: 16];

    always_ff @(posedge clk) begin
      product[t] <= operand[t] * weight[t];
    end
  end

  // sum, round and saturate
  always_ff @(posedge clk) begin
    pair_low <= 29'(product[0]) + 29'(product[1]) + 29'sd1024;
    pair_high <= 29'(product[2]) + 29'(product[3]);
  end

  assign total = 30'(pair_low) + 30'(pair_high);
  assign shifted = 19'(total >>> 11);

  always_comb begin
    if (shifted > 19'sd32767)
      filtered = 16'sd32767;
    else if (shifted < -19'sd32768)
      filtered = -16'sd32768;
    else
      filtered = shifted[15:0];
  end

  always_ff @(posedge clk) begin
    if (valid4)
      ch_i <= filtered;
    if (valid5)
      ch_q <= filtered;
  end

  // SPI coefficient port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_write <= 1'b0;
      request_addr <= 10'd0;
      read_wait <= 1'b0;
      read_ack <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      if (coef_req) begin
        request_pending <= 1'b1;
        request_write <= coef_write;
        request_addr <= coef_addr;
      end else if (serve) begin
        request_pending <= 1'b0;
      end
      read_wait <= spi_read;
      read_ack <= read_wait;
      write_ack <= serve & request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req)
      request_data <= coef_wdata;
    if (serve && request_write && !request_addr[0])
      staged_low <= request_data;
  end

  assign coef_ack = read_ack | write_ack;
  assign coef_rdata = request_addr[0] ? coef_word[63:32] : coef_word[31:0];

endmodule
