`timescale 1ns/1ps

// The kit's 512x16 macro with one cell stuck at 0: bit STUCK_BIT of the address that +stuck_address gives, in
// the one instance whose name holds the text of +stuck_instance. Every other instance is the kit's model. It
// replaces the kit's file of this macro in a simulation, and the kit's behavioral core does the storage.
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM
);

  import som_check_pkg::has_text;

  localparam int STUCK_BIT = 5;

  wire [15:0] stored;
  wire        clock;
  bit         stuck = 1'b0;
  int         stuck_address = 0;
  logic [8:0] read_address = '0;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (stored),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  initial begin
    string name;
    if ($value$plusargs("stuck_instance=%s", name) && $value$plusargs("stuck_address=%d", stuck_address))
      stuck = has_text($sformatf("%m"), name);
    if (stuck)
      $display("stuck at 0: bit %0d of address %0d in %m", STUCK_BIT, stuck_address);
  end

  // the address of the last read, through the same port selection as the core
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

  always @(posedge clock)
    if (A_BIST_EN ? A_BIST_MEN && A_BIST_REN : A_MEN && A_REN)
      read_address <= A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  assign A_DOUT = stuck && read_address == 9'(stuck_address) ? stored & ~(16'd1 << STUCK_BIT) : stored;

endmodule
