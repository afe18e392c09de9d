Release 1.1
===========

Release 1.1 adds spare cells to the floorplan, so that a later functional fix can be made in the metal layers
alone, and rebuilds the layout. The RTL is the frozen RTL of 1.0 and the limits are unchanged.

- Run 17 is the rebuilt layout in the project's own build, from the files of commit 803e461. The kit's extra
  DRC rules, its stricter antenna deck and ``make views`` ran on it, and a ``--record`` run with ``--only``
  wrote ``runs/signoff.csv`` (commit 0db06ab).
- Run 18 is ``make signoff SIGNOFF_FLAGS="--record -j 6"`` in a fresh clone of commit 803e461 with an empty
  build folder and an empty home folder.
- Run 19 is ``signoff run signoff/som_chip.toml --release -j 4`` in a clone of commit 0db06ab, on the build
  of run 18.
- Run 20 is ``make signoff-inputs`` and ``signoff run --only faults`` in a fresh clone of commit 0e15b90 with
  an empty build folder.

The final DEF of runs 17 and 18 is the same file (sha256 4ff8db5b...), and ``strmcmp`` finds no difference
between their filled GDS files, whose bytes differ only in the dates of the GDS header. The decks of run 17
therefore stand for the release layout.

Layout
------

=========================  ========================================================
Figure                     Runs 17 and 18
=========================  ========================================================
die                        2,749 um square, 7,557,001 um2 (limit 7,640,000)
core                       2,038.1 x 2,037.4 um, 53.02% at the floorplan with the spares
standard cells             65,897 (synthesis), 1.491 mm2 placed and routed
spare cells                900 in 100 clusters and 300 tie cells, 17,237 um2
global route overflow      11 tracks on 8 gcell edges, none left after detailed routing
wire                       4.386 m
setup, slow corner         +0.148 ns
hold, fast corner          +0.083 ns
=========================  ========================================================

Against run 15 the die grew by 8 um a side for the spare cells, and setup slack fell from +0.209 to +0.148 ns
on the ADC port budget.

Spare cells
-----------

The floorplan creates the clusters and the core is sized with them. After the first global placement
``flow/spare_place.tcl`` gives one cluster to each bin of the 8 by 8 grid whose logic covers 0.5% of it and the
rest by logic area, moves eight targets to logic that lay more than 250 um from any cluster, and fixes each
cluster in one row:

.. code-block:: text

   [INFO FLW-0951] 900 spare cells in 100 clusters, 20 inputs and 3 tie cells a cluster
   [INFO FLW-0960] 2201106 um2 of cells and macros fill a core of 2038.1 by 2037.4 um to 53.01%, die 2749 um
   [INFO FLW-0954] 8 spare cluster targets moved to logic beyond 250.0 um of any cluster
   [INFO FLW-0958] 100 spare clusters placed, planned by bin from the north row down: 0 1 1 1 1 2 1 0 /
     0 2 2 2 2 2 1 0 / 0 1 2 2 2 2 2 1 / 0 1 2 2 2 2 2 1 / 2 2 2 1 2 2 2 2 / 2 2 2 2 3 2 2 2 /
     2 2 2 2 2 2 2 2 / 1 2 2 1 2 2 0 0

``scripts/spare_list.py`` on the final DEF (``make views`` writes the same list as ``som_chip.spares``):

.. code-block:: text

   spare cells: 900 in 100 clusters, 15060 um2, with 300 tie cells 17237 um2, 1.17% of 1473823 um2 of other
     standard cells
   spare aoi21: at most 346 um (Manhattan) from any standard cell
   spare buf: at most 339 um (Manhattan) from any standard cell
   spare flop: at most 343 um (Manhattan) from any standard cell
   spare inv: at most 334 um (Manhattan) from any standard cell
   spare inv4: at most 337 um (Manhattan) from any standard cell
   spare mux2: at most 343 um (Manhattan) from any standard cell
   spare nand2: at most 331 um (Manhattan) from any standard cell
   spare nor2: at most 333 um (Manhattan) from any standard cell
   spare xor2: at most 350 um (Manhattan) from any standard cell
   spare cells: PASS

The farthest cells lie in the channels beside the macro columns. ``doc/spare_cells.png`` marks the clusters.
The layout checks find every spare fixed, each input on a tie cell of its cluster and every output open
(75,974 checks, none failed). The spares raised nothing in the sign-off's structure check, so no ``[[allow]]``
entry was added, and equiv, rtl, LVS and gatesim pass with them. The fault ``spare_input_on_logic`` moves one
spare input to a logic net, and the layout check then fails with ``1 spare cell inputs are not held by their
cluster's tie cells``. ``scripts/spare_list.py`` fails on the same DEF (``spare_000_nand2/A is on
u_core.arith_phase, not on a tie net of its cluster``).

