`timescale 1ns/1ps

// The kit's integrated clock gate as a plain latch and AND gate, with the same function as the kit's model with
// its specify blocks off. It replaces the kit's standard-cell files in the labeler wrap check, because the
// primitives of the kit's model take about six sevenths of a run of 67 million cycles.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK)
      enable = GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
