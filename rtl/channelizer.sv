module channelizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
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
  output logic [63:0] bist_dout3,
  input  logic        gate_test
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
  logic               product_load;
  logic               pair_load;
  logic               operand_phase;
  logic               clk_stage1;
  logic               clk_stage2;
  logic               clk_stage4;
  logic               clk_out_i;
  logic               clk_out_q;
  logic               clk_product;
  logic               clk_pair;
  logic               clk_request;
  logic               clk_staged;
  logic               clk_coef;
  logic               coef_read_done;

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
      product_load <= 1'b0;
      pair_load <= 1'b0;
      operand_phase <= 1'b0;
    end else begin
      valid1 <= smp_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      ch_valid <= valid5;
      product_load <= valid1 || valid2;
      pair_load <= valid2 || valid3;
      operand_phase <= valid2;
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

  // stage banks
  clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (gate_test),
    .gclk        (clk_stage1)
  );

  clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (gate_test),
    .gclk        (clk_stage2)
  );

  clock_gate u_gate_stage4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (gate_test),
    .gclk        (clk_stage4)
  );

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n)
      branch1 <= 9'd0;
    else
      branch1 <= sample_branch;
  end

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n)
      branch2 <= 9'd0;
    else
      branch2 <= branch1;
  end

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n)
      branch4 <= 9'd0;
    else
      branch4 <= branch2;
  end

  always_ff @(posedge clk_stage1) begin
    sample1 <= {smp_q, smp_i};
  end

  always_ff @(posedge clk_stage2) begin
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

  // read data registers
  // The taps and coef_word load only in the cycle after a read of their macro. That gives the values of a load
  // in every cycle only because the macros hold their output between reads. coef_hold takes coef_word, not the
  // macro, so it keeps its load in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      coef_read_done <= 1'b0;
    else
      coef_read_done <= coef_ren;
  end

  clock_gate u_gate_coef (
    .clk         (clk),
    .enable      (coef_read_done),
    .test_enable (gate_test),
    .gclk        (clk_coef)
  );

  always_ff @(posedge clk_stage2) begin
    tap1 <= history0_dout[23:0];
    tap2 <= history1_dout[23:0];
    tap3 <= history2_dout[23:0];
  end

  always_ff @(posedge clk_coef) begin
    coef_word <= coef_dout;
  end

  always_ff @(posedge clk) begin
    coef_hold <= coef_word;
  end

  // I products in the valid2 cycle, Q products in the valid3 cycle
  // The operand select is high in the valid3 cycle alone, so it stays low through slots without a sample and
  // the multiplier inputs do not move there. It is a register of its own because the select starts the longest
  // paths into the products.
  // an SPI read in the phase 1 after a sample read replaces coef_word, so the Q products take coef_hold
  assign coefficients = operand_phase ? coef_hold : coef_word;
  assign operand[0] = operand_phase ? sample2[23:12] : sample2[11:0];
  assign operand[1] = operand_phase ? tap1[23:12] : tap1[11:0];
  assign operand[2] = operand_phase ? tap2[23:12] : tap2[11:0];
  assign operand[3] = operand_phase ? tap3[23:12] : tap3[11:0];

  // products load in the I and Q cycles of a sample and the pair sums one cycle later, on gates of their own
  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (gate_test),
    .gclk        (clk_product)
  );

  clock_gate u_gate_pair (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (gate_test),
    .gclk        (clk_pair)
  );

  for (genvar t = 0; t < 4; t++) begin : g_tap
    assign weight[t] = coefficients[16*t +: 16];

    always_ff @(posedge clk_product) begin
      product[t] <= operand[t] * weight[t];
    end
  end

  // sum, round and saturate
  always_ff @(posedge clk_pair) begin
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

  clock_gate u_gate_out_i (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (gate_test),
    .gclk        (clk_out_i)
  );

  clock_gate u_gate_out_q (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (gate_test),
    .gclk        (clk_out_q)
  );

  always_ff @(posedge clk_out_i) begin
    ch_i <= filtered;
  end

  always_ff @(posedge clk_out_q) begin
    ch_q <= filtered;
  end

  always_ff @(posedge clk_out_q or negedge rst_n) begin
    if (!rst_n)
      ch_branch <= 9'd0;
    else
      ch_branch <= branch4;
  end

  // SPI coefficient port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      read_wait <= 1'b0;
      read_ack <= 1'b0;
      write_ack <= 1'b0;
    end else begin
      if (coef_req)
        request_pending <= 1'b1;
      else if (serve)
        request_pending <= 1'b0;
      read_wait <= spi_read;
      read_ack <= read_wait;
      write_ack <= serve & request_write;
    end
  end

  // request staging
  clock_gate u_gate_request (
    .clk         (clk),
    .enable      (coef_req),
    .test_enable (gate_test),
    .gclk        (clk_request)
  );

  always_ff @(posedge clk_request or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_addr <= 10'd0;
    end else begin
      request_write <= coef_write;
      request_addr <= coef_addr;
    end
  end

  always_ff @(posedge clk_request) begin
    request_data <= coef_wdata;
  end

  // The low half loads in the serving phase 1 only, so its gate opens for the whole pending request and the
  // load keeps its own condition.
  clock_gate u_gate_staged (
    .clk         (clk),
    .enable      (request_pending),
    .test_enable (gate_test),
    .gclk        (clk_staged)
  );

  always_ff @(posedge clk_staged) begin
    if (serve && request_write && !request_addr[0])
      staged_low <= request_data;
  end

  assign coef_ack = read_ack | write_ack;
  assign coef_rdata = request_addr[0] ? coef_word[63:32] : coef_word[31:0];

endmodule
