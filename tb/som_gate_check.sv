`timescale 1ns/1ps

// These checks bind to kit cells and macros inside the design, which the bench that runs on the netlists must
// not do, so they stand in a file of their own that only the runs on the RTL read. They bind to the cells and
// not to the wrappers, because the mutant runs flatten the design and keep only its cells.
module som_gate_check (
  input logic gclk
);

  import som_check_pkg::*;

  string unit = "";

  initial begin
    string path;
    path = $sformatf("%m");
    if (has_text(path, "u_gate_labeler."))
      unit = "labeler";
    else if (has_text(path, "u_gate_events."))
      unit = "event queue";
    if (unit != "")
      gate_checks.push_back(unit);
  end

  always @(posedge gclk)
    if (unit != "")
      assert (!gates_closed)
      else $error("the %s clock runs after the drain, with detection off or the adc clock stopped", unit);

endmodule

module som_memory_check (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import som_check_pkg::*;

  initial memory_checks.push_back($sformatf("%m"));

  // The macro samples its pins at this edge, and an enable without a read or a write still draws access power.
  // The BIST port counts only while A_BIST_EN selects it.
  always @(posedge clk)
    assert (!(men && !wen && !ren))
    else $error("%m: memory enabled without a read or a write");

  always @(posedge bist_clk)
    assert (!(bist_en && bist_men && !bist_wen && !bist_ren))
    else $error("%m: memory enabled through the BIST port without a read or a write");

endmodule

bind sg13g2_slgcp_1 som_gate_check u_gate_check (.gclk(GCLK));

// every macro size
bind RM_IHPSG13_1P_512x32_c2_bm_bist som_memory_check u_memory_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_512x64_c2_bm_bist som_memory_check u_memory_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_512x16_c2_bm_bist som_memory_check u_memory_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_256x32_c2_bm_bist som_memory_check u_memory_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist som_memory_check u_memory_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
bind RM_IHPSG13_1P_64x64_c2_bm_bist som_memory_check u_memory_check (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));
