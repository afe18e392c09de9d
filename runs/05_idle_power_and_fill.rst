Idle power after traffic, tiled fill and the whole sign-off
===========================================================

Run 9 is the RTL of commit d426049 through the layout scripts of commit 4deb492, to the filled GDS, and the
first whole sign-off run on a layout of the current RTL.

Idle power
----------

The idle run had measured from reset, before any coefficient was loaded. Measured after traffic, with the ADC
clock stopped, run 8 gave 8.92 mW of standard-cell power, 16.7% of busy-band against a limit of 15%. In the
idle activity 3,942 nets toggled with ``u_core.phase`` (23,310 toggles in the window, one a cycle), while every
datapath clock gate was closed. The slot phase kept switching the operand and add/subtract selections of the
channelizer and twiddle multipliers, whose stale operands then switched the multipliers every cycle. The
multipliers now take ``arith_phase``, which follows the phase while the datapath clock runs and stays low
otherwise, and the idle window opens once the idle restart has finished.

=================  ===========  ===========
Workload           run 8        run 9
=================  ===========  ===========
busy-band          53.50 mW     52.95 mW
idle               8.92 mW      2.39 mW
idle share         16.7%        4.5%
spectrum-only      92.4%        93.3%
=================  ===========  ===========

Fill and DRC
------------

The flow's metal fill had left the density rules failing (run 5). A tiled fill in the GDS stage adds active,
poly and Metal1 to Metal5 shapes inside the seal ring in about 2.5 minutes. The kit's deck in the sign-off run
then reported these global densities, all within their limits, and no marker in the front-end, back-end, well
or density groups:

.. code-block:: text

   Activ      Density % = 39.97%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.83%  [Min = 15.00%]
   Metal1     Density % = 42.78%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.14%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 50.68%  [Min = 35.00%,  Max = 60.00%]

The 746 markers where a bond pad meets its I/O cell lie inside the kit's pad cells, which the sign-off reads
as black boxes, and are not counted. The kit's extra rules were not run (``[decks] extra_rules = false``).

Whole sign-off
--------------

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2500 s
           fail pending/rule/*: nothing fails under the pending row som_chip:drc:rule/*: remove the row
   PASS  lvs          30 of 30 items passed, 3054 s
   SIGNOFF FAIL som_chip (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels,
   faults, record

Every check passed, and the run failed only on the open item for the density rules, which no longer covered a
miss. With that item removed, the run was repeated (run 10 in the table). Setup slack was +0.319 ns and hold
slack +0.092 ns over func, shift and mbist at the three corners, and the project's scripts measured 3.038 ns
of clock insertion, 0.392 ns of skew and 0.56% of static drop on VDD at 1.25 times full load. The
spectrum-only power, 93.3% against 70%, stays open (design review case 20).

Run 10 repeated the whole sign-off on the same layout with that item removed (``signoff run
signoff/som_chip.toml -j 10 --record``, about 45 minutes on 10 cores):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  bench        16 of 16 items passed, 68 s
   PASS  antenna      1 of 1 items passed, 92 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  crossings    15 of 15 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 138 s
   PASS  grid         11 of 11 items passed, 163 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   28 of 28 items passed, 192 s
   PASS  slack        63 of 63 items passed, 201 s
   PASS  corners      15 of 15 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 373 s
   PASS  clocks       27 of 27 items passed, 373 s
   PASS  constrained  26 of 26 items passed, 373 s
   PASS  sdc          31 of 31 items passed, 374 s
   PASS  gatesim      22 of 22 items passed, 518 s
   PASS  power        5 of 5 items passed, 961 s
   PASS  mutants      2 of 2 items passed, 1084 s
   PASS  macros       27 of 27 items passed, 1135 s
   PASS  routing      5 of 5 items passed, 1150 s
   PASS  ir           2 of 2 items passed, 1184 s
   PASS  rtl          7 of 7 items passed, 1277 s
   PASS  drc          3 of 3 items passed, 2414 s
   PASS  lvs          30 of 30 items passed, 2688 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS som_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``, which the command writes with ``--record``.
