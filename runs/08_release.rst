Release 1.0
===========

Run 15 is ``make signoff`` in a clean checkout of commit c77c48c, with an empty build folder: synthesis of the
RTL of commit e9bbc0a, the flow to the filled GDS with the shared tie cells, the whole sign-off and the
project's own checks. The layout was then judged by ``signoff run --release`` (run 16), after ``signoff run
--record`` had written ``runs/signoff.csv`` from the same layout, since a release run compares its figures with
the record and cannot write it.

Layout
------

=========================  ==============================================
Figure                     Run 15
=========================  ==============================================
die                        2,741 um square, 7,513,081 um2 (limit 7,640,000)
core                       2,030 x 2,030 um, 53.00% at the floorplan
standard cells             65,897 (synthesis), 1.473 mm2 placed
global route overflow      14 gcell edges, none left after detailed routing
wire                       4.46 m
setup, slow corner         +0.209 ns
hold, fast corner          +0.081 ns
=========================  ==============================================

Worst paths
-----------

Setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), from the sign-off's
reports of the recorded run on this layout:

.. code-block:: text

   func and mbist, setup
     +0.208  adc_data[6] (input port clocked by clk_adc)  ->  u_core.u_capture.fall_data[6]
     +0.218  adc_data[6] (input port clocked by clk_adc)  ->  u_core.u_capture.rise_data[6]
     +0.220  adc_data[6] (input port clocked by clk_adc)  ->  u_core.u_capture.fall_data[10]
   shift, setup
     +1.468  clk_core (clock source 'clk_scan')  ->  out_clk (output port clocked by clk_scan)
     +2.194  rst_n (input port clocked by clk_scan)  ->  u_core.u_capture.fall_data[0]
     +2.195  rst_n (input port clocked by clk_scan)  ->  u_core.u_capture.fall_data[1]
   func, shift and mbist, hold
     +0.081  u_core.u_fft.u_stage3.write_data[28]  ->  u_core.u_fft.u_delay3.u_macro
     +0.088  u_core.u_channelizer.tap2[10]  ->  u_core.u_channelizer.u_hist2.u_macro
     +0.088  u_core.u_fft.u_stage3.write_data[24]  ->  u_core.u_fft.u_delay3.u_macro

The functional setup paths are the ADC port budget: 4.5 ns of each 10 ns half cycle go to the board, and the
input pad with the ``clk_adc`` tree to the capture registers take most of the rest. The worst path inside the
core clock is an SRAM read at +0.870 ns (``u_coef`` to the BIST compare register), limited by the macro's
clock-to-output. In shift mode the forwarded ``out_clk`` and the reset input lead, with over 1.4 ns to spare at
25 MHz. The hold paths end at SRAM data inputs, whose hold requirement at the fast corner is the largest in the
design.

Own checks
----------

.. code-block:: text

   clock insertion: insertion delay 2.872 ns, limit 3.50 ns
   clock insertion: skew 0.318 ns, limit 0.60 ns
   busy_band          48.296    77.376     18.508   10.573   100.0%
   idle                2.222     9.532      0.007    7.302     4.6%    15%
   spectrum_only      44.042    70.701     17.937    8.722    91.2%    70%
   power: FAIL spectrum_only takes 91.2% of the busy-band power, limit 70%
   ir map: VDD ... 6.96 mV (0.58%) at 1.25 times, limit 2.0%
   ir map: VSS ... 3.82 mV (0.32%) at 1.25 times, limit 2.0%
   scan shift: PASS, 8 chains
   mbist: PASS, every macro passes with the kit's models, and only the stuck macro fails with its own
   clock gating: 11480 of 11702 flops gated, 98.10% (target 92%)
   four-state: PASS, 116792 samples over 58396 cycles (RTL and netlist)

Memory BIST on the final netlist, with one cell of the max-hold memory held at 0:

.. code-block:: text

   BIST_RESULT after the run: 0:pass 1:pass 2:pass 3:pass 4:pass 5:pass 6:pass 7:pass 8:fail@165 9:pass 10:pass 11:pass
   BIST_RESULT held: 0:pass 1:pass 2:pass 3:pass 4:pass 5:pass 6:pass 7:pass 8:fail@165 9:pass 10:pass 11:pass
   BIST_RESULT after traffic: 0:pass 1:pass 2:pass 3:pass 4:pass 5:pass 6:pass 7:pass 8:fail@165 9:pass 10:pass 11:pass

The worst VDD node lies at (783.8, 1598.9) um and the worst VSS node at (1358.6, 1375.9) um, both in the core's
middle, furthest from the pads.

Sign-off
--------

The release run (run 16, ``signoff run signoff/som_chip.toml --release -j 6``, 61 minutes) passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2946 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  lvs          30 of 30 items passed, 3315 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       11 of 11 items passed, 329 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS som_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

The whole sign-off run inside ``make signoff`` was stopped by the kernel for want of memory (``Killed``, 13.7 GB
resident) while the recorded run, the release run and the extra DRC rules ran beside it. Its own checks went on
and gave the figures above. ``make signoff`` was then repeated on the same build, which was up to date:

The repeated run of ``make signoff`` (62 minutes, the flow up to date) gave this verdict of the whole sign-off,
and its own checks repeated the figures above, with the one miss:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 341 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS som_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels
   power: FAIL spectrum_only takes 91.2% of the busy-band power, limit 70%
   make: *** [Makefile:54: signoff] Error 1

``make signoff`` fails only on the spectrum-only ratio, as its own checks are meant to.

The design is not signed off, because the spectrum-only power misses its limit (91.2% against 70%), which
stands in ``signoff/pending``. The 746 bond pad markers and the 5,376 ``metal1_pin_Offgrid`` markers that the
kit's main deck gives outside the sign-off lie in the kit's cells: a 3 um pad lip of the I/O cells that the
platform's bond pad meets, and one Metal1 pin of the SRAMs' bit-line driver 1 nm off the grid, which the deck
also reports on the kit's own 64x64 macro alone. Neither lies in the project's drawing.

Not run or not finished
-----------------------

- The kit's extra DRC rules, which a release of over 10,000 cells leaves out, passed on the filled GDS of run 9
  (``[decks] extra_rules = true`` in a copy of the configuration, ``--only drc``, 4,978 s). Their run on the
  release GDS was stopped after 45 minutes to give the release run memory, and started again too late to finish
  in this run.
- The kit's stricter antenna deck of the closing notes found no marker in any of its 31 rule groups on the
  filled GDS of run 9 (65 minutes). Its run on the release GDS was stopped twice for memory, the second time in
  its Via4 step.
- The lock comparison is not applicable in a checkout outside the project's home. The limits file is the
  locked one, compared by ``signoff lock`` and in CI.
- The hand-off SPEF files are nominal at both corners, as the flow's extraction has one set of RC rules.
