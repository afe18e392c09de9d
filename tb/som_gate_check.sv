`timescale 1ns/1ps

// These checks bind to the clock gate cells inside the design, which the bench that runs on the netlists must
// not do, so they stand in a file of their own that only the runs on the RTL read.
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

bind sg13g2_slgcp_1 som_gate_check u_gate_check (.gclk(GCLK));
