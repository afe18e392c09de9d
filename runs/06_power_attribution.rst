Power attribution of run 9
==========================

The routed layout of run 9 (RTL of commit d426049) missed the spectrum-only limit, at 93.3% of busy-band
standard-cell power against 70%. Before any change, its power was taken apart by unit, by FFT stage and part,
and by clock network, with ``scripts/power_report.tcl`` and ``scripts/power_report.py``. The figures are
OpenSTA's per-instance power with the typical libraries (1.20 V, 25 C) on the slow-corner extraction of the
flow, and the net activity of the gate-level busy-band (374 us) and spectrum-only (276 us) windows, the same
inputs as the power check.

Flat synthesis names registers by their RTL path but not the logic between them, which run 9's figures had
left as 9.1 mW of unattributed cells. Each cell is now given to a unit by these rules, in order: its own name
(registers, clock gates, cells of named instances), the clock network traced from each clock root to the
register and macro clock pins, the registers and macros that its output reaches through logic, the registers
that reach its inputs, and for the few cells that reach several units, a split by the registers reached. Every
microwatt of the 52.946 mW is given to a unit. Register clock pins are shown apart, since they are most of a
register's power.

Standard cells by unit
----------------------

.. list-table:: Run 9, standard-cell power in mW (internal, switching and leakage of busy-band; totals of both)
   :header-rows: 1
   :widths: 30 11 11 9 13 13 13

   * - Unit
     - Internal
     - Switching
     - Leakage
     - Busy-band
     - Spectrum-only
     - Register clock pins (busy-band)
   * - FFT
     - 19.787
     - 7.067
     - 0.006
     - 26.861
     - 27.459
     - 8.000
   * - clock network (trunks, gates and clock buffers)
     - 5.965
     - 5.589
     - 0.002
     - 11.556
     - 9.594
     -
   * - channelizer
     - 4.420
     - 1.926
     - 0.001
     - 6.347
     - 6.548
     - 1.953
   * - labeler
     - 2.162
     - 0.646
     - 0.006
     - 2.814
     - 0.655
     - 1.622
   * - spectral update, detector and framer
     - 1.624
     - 0.445
     - 0.000
     - 2.070
     - 2.053
     - 1.143
   * - power calculation
     - 0.860
     - 0.263
     - 0.000
     - 1.123
     - 1.109
     - 0.528
   * - ADC capture and sample FIFO
     - 0.665
     - 0.099
     - 0.000
     - 0.765
     - 0.778
     - 0.124
   * - restart control, registers, SPI, memory BIST
     - 0.431
     - 0.115
     - 0.001
     - 0.549
     - 0.552
     - 0.243
   * - core top level (reset synchronizers, slot phase)
     - 0.111
     - 0.252
     - 0.000
     - 0.364
     - 0.370
     - 0.043
   * - output port
     - 0.289
     - 0.034
     - 0.000
     - 0.323
     - 0.249
     - 0.211
   * - event queue
     - 0.157
     - 0.003
     - 0.000
     - 0.160
     - 0.009
     - 0.149
   * - test muxes, scan latches, pad-side logic
     - 0.010
     - 0.004
     - 0.000
     - 0.015
     - 0.011
     - 0.005
   * - standard cells
     - 36.483
     - 16.444
     - 0.019
     - 52.946
     - 49.386
     - 14.021

The 9.1 mW that run 9 listed as unattributed is mostly the logic of the FFT and channelizer datapaths (the
twiddle multipliers, butterflies and rounding), which flat synthesis names ``_NNNN_``. The rest of the old list
(clock buffers, repair and hold buffers) now falls into the clock network and the units whose pins they drive.

Clock network
-------------

.. list-table:: Run 9, clock network power in mW
   :header-rows: 1
   :widths: 50 16 16 18

   * - Part
     - Busy-band
     - Spectrum-only
     - Cells
   * - ``clk_core`` trunk (pad to the unit gates)
     - 0.619
     - 0.619
     - 35
   * - ``clk_adc``, ``clk_half`` and ``clk_spi`` trunks
     - 0.128
     - 0.129
     - 22
   * - FFT gated leaves
     - 5.055
     - 5.224
     - 775
   * - labeler and event queue gated leaves
     - 2.321
     - 0.094
     - 2,657
   * - channelizer gated leaves
     - 1.500
     - 1.557
     - 180
   * - spectral update and power calculation gated leaves
     - 1.192
     - 1.236
     - 160
   * - other gated and ungated leaves
     - 0.741
     - 0.735
     - 657
   * - clock network
     - 11.556
     - 9.594
     - 4,486

FFT by stage and part
---------------------

.. list-table:: Run 9, FFT standard-cell power in mW, busy-band (with its clock leaves counted in the clock network)
   :header-rows: 1
   :widths: 16 14 14 16 14 14 12

   * - Stage
     - Delay line
     - Butterfly
     - Twiddle product
     - Twiddle ROM
     - Control
     - Total
   * - 1 to 3 (SRAM lines)
     - 1.677
     - 1.233
     - 4.870
     - 0.713
     - 0.831
     - 9.323
   * - 4
     - 3.643
     - 0.323
     - 1.516
     - 0.213
     - 0.202
     - 5.896
   * - 5
     - 1.857
     - 0.326
     - 1.495
     - 0.207
     - 0.207
     - 4.092
   * - 6
     - 0.978
     - 0.338
     - 1.486
     - 0.196
     - 0.193
     - 3.190
   * - 7 to 9
     - 0.953
     - 1.031
     - 1.606
     - 0.026
     - 0.416
     - 4.032
   * - input and output registers
     -
     -
     -
     -
     - 0.327
     - 0.327
   * - FFT
     - 9.108
     - 3.250
     - 10.973
     - 1.354
     - 2.175
     - 26.861

The flip-flop delay lines of stages 4 to 9 take 7.4 mW, most of it internal power, and their clock leaves
another 1.4 mW: all 2,016 flops of the 63 words are clocked in every slot and every word moves one place,
although only one word a slot holds new data. The twelve
general twiddle products take about 1.5 mW a stage and the two constant ones 0.8 mW. Half of the samples in
every stage take index 0, whose product is not used, and the constant stages compute both constant products
for every sample and use at most one.

What the limit would need
-------------------------

Detection and labeling take the difference of the two workloads, 3.559 mW. At that power, spectrum-only power
``S`` meets 70% of busy-band (``S + 3.559 mW``) only for ``S <= 0.7 / 0.3 x 3.559 = 8.305 mW``. The spectrum path
would have to fall from 49.386 to 8.305 mW, by 83%. The FFT alone, without its clock leaves, takes 27.5 mW in
spectrum-only, and the channelizer 6.5 mW, both needed for every spectrum at the full input rate. Removing all
of the avoidable parts found above (the delay line shifting, the unused twiddle products) would give a few
milliwatts each. No part of the table, and no plausible sum of them, reaches the 41 mW that the limit needs.

Full load
---------

The busy-band run peaked at 53 of the 64 open labels. It is changed to fill the label table in run 11 (see the
next record).
