`timescale 1ns/1ps

// These checks bind to the kit macro cells, which the mutant runs keep when they flatten the design. The
// netlist runs must not bind inside the design, so only runs on the RTL read this file.
package som_read_write_pkg;

  string read_write_checks[$];

endpackage

module som_read_write_check (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_en
);

  import som_read_write_pkg::*;

  initial read_write_checks.push_back($sformatf("%m"));

  // The kit's macro writes through when read and write meet in one access. The design never asks for that, so
  // the read data of such a cycle can differ from the base's without any output showing it.
  always @(posedge clk)
    assert (bist_en || !(men && wen && ren))
    else $error("%m: memory read and written in the same cycle");

endmodule

module som_read_write_count;

  import som_read_write_pkg::*;

  // every bound check has pushed its path by the first step
  initial begin
    int expected;
    #1;
    $display("read and write checks bound to %0d macros", read_write_checks.size());
    if (!$value$plusargs("read_write_checks=%d", expected))
      $error("no +read_write_checks count given");
    else if (read_write_checks.size() != expected)
      $error("%0d read and write checks bound, expected %0d", read_write_checks.size(), expected);
  end

endmodule

bind som_tb som_read_write_count u_read_write_count ();

// every macro size
bind RM_IHPSG13_1P_512x32_c2_bm_bist som_read_write_check u_read_write_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist som_read_write_check u_read_write_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_512x16_c2_bm_bist som_read_write_check u_read_write_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist som_read_write_check u_read_write_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist som_read_write_check u_read_write_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_en(A_BIST_EN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist som_read_write_check u_read_write_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_en(A_BIST_EN));
