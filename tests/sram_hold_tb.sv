`timescale 1ns/1ps

module sram_hold_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam int CYCLES = 40000;
  localparam int REPORT_LIMIT = 10;

  typedef enum int {IDLE, READ, WRITE, BIST_IDLE, BIST_WRITE, BIST_READ, RESET, STOPPED} operation;

  logic        clk = 1'b0;
  logic        running = 1'b1;
  logic        men = 1'b0;
  logic        wen = 1'b0;
  logic        ren = 1'b0;
  logic [7:0]  addr = '0;
  logic [63:0] din = '0;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [31:0] dout_short;
  logic [63:0] dout_wide;

  logic [31:0] memory_short [256];
  logic [63:0] memory_wide [64];
  logic [31:0] held_short;
  logic [63:0] held_wide;
  bit          read_short = 1'b0;
  bit          read_wide = 1'b0;
  int          errors = 0;
  int          counts [operation];
  int          held_cycles = 0;
  logic [7:0]  read_address = '0;

  // the clock stops as the datapath gate stops it
  always #(CORE_PERIOD_NS / 2.0) clk = running ? !clk : 1'b0;

  // the delay line memories of FFT stages 1 to 3
  sram_256x32 u_short (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din[31:0]),
    .dout      (dout_short),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  sram_64x64 u_wide (
    .clk       (clk),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr[5:0]),
    .din       (din),
    .dout      (dout_wide),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din)
  );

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

  // pins between accesses carry whatever the stage drives, so they change at random
  task automatic idle_pins();
    men = 1'b0;
    wen = 1'b0;
    ren = 1'b0;
    addr = 8'($urandom);
    din = {$urandom, $urandom};
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 8'($urandom);
    bist_din = {$urandom, $urandom};
  endtask

  task automatic expect_held(string after);
    if (read_short && dout_short !== held_short) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("sram-hold: 256x32 output %h after %s, expected %h held from the last read", dout_short, after,
                 held_short);
    end
    if (read_wide && dout_wide !== held_wide) begin
      errors++;
      if (errors <= REPORT_LIMIT)
        $display("sram-hold: 64x64 output %h after %s, expected %h held from the last read", dout_wide, after,
                 held_wide);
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
    for (int a = 0; a < 256; a++) begin
      men = 1'b1;
      wen = 1'b1;
      addr = 8'(a);
      din = {$urandom, $urandom};
      memory_short[a] = din[31:0];
      memory_wide[a % 64] = din;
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
          addr = 8'($urandom);
          read_address = addr;
          @(negedge clk);
          held_short = memory_short[addr];
          held_wide = memory_wide[addr[5:0]];
          read_short = 1'b1;
          read_wide = 1'b1;
          idle_pins();
          expect_held("a read");
        end
        WRITE: begin
          men = 1'b1;
          wen = 1'b1;
          addr = $urandom_range(0, 1) ? 8'($urandom) : read_address;
          din = {$urandom, $urandom};
          memory_short[addr] = din[31:0];
          memory_wide[addr[5:0]] = din;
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
          bist_addr = $urandom_range(0, 1) ? 8'($urandom) : read_address;
          bist_din = {$urandom, $urandom};
          if (step == BIST_WRITE) begin
            memory_short[bist_addr] = bist_din[31:0];
            memory_wide[bist_addr[5:0]] = bist_din;
          end
          @(negedge clk);
          if (step == BIST_READ) begin
            held_short = memory_short[bist_addr];
            held_wide = memory_wide[bist_addr[5:0]];
            read_short = 1'b1;
            read_wide = 1'b1;
          end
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

    $display("sram-hold: %0d reads, %0d writes, %0d BIST reads, %0d BIST writes, %0d reset and %0d stopped runs",
             counts[READ], counts[WRITE], counts[BIST_READ], counts[BIST_WRITE], counts[RESET], counts[STOPPED]);
    if (errors == 0 && counts[READ] > 0 && counts[BIST_READ] > 0)
      $display("sram-hold: PASS, the outputs held in %0d checked cycles", held_cycles);
    else
      $display("sram-hold: FAIL, %0d outputs changed without a read", errors);
    $finish;
  end

endmodule
