Pin timing at the pads and the routed hold round
================================================

Run 6 rebuilt the committed RTL of commit 8cb5f4b from a clean build folder to a filled GDS in about five
minutes on 8 threads, and the sign-off ran on it with every check but the bench and DRC. Slack, electrical,
routing, antenna, grid, macros, placement, power, IR, equivalence, the RTL comparison and crossings passed
(crossings 15 of 15, so the reset bypass fault of run 5 belonged to its older netlist). Two checks failed that
no earlier run had reached:

.. code-block:: text

   FAIL  clocks  port_skew/func/slow_1p08V_125C/clk_adc: 1.0031 ns (at most 0.6),
         u_core.u_capture.fall_data[6]$_DFF_NN0_/CLK at 2.671, mean 1.668; 12 of 24 port registers over
   FAIL  sdc     input_delay/func: adc_data[0], adc_data[10], adc_data[11] and 9 more: [1.668, 6.168] ns
         against the pin edge at slow_1p08V_125C (min at most 0, max at least 4.5)

The port budgets counted from the mean clock arrival at the registers, but the sign-off judges a pad port from
the clock's edge at its pin. The constraints now name the clock alone, so the tree's latency is timed inside
the chip and the hold repair pads the inputs. The port skew comes from the ``adc_clk`` input pad, which passes
a falling edge 1.18 ns more slowly than a rising one at the slow corner (1.32 against 0.14 ns), so the Q
capture registers are clocked that much after the I registers. Both halves are timed from the pin, so they
are listed as clocked apart in the sign-off configuration.

Run 7 took the new constraints and the ADC idle reset through the flow. Clocks and sdc passed, and hold
missed on one path at the fast corner:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.037412 ns (at least 0),
        u_core.u_fft.u_stage3.write_data[31]$_DFFE_PP_/Q to u_core.u_fft.u_delay3.u_macro/A_DIN[31]

Setup repair after global routing had put a single buffer on this macro input, and the routed wire was shorter
than its estimate. Run 8 added a hold round on the routed database: each corner is extracted from the routed
DEF, hold is repaired in func and then shift with a 0.05 ns margin, and the nets on new or moved cells are
routed again. The round inserted 126 buffers, rerouted 1,409 nets and left no router violation and no antenna.

=====================  ==========  ==========  ==========
Figure                 run 6       run 7       run 8
=====================  ==========  ==========  ==========
setup slack (slow)     +0.616      +0.331      +0.118
hold slack             +0.006      -0.037      +0.084
sdc, clocks            fail        pass        pass
cell area              n/a         n/a         1.452 mm2
=====================  ==========  ==========  ==========

On run 8 the project's scripts measured 3.009 ns of clock insertion from the ``clk_core`` pad and 0.325 ns of
skew over 11,333 sinks with the 24 SRAM clock pins, and a static drop at 1.25 times full load of 0.58% on VDD
and 0.36% on VSS. DRC was not run on runs 7 and 8, because the fill density fault of run 5 was still open.
