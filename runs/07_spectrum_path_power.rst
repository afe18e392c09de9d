Spectrum path power: twiddle inputs and addressed delay lines
=============================================================

Runs 11 to 13 are two changes chosen from the attribution of run 9 (run record 06), each taken through the
flow to a filled GDS and measured with the same power scripts and workloads as run 9, and then both together.
The planned clock gates of the detector, labeler and event queue were the first attempt at the spectrum-only
limit (run 9).

Run 11 holds the multiplier inputs of the twiddle products at zero for samples of index 0, whose product is
not used, and gives each constant product of stages 7 and 8 its operand only in its own quadrants (commit
2a97b50). Run 12 replaces the shift registers of the flip-flop delay lines of stages 4 to 7 with addressed
words, each behind its own clock gate, so that one word a sample is clocked instead of every word (commit
abdeaf1, alone on the RTL of run 9). Run 13 is both, the RTL of commit abdeaf1.

.. list-table:: Standard-cell power (mW) and layout figures of the three attempts, old busy-band workload
   :header-rows: 1
   :widths: 26 10 12 10 9 10 10 10

   * - Attempt
     - Busy-band
     - Spectrum-only
     - Ratio
     - Idle share
     - Cells
     - Setup (ns)
     - Hold (ns)
   * - 1, planned gates (run 9)
     - 52.95
     - 49.39
     - 93.3%
     - 4.5%
     - 63,744
     - +0.319
     - +0.092
   * - 2, twiddle inputs (run 11)
     - 52.39
     - 48.84
     - 93.2%
     - 4.7%
     - 63,583
     - +0.204
     - +0.085
   * - 3, addressed delay lines (run 12)
     - 48.62
     - 44.56
     - 91.7%
     - 5.0%
     - 65,833
     - +0.169
     - +0.090
   * - 2 and 3 (run 13)
     - 47.83
     - 43.70
     - 91.4%
     - 5.0%
     - 65,897
     - +0.135
     - +0.096

Cells are the sign-off's count of the synthesized netlist, and slacks come from ``signoff run --only slack``
(setup at the slow corner, hold at the fast corner, over func, shift and mbist).

What each change gave
---------------------

.. list-table:: Busy-band power of the parts that the changes address (mW, from ``make power-report``)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Part
     - Run 9
     - Run 11
     - Run 12
     - Run 13
   * - FFT delay lines
     - 9.108
     - 9.156
     - 4.970
     - 4.996
   * - FFT twiddle products
     - 10.973
     - 10.562
     - 11.015
     - 10.556
   * - FFT gated clock leaves
     - 5.055
     - 5.211
     - 4.569
     - 4.520
   * - FFT
     - 26.861
     - 26.429
     - 22.754
     - 22.242
   * - standard cells
     - 52.946
     - 52.389
     - 48.619
     - 47.825

The addressed delay lines halved the delay line power and took 0.5 mW from the FFT's clock leaves, 4.3 mW in
all, for 2,100 more cells (the read selection and 60 word gates). Their read selection lies on the butterfly
path, but the worst setup paths remain the ADC port paths. The twiddle input change gave 0.4 mW, less than
expected. Each general product stage still takes about 1.4 mW, of which its product and output registers,
clocked in every cycle of the slot, take over half, and the multiplier trees switch with the operands in the
half of the samples that use them.

The ratio moved from 93.3% to 91.4%, because the changes lowered power that both workloads spend. The limit
needs the spectrum path below 8.3 mW at the measured detection and labeling power, against 43.7 mW in run 13:
of that, the FFT takes 22 mW and the channelizer 6 mW, which every spectrum needs at the full input rate, and
the clock network 9 mW. The spectrum-only limit stays open with the figure of the final layout, and both
changes are kept for the lower full-load power.

Full load and the outline
-------------------------

Run 14 is the RTL of commit e9bbc0a, where each addressed word is a register of its own (the sign-off's
comparison of netlist and RTL had read the words as memories it could not map), with the busy-band workload
that fills the label table (64 of 64 labels, no drop). Its whole sign-off passed every check but two:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 7.684e+06 (at most 7.64e+06)
   FAIL  record       14 of 20 items passed, 0 s
   SIGNOFF FAIL som_chip (not signed off): 27 passed; failed: goals, record

The delay line selections had added 18,000 um2 of cells at the floorplan, and the core sized to 53% grew the
die to 2,772 um, past the outline of RTL freeze. The floorplan's tie repair had given each of the 10,833
constant inputs, most of them reset pins of reset-less flops, a tie cell of its own, 78,600 um2 in all. The
loads now share ties, up to eight each (commit f6b8e44), which leaves 2,183,869 um2 of cells and macros at the
floorplan and a die of 2,741 um at the same 53%. The record check compares with the figures of run 10 and is
renewed by the next recorded run.

.. list-table:: Run 14, standard-cell power with the full-load workload
   :header-rows: 1
   :widths: 40 20 20 20

   * - Workload
     - mW
     - Share of busy-band
     - Limit
   * - busy-band
     - 48.97
     - 100%
     -
   * - idle
     - 2.46
     - 5.0%
     - 15%
   * - spectrum-only
     - 44.50
     - 90.9%
     - 70%

The full-load workload raised busy-band power by 1.1 mW over the old one, mostly in the labeler (3.04 mW
against 2.86). Setup slack was +0.203 ns and hold slack +0.091 ns.
