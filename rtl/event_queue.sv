module event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        gate_test,

  input  logic        ev_valid,
  input  logic [63:0] ev_record,

  input  logic        rec_pop,
  output logic        rec_valid,
  output logic [63:0] rec_data,

  output logic [8:0]  level,
  output logic        record_dropped,

  input  logic        bist_en,
  input  logic [0:0]  bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] bist_dout0
);

  logic        accept;
  logic        popped;
  logic        write_pending;
  logic        write_clk;
  logic [63:0] write_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  stored;
  logic        read_now;
  logic        read_pending;
  logic        head_clk;
  logic        count_clk;
  logic [63:0] memory_dout;

  // admission
  assign accept = ev_valid && !level[8];
  assign popped = rec_valid && rec_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      record_dropped <= 1'b0;
    else
      record_dropped <= ev_valid && level[8];
  end

  // write buffer
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= ev_record;
  end

  // a write always wins the port, and a read takes the next free cycle
  assign read_now = !write_pending && (stored != 9'd0) && !read_pending && (!rec_valid || popped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      read_pending <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      write_pending <= accept;
      read_pending <= read_now;

      if (read_pending)
        rec_valid <= 1'b1;
      else if (popped)
        rec_valid <= 1'b0;
    end
  end

  // level, pointers and count
  clock_gate u_count_gate (
    .clk         (clk),
    .enable      (accept || popped || write_pending || read_now),
    .test_enable (gate_test),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 9'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
    end else begin
      if (accept && !popped)
        level <= level + 9'd1;
      else if (popped && !accept)
        level <= level - 9'd1;

      if (write_pending)
        write_pointer <= write_pointer + 8'd1;

      if (read_now)
        read_pointer <= read_pointer + 8'd1;

      if (write_pending)
        stored <= stored + 9'd1;
      else if (read_now)
        stored <= stored - 9'd1;
    end
  end

  sram_256x64 u_records (
    .clk       (clk),
    .men       (write_pending || read_now),
    .wen       (write_pending),
    .ren       (read_now),
    .addr      (write_pending ? write_pointer : read_pointer),
    .din       (write_data),
    .dout      (memory_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  ({64{bist_data}})
  );

  assign bist_dout0 = memory_dout;

  // head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    rec_data <= memory_dout;
  end

endmodule