Worst paths
-----------

Setup at the slow corner and hold at the fast corner, from the sign-off reports of the recorded run on run 17:

.. code-block:: text

   func and mbist, setup
     +0.148  adc_data[8] (input port clocked by clk_adc)  ->  u_core.u_capture.rise_data[8]
     +0.211  adc_data[11] (input port clocked by clk_adc)  ->  u_core.u_capture.rise_data[11]
     +0.273  adc_data[9] (input port clocked by clk_adc)  ->  u_core.u_capture.rise_data[9]
   shift, setup
     +1.495  clk_core (clock source 'clk_scan')  ->  out_clk (output port clocked by clk_scan)
     +4.132  rst_n (input port clocked by clk_scan)  ->  u_core.u_capture.fall_data[1]
     +4.136  rst_n (input port clocked by clk_scan)  ->  u_core.u_capture.fall_data[2]
   func, mbist and shift, hold
     +0.083  u_core.u_channelizer.tap1[1]  ->  u_core.u_channelizer.u_hist1.u_macro
     +0.085  u_core.u_fft.u_stage3.write_data[28]  ->  u_core.u_fft.u_delay3.u_macro
     +0.095  u_core.u_events.write_pending  ->  u_core.u_events.u_records.u_macro

The functional setup paths are the ADC port budget, as in 1.0: 4.5 ns of each 10 ns half cycle go to the board,
and the input pad with the ``clk_adc`` tree to the capture registers take most of the rest. The worst path
inside ``clk_core`` is an SRAM read at +0.604 ns (``u_welch`` to its read register), limited by the macro's
clock-to-output. Shift leads with the forwarded ``out_clk`` at 25 MHz. The hold paths end at SRAM data inputs,
whose hold requirement at the fast corner is the largest in the design.

make signoff from a clean checkout (run 18)
-------------------------------------------

Run 18 took 2 hours 51 minutes (09:37 to 12:29) on 15 cores shared with the release run, the extra rules and
the antenna deck: the flow about 15 minutes, the activity files 20, the sign-off run about 1 hour 55 (DRC
5,975 s and LVS 5,108 s side by side) and the own checks the rest. make exited with status 2, which is make's
status whenever a recipe fails. Its own checks:

.. code-block:: text

   utilization at the floorplan: 53.02% (2201423 um2 of cells and macros in 4152425 um2 of core)
   clock insertion: insertion delay 2.937 ns, limit 3.50 ns
   clock insertion: skew 0.284 ns, limit 0.60 ns
   workload         cells mW  total mW  macros mW  pads mW  of busy  limit    pins
   busy_band          47.741    76.825     18.508   10.577   100.0%          95.9%
   idle                2.324     9.634      0.007    7.302     4.9%    15%   95.9%
   spectrum_only      43.453    70.116     17.937    8.726    91.0%    70%   95.9%
   power: FAIL spectrum_only takes 91.0% of the busy-band power, limit 70%
   ir map: VSS worst drop 3.04 mV at full load at (1341.1, 1368.4) um, 3.81 mV (0.32%) at 1.25 times, limit 2.0%
   ir map: VDD worst drop 5.23 mV at full load at (914.9, 1228.3) um, 6.53 mV (0.54%) at 1.25 times, limit 2.0%
   scan chains: 11702 flops in 8 chains, lengths 1462 to 1463
   scan shift: PASS, 8 chains
   mbist: PASS, every macro passes with the kit's models, and only the stuck macro fails with its own
   clock gating: 11480 of 11702 flops gated, 98.10% (target 92%)
   four-state: PASS, 116791 samples over 58396 cycles, 77 frames and records in 1704 bytes, no unknown control output
   four-state: PASS, 116791 samples over 58396 cycles, 77 frames and records in 1704 bytes, no unknown control output

The two four-state lines are the RTL and the netlist, which now see the same output. The power reports of
``runs/power`` and the IR maps of ``doc`` come from this run. Its whole sign-off run gave:

