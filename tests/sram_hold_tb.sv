`timescale 1ns/1ps

module sram_hold_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam int CYCLES = 40000;
  localparam int REPORT_LIMIT = 10;
  localparam int MACROS = 6;

  typedef enum int {IDLE, READ, WRITE, BIST_IDLE, BIST_WRITE, BIST_READ, RESET, STOPPED} operation;

  // macro sizes, in the order of the instances below
  localparam int WORDS [MACROS] = '{256, 64, 512, 512, 512, 256};
  localparam int BITS [MACROS] = '{32, 64, 32, 64, 16, 64};

  logic        clk = 1'b0;
  logic        running = 1'b1;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [8:0]  addr = '0;
  logic [63:0] din = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [63:0] dout [MACROS];

  logic [63:0] memory [MACROS][512];
  logic [63:0] held [MACROS];
  bit          read_done = 1'b0;
  int          errors = 0;
  int          counts [operation];
  int          held_cycles = 0;
  logic [8:0]  read_address = '0;

  // the clock stops as the datapath gate stops it
  always #(CORE_PERIOD_NS / 2.0) clk = running ? !clk : 1'b0;

  // FFT delay lines of stages 1 to 3, the event records
  sram_256x32 u_256x32 (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr[7:0]),
    .din       (din[31:0]),
    .dout      (dout[0][31:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  sram_64x64 u_64x64 (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr[5:0]),
    .din       (din),
    .dout      (dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din)
  );

  // filter history, Welch sums and floor estimates
  sram_512x32 u_512x32 (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din[31:0]),
    .dout      (dout[2][31:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  // coefficients
  sram_512x64 u_512x64 (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (dout[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  // max-hold and previous-row labels
  sram_512x16 u_512x16 (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din[15:0]),
    .dout      (dout[4][15:0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[15:0])
  );

  // event records
  sram_256x64 u_256x64 (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr[7:0]),
    .din       (din),
    .dout      (dout[5]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din)
  );

  assign dout[0][63:32] = '0;
  assign dout[2][63:32] = '0;
  assign dout[4][63:16] = '0;

  function automatic operation draw();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 15)
      return READ;
    else if (pick < 45)
      return WRITE;
    else if (pick < 60)
      return IDLE;
    else if (pick < 68)
      return BIST_IDLE;
    else if (pick < 80)
      return BIST_WRITE;
    else if (pick < 85)
      return BIST_READ;
    else if (pick < 93)
      return RESET;
    else
      return STOPPED;
  endfunction

  function automatic logic [63:0] word_mask(int m);
    return BITS[m] == 64 ? '1 : (64'd1 << BITS[m]) - 64'd1;
  endfunction

  // pins between accesses carry whatever the stage drives, so they change at random
  task automatic idle_pins();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = 9'($urandom);
    din = {$urandom, $urandom};
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 9'($urandom);
    bist_din = {$urandom, $urandom};
  endtask

  task automatic store(logic [8:0] address, logic [63:0] data);
    for (int m = 0; m < MACROS; m++)
      memory[m][address % WORDS[m]] = data & word_mask(m);
  endtask

  task automatic load(logic [8:0] address);
    for (int m = 0; m < MACROS; m++)
      held[m] = memory[m][address % WORDS[m]];
    read_done = 1'b1;
  endtask

  function automatic string word_text(int m, logic [63:0] word);
    string text;
    text = $sformatf("%h", word);
    return text.substr(16 - BITS[m] / 4, 15);
  endfunction

  task automatic expect_held(string after);
    for (int m = 0; m < MACROS; m++)
      if (read_done && dout[m] !== held[m]) begin
        errors++;
        if (errors <= REPORT_LIMIT)
          $display("sram-hold: %0dx%0d output %s after %s, expected %s held from the last read", WORDS[m], BITS[m],
                   word_text(m, dout[m]), after, word_text(m, held[m]));
      end
    held_cycles++;
  endtask

  initial begin
    operation step;
    int length;
    int seed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    idle_pins();
    repeat (4)
      @(negedge clk);

    // known contents
    for (int a = 0; a < 512; a++) begin
      men = 1'b1;
      wen = 1'b1;
      addr = 9'(a);
      din = {$urandom, $urandom};
      store(addr, din);
      @(negedge clk);
    end
    idle_pins();
    @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      step = draw();
      counts[step]++;
      case (step)
        READ: begin
          men = 1'b1;
          ren = 1'b1;
          addr = 9'($urandom);
          read_address = addr;
          @(negedge clk);
          load(addr);
          idle_pins();
          expect_held("a read");
        end
        WRITE: begin
          men = 1'b1;
          wen = 1'b1;
          addr = $urandom_range(0, 1) ? 9'($urandom) : read_address;
          din = {$urandom, $urandom};
          store(addr, din);
          @(negedge clk);
          idle_pins();
          expect_held("a write");
        end
        BIST_IDLE, BIST_WRITE, BIST_READ: begin
          bist_en = 1'b1;
          @(negedge clk);
          expect_held("the BIST enable");
          bist_men = step != BIST_IDLE;
          bist_wen = step == BIST_WRITE;
          bist_ren = step == BIST_READ;
          bist_addr = $urandom_range(0, 1) ? 9'($urandom) : read_address;
          bist_din = {$urandom, $urandom};
          if (step == BIST_WRITE)
            store(bist_addr, bist_din);
          @(negedge clk);
          if (step == BIST_READ)
            load(bist_addr);
          idle_pins();
          expect_held(step == BIST_READ ? "a BIST read" : "a BIST access without a read");
          @(negedge clk);
          expect_held("an idle BIST cycle");
          bist_en = 1'b0;
          @(negedge clk);
          expect_held("the end of BIST");
        end
        RESET: begin
          // the stage's enables are reset, while its address and data registers keep changing
          length = $urandom_range(1, 20);
          repeat (length) begin
            idle_pins();
            @(negedge clk);
            expect_held("a reset cycle");
          end
        end
        STOPPED: begin
          running = 1'b0;
          length = $urandom_range(1, 20);
          repeat (length) begin
            idle_pins();
            #(CORE_PERIOD_NS);
          end
          running = 1'b1;
          @(negedge clk);
          expect_held("a stopped clock");
        end
        default: begin
          idle_pins();
          @(negedge clk);
          expect_held("an idle cycle");
        end
      endcase
    end

    $display("sram-hold: %0d macros, %0d reads, %0d writes, %0d BIST reads, %0d BIST writes, %0d reset and %0d stopped runs",
             MACROS, counts[READ], counts[WRITE], counts[BIST_READ], counts[BIST_WRITE], counts[RESET],
             counts[STOPPED]);
    if (errors == 0 && counts[READ] > 0 && counts[BIST_READ] > 0)
      $display("sram-hold: PASS, the outputs held in %0d checked cycles", held_cycles);
    else
      $display("sram-hold: FAIL, %0d outputs changed without a read", errors);
    $finish;
  end

endmodule
