`timescale 1ns/1ps

module som_spi_host (
  output logic       sclk,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  localparam real HALF_NS = 20.0;
  localparam real LAUNCH_NS = 4.0;
  localparam int HEADER_NIBBLES = 6;
  localparam int DUMMY_NIBBLES = 8;

  logic [3:0] drive = 4'h0;
  logic       drive_en = 1'b0;
  int         accesses = 0;

  assign io = drive_en ? drive : 4'bz;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
  end

  // each nibble is launched just after a rising edge, and read data is taken
  // just before the edge that follows its launch
  task automatic transfer(input logic [3:0] send[$], input int total, input int receive_from,
                          output logic [3:0] received[$]);
    received.delete();
    cs_n = 1'b0;
    launch(send, 0);
    #(2 * HALF_NS);
    for (int i = 0; i < total; i++) begin
      if (i >= receive_from)
        received.push_back(io);
      sclk = 1'b1;
      #(LAUNCH_NS);
      launch(send, i + 1);
      #(HALF_NS - LAUNCH_NS);
      sclk = 1'b0;
      #(HALF_NS);
    end
    drive_en = 1'b0;
    cs_n = 1'b1;
    #(2 * HALF_NS);
    accesses++;
  endtask

  function automatic void launch(ref logic [3:0] send[$], input int index);
    if (index < send.size()) begin
      drive = send[index];
      drive_en = 1'b1;
    end else begin
      drive_en = 1'b0;
    end
  endfunction

  function automatic void header(ref logic [3:0] nibbles[$], input logic [7:0] command,
                                 input logic [15:0] address);
    nibbles.push_back(command[7:4]);
    nibbles.push_back(command[3:0]);
    for (int i = 3; i >= 0; i--)
      nibbles.push_back(address[4*i +: 4]);
  endfunction

  task automatic write_words(input logic [15:0] address, input logic [31:0] words[$]);
    logic [3:0] nibbles[$];
    logic [3:0] unused[$];
    header(nibbles, 8'h02, address);
    foreach (words[w])
      for (int i = 7; i >= 0; i--)
        nibbles.push_back(words[w][4*i +: 4]);
    transfer(nibbles, nibbles.size(), nibbles.size(), unused);
  endtask

  // from the call of write to the rising edge that samples its last nibble
  function automatic real write_lead_ns();
    return 2 * HALF_NS * (HEADER_NIBBLES + 8);
  endfunction

  task automatic write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] words[$];
    words.push_back(value);
    write_words(address, words);
  endtask

  task automatic read_words(input logic [15:0] address, input int count, output logic [31:0] words[$]);
    logic [3:0] nibbles[$];
    logic [3:0] received[$];
    header(nibbles, 8'h0B, address);
    transfer(nibbles, HEADER_NIBBLES + DUMMY_NIBBLES + 8 * count, HEADER_NIBBLES + DUMMY_NIBBLES, received);
    words.delete();
    for (int w = 0; w < count; w++) begin
      logic [31:0] value;
      for (int i = 0; i < 8; i++)
        value[4*(7 - i) +: 4] = received[8*w + i];
      words.push_back(value);
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] words[$];
    read_words(address, 1, words);
    value = words[0];
  endtask

endmodule