.. code-block:: text

   PASS  lvs          30 of 30 items passed, 5108 s
   PASS  drc          3 of 3 items passed, 5975 s
           note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  goals        2 of 2 items passed, 0 s
   ERROR faults       11 of 12 items passed, 640 s
           error idle_activity_of_busy_band: the command fails without the fault: power: FAIL no result for
           busy_band (build/layoutchecks/power_busy_band.txt)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL som_chip (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt, levels, record

The two faults that read the activity files and the seal ring fault, which were in error in the clean run of
1.0, passed. One fault was still in error: the idle power fault compares its planted result with the busy-band
result, which the own checks wrote only after the run. Commit 0e15b90 builds the three power results ahead of
the run as well (``make signoff-inputs``). The figures that run 18 recorded equal those of commit 0db06ab.

Release run (run 19)
--------------------

Run 19 (``signoff run signoff/som_chip.toml --release -j 4``, from 11:42, beside run 18's own checks,
run 20 and the extra rules) passed every check:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5623 s
   PASS  lvs          30 of 30 items passed, 6134 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       12 of 12 items passed, 795 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS som_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

It ran on the build of run 18, after that run's own checks had written the power results, so its faults did
not meet the ordering fault of run 18.

Faults from a clean checkout (run 20)
-------------------------------------

Run 20 built the layout again from a clean checkout of commit 0e15b90, then ``make signoff-inputs`` (layout
checks, activity files and the three power results, done at 13:29), and ran the faults alone:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 775 s

Every fault, the idle power fault included, now finds what it needs in a clean build.

The kit's decks on the release GDS
----------------------------------

The kit's extra DRC rules (``[decks] extra_rules = true`` in a copy of the configuration, ``--only drc``,
``-j 2``, on the DEF and filled GDS of run 17) did not finish in this session. Started again at 11:42 after the
first run was stopped, the run was still in the extra rules at 14:33, and no marker count is available. On the
layout of run 9 they passed in 4,978 s. This item stays open.

The stricter antenna deck of the sign-off command's closing notes (the kit's ``antenna.drc`` with a diode
counted only where it joins the gate's own net) ran on the filled GDS of run 17 to completion in 7,421 s, on
a loaded machine. It found no marker in any of its 31 rule groups (Ant.a to Ant.i, each metal and via).

The four-state check
--------------------

The four-state bench released the reset in the same time step as a rising edge of ``clk_core``. The RTL took it
on that edge and the netlist's flop model on the next one, so the netlist ran one core cycle late against the
ADC, whose stimulus is timed in absolute time. The stimulus was the same in both runs (every ADC sample, the
1,024 coefficient words and the SPI accesses matched), but after the datapath restart the netlist took one
extra sample first and framed every spectrum one sample later. The first record differed at its third byte
(``03 01 80 1f 3f ...`` on the RTL at cycle 47,741, ``03 01 00 11 22 ...`` on the netlist at 47,743). Neither
output was wrong for an asynchronous ADC. The reset is now released on a falling edge, and both runs print
77 frames and records in 1,704 bytes, identical byte for byte.

Row-number wrap
---------------

``make check-labeler-wrap`` (in CI) runs the labeler alone through the wrap of design review case 13:

.. code-block:: text

   labeler-wrap: case 1 event across the wrap: PASS, 9 records of 9 matched (0 wrap records), 0 unexpected, 0 missing, rows 65526 to 19, 31880 cycles
   labeler-wrap: case 2 merge across the wrap: PASS, 4 records of 4 matched (0 wrap records), 0 unexpected, 0 missing, rows 65524 to 17, 31880 cycles
   labeler-wrap: case 3 event older than 65,535 rows: PASS, 9 records of 9 matched (4 wrap records), 0 unexpected, 0 missing, rows 65000 to 65009, 67120264 cycles
   labeler-wrap: PASS, 22 records, no pixel dropped, idle after each case
   labeler-wrap: PASS, 3 cases in 93 s

It passes on the frozen RTL, so no RTL change followed. A start-row compare in place of the age compare
(``tests/cases/labeler_merge_start_compare.patch``) fails cases 2 and 3, and a merge that checks only the
surviving root's age fails case 3. The CI run takes the project's latch-and-AND model of the clock gate cell;
with the kit's models (``--kit-cells``) all three cases passed as well, in 926 s.

CI
--

``.ci/run`` in a fresh clone of commit 0db06ab with an empty home folder passed in 11 minutes 11 seconds on the
loaded machine, with the wrap bench, the placed layout checks (396 and 75,974 checks, none failed) and the
placed equivalence.

Open, not run or not finished
-----------------------------

- Spectrum-only standard-cell power, 91.0% of busy-band against 70% (``signoff/pending``, design review case 20).
- A whole ``make signoff`` from a clean checkout with no fault in error: run 18 had one fault in error, and
  after the fix only the faults were run from a clean checkout (run 20), not the whole target.
- The release run of 11:42 was the second. The first, started beside run 18 and the two decks, was killed by
  the kernel for want of memory at 11:15 (13.9 GB resident). The first run of the extra DRC rules was stopped
  at 11:01 to leave memory to the sign-off runs, and started again at 11:42.
- The lock comparison is not applicable in a checkout outside the project's home. The limits file is the
  locked one, compared in CI.
- The hand-off SPEF files are nominal at both corners, as the flow's extraction has one set of RC rules.
