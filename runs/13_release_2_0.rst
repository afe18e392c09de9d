Release 2.0, full-load power recovery
=====================================

Release 2.0 lowers the busy-band standard-cell power of the revision 2.0 base (run 29, 47.90 mW) while every
output pin carries, cycle for cycle, what release 1.2 carries. Its changes are the candidates of run record 12,
made in the RTL in three groups and one layout setting. Runs 30 to 37 took it from the base's windowed power
figure to a clean ``make signoff`` of the 2.0 tree, run 38 is its release run, and run 39 the kit's extra DRC
rules on its GDS, beside the stricter antenna deck. The record of the layout and the hand-off views were made
from run 37's build.

Judge of bit-exactness
----------------------

The bench is locked, so three other checks judge the changes. ``make trace-compare`` runs the RTL of commit
25f46a2, with its ``ID`` set to the 2.0 value, beside the tree in one four-state simulation for each of the 11
bench runs and a directed bench, and compares every output pin and the drive of each ``spi_io`` pad at both
edges of ``clk_core``. On the final tree:

.. code-block:: text

   trace directed: case one sample then an empty slot, 1316 times
   trace directed: case back-to-back samples at twiddle positions 255 and 256, 15 times
   trace directed: case back-to-back samples at twiddle positions 511, 0 and 1, 11 times
   trace directed: case SPI coefficient read in the phase after a sample read, 471 times
   port trace: PASS, 12 runs equal to the reference at every pin and clk_core edge (40 s)

It fails with each case patch in ``tests/cases`` on the same tree: a truncated channelizer rounding (12 of 12
runs differ), one more register on ``out_data[0]`` (12 of 12), ``coef_hold`` gated with the coefficient read
register (12 of 12), pair sums loaded with the products' enable (11 of 12) and the ``product_b`` zero taken
from the identity flag (12 of 12). It takes under a minute, so it runs in CI and in ``make signoff``.

``make equiv-reference`` proves the synthesized 2.0 netlist against the same reference with scan held off.
Registers without a partner of the same name, and the banks below gates that only 2.0 has, are cut into
inputs that both sides share, and every point behind them is listed by candidate:

.. code-block:: text

   reference equivalence: UNPROVED: 38211 compare points, 29657 proved, 8554 unproved (64 differ and 0 open
     under the pairs, 8490 on 2830 cut registers)
     full: INCONCLUSIVE (exit 2), 590 s;  base: EQUIVALENT (exit 0), 24 s;  pairs: NOT-EQUIVALENT (exit 1), 10 s

.. table:: Points left unproved by the equivalence proof, by candidate (commit 86ca896)

   =====================================  ==========================================  ====================
   Candidate                              Unproved points of the reference            Registers of 2.0 only
   =====================================  ==========================================  ====================
   A, gates on enable banks               1,374 cut registers, 64 delay line inputs   64
   B, read registers                      264 cut registers
   C, products and pair sums              404 cut registers
   C2, ``product_b``                      192 cut registers                           6
   D, operand selects                     none                                        9
   E, write bus                           none
   L, labeler and event queue banks       426 cut registers
   R, other rare banks                    170 cut registers
   new enable registers                   none                                        25
   =====================================  ==========================================  ====================

The proof from reset found no difference in 590 s and gave no answer. The gated banks cannot be paired while
memory BIST runs, because ``gate_test`` opens their gates there and the equivalence tool holds only top inputs
constant, and the products, read registers and result registers hold other values than the base in cycles in
which nothing reads them. Every listed point therefore rests on the trace comparison, which covers every pin
in every bench run, the BIST run included. With ``out_valid`` inverted the target ends NOT EQUIVALENT at
``u_pad_out_valid.c2p`` in 129 s.

The locked bench passes on every group (16 of 16), the SRAM hold check shows with the kit's models that all
six macro sizes hold their read data between reads (99,168 checked cycles), and a new extra bench run checks
that no macro is read and written in one cycle. That check catches mutant 28 (the history macro's read enable
stuck high), which survived once the tap registers stopped loading after writes: mutants 30 of 30 and 20 of
20 (470 s).

Power of the base in the sign-off's window
------------------------------------------

The sign-off's power averaged the whole busy-band run, bring-up included. Run 30 repeated it on run 29's
build with the window from ``window_from_ns`` to ``window_to_ns``, the bench's measurement window, which the
project's power script also takes (``--only power``, 5 minutes):

.. code-block:: text

   note: activity is counted from 345357 to 714511 ns of the run's 717391
   figures: power_mw=77.887   (macros 18.595, pads 10.602)

That gives 48.690 mW of standard cells, against 27.16 mW over the whole run. The goal ``stdcell_power_mw`` in
``signoff/som_chip.toml`` bounds the 2.0 figure at 85% of it, 41.386 mW.

Candidates, measured
--------------------

Runs 31 to 33 laid out the tree at the end of each RTL group with the base's flow, and run 35 with the flow of
2.0, each followed by the project's power script on the same workloads and windows as run 29.

.. table:: Busy-band standard-cell power by group, mW

   ===  =================================  =========  ========  =========  =========  ==========  ======
   Run  Group (commit)                     Estimate   Busy      Saving     Spectrum   Synthesis   Setup
                                           (rec. 12)  band                 only       cells       ns
   ===  =================================  =========  ========  =========  =========  ==========  ======
   29   base (96e38c7)                                 47.896              43.710     65,731      +0.011
   31   A, C, L, R: gates on enable banks  7.21       40.374    7.52       37.636     61,988      -0.389
        (1d5014b)
   32   C2, D, E: data-side holds          3.07       37.129    3.25       34.240     62,672      >= 0
        (8f612ac)
   33   B: read registers (0529b5d)        1.06       36.337    0.79       33.263     62,703      >= 0
   35   F and the ADC branches (88407ae)   0.55       35.569    0.77       32.648     62,703      +0.818
   ===  =================================  =========  ========  =========  =========  ==========  ======

The estimate of the first group adds the framer's two gates (0.29 mW) to A, C, L and R. The measured savings
follow the estimates within 0.35 mW in every group, and all together they take 12.33 mW against 11.89 mW
estimated. Run 31's setup miss is the flow of the base: ``rst_n`` to the core reset bypass (-0.389 ns, a path
that the layout of the other groups met) and an ADC capture path (-0.087 ns). Runs 32 and 33 had no setup miss
in the flow's report. Hold stayed at +0.095 to +0.098 ns. No candidate was dropped.

Layout
------

The ADC input path of run 29 met its setup by 11 ps because the hold cells of both clock edges and of the scan
chain heads shared each pad net, and each hold round timed one mode. The falling edge of ``adc_clk`` leaves its
pad 0.98 ns after the pin at the fast corner while a rising data edge takes 0.08 ns, so the falling-edge
registers need about 1.4 ns of hold delay, and the rising-edge ones about 1 ns in scan shift. Each ADC pad net
now feeds one branch buffer for each clock edge and is left alone by repair, and the repair after the clock
tree and the routed hold round time both modes at both corners at once. On the base RTL this took the ADC
setup slack to +0.641 ns; a trial with the branches alone and the old rounds failed by 0.903 ns.

The tree builder's leaf cluster diameter went from 60 to 100 um, with a leaf fan-out of at most 8. On the base
RTL the leaves fell from 3,249 to 2,405 (4.88 sinks each), insertion delay rose from 2.884 to 2.977 ns and
skew fell from 0.338 to 0.287 ns.

Run 34, the first 2.0 layout (24c892f), failed the antenna check on three ADC pad nets (ratios 321, 312 and
410 on Metal5 at the branch buffers, limit 200): the pad nets' dont_touch also kept the repair's diodes off
them. The route stage now releases them for antenna repair alone (88407ae), which placed nine diodes, and run
35 passed ``--only slack,electrical,clocks,sdc,placement,routing,antenna,size,structure,grid`` (10 checks).

The outline is derived from the 2.0 netlist at 53% starting utilization and now stops the floorplan when the
die would exceed the die goal of the limits. The 2.0 netlist is smaller, so the die shrank from 2,752 to 2,741
um square with the pad order and sides of release 1.2.

.. table:: Release 2.0 layout (run 35) against the base (run 29)

   ================================  ==================  ==================
   Figure                            Base (run 29)       2.0 (run 35)
   ================================  ==================  ==================
   busy-band standard cells          47.90 mW            35.57 mW
   idle                              2.21 mW, 4.6%       1.81 mW, 5.1%
   spectrum-only                     43.71 mW, 91.3%     32.65 mW, 91.8%
   setup, slow corner (sign-off)     +0.011 ns           +0.818 ns, ADC port
   hold (sign-off)                   +0.084 ns           +0.095 ns
   clock insertion, skew             2.832, 0.272 ns     2.876, 0.357 ns
   synthesized cells (sign-off)      65,699              62,671
   die                               7,573,504 um2       7,513,081 um2
   clock gates, flops gated          273, 98.10%         360, 98.11%
   ================================  ==================  ==================

Clean sign-off
--------------

Run 36 is ``make signoff SIGNOFF_FLAGS="--record -j 4"`` in a fresh clone of c2644dc with an empty build
folder and an empty home, alone on the machine, from 18:09:57 to 20:01:27. Its final DEF is that of run 35
(same sha256). Every check of the sign-off passed but one fault:

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   ERROR faults       14 of 15 items passed, 642 s
           error scan_enable_tied_low: the command fails without the fault: scan chains: FAIL
   SIGNOFF FAIL som_chip (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, rebuilt,
     levels, record
   make exit 2 after 6690 s

The fault's command is the project's scan shift check, whose structural part wanted every clock gate's SCE on
``scan_en`` itself. The 87 bank gates of 2.0 take ``gate_test``, an OR of ``scan_en`` with the memory test, so
the check failed on the clean layout (``87 clock gates without scan_en on SCE``) and the fault could not be
judged. Commit 220a049 lets an OR with a ``scan_en`` input count as open in shift, and a new case, a gate whose
OR has no ``scan_en`` input, still fails it. With that script in run 36's clone the scan check passed
(``scan chains: 11744 flops in 8 chains, lengths 1468 to 1468``, ``scan shift: PASS, 8 chains``, 33 s) and
``signoff run signoff/som_chip.toml --only faults -j 4`` on run 36's build passed 15 of 15 (561 s), so the 2.0
build has no other miss, but no clean ``make signoff`` after 220a049 was made.

The other own checks of run 36 passed but spectrum-only power: clock insertion 2.876 ns and skew 0.357 ns over
11,390 sinks, IR drop VDD 0.48% and VSS 0.25% at 1.25 times full load, memory BIST with the stuck macro, gating
98.11% of 11,744 flops, four-state clean over 58,506 cycles on RTL and netlist, the labeler wrap with 22
records, the SRAM hold check, the port-trace comparison (12 of 12 runs) and the equivalence proof (UNPROVED,
8,554 of 38,211 points listed by candidate, full job 593 s). The sign-off's windowed standard-cell power is
36.268 mW, 74.5% of the base's 48.690 mW (goal at most 41.386). Coverage is 99.59% of lines and 99.11% of
branches against 99.58% and 99.16% of the base: the uncovered branches are the base's eight, and the branch
figure fell because covered enable branches were removed. Mutants 30 of 30 and 20 of 20.

Clean sign-off after the scan check's mend (run 37)
---------------------------------------------------

Run 37 is ``make signoff SIGNOFF_FLAGS="--record -j 4"`` in a fresh clone of 12f8eb8 with an empty build
folder and an empty home, alone on the machine, from 21:28:28 to 01:06:34 (make exit 2 after 13,086 s). The
filled GDS was written at 21:47, the sign-off run took from about 22:18 to 00:37 and the own checks the rest.
The same steps took 6,690 s in run 36; the items of the sign-off run took 1.5 to 2 times as long as there
(mutants ended at 5,977 s against 3,442 s), with the machine's load near 6 of 15 cores. Its final DEF has the
sha256 of runs 35 and 36 (``60d8b0a5...e11c3128``), so the layout is the same; the filled GDS's sha256 differs
from run 36's, as the GDS carries its date, and the layer digest below judges it.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6506 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 1269 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS som_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

The other 26 checks passed as in run 36. The 20 figures written by ``--record`` equal those already in
``runs/signoff.csv`` (``git diff`` found no change), among them setup +0.818 ns, 62,671 synthesized cells and
the windowed standard-cell power of 36.268 mW. The scan check of 220a049 passed on the clean build, and with it
fault ``scan_enable_tied_low``.

The own checks after the sign-off run gave the figures of run 36, and all passed but spectrum-only power:

.. code-block:: text

   power: FAIL spectrum_only takes 91.8% of the busy-band power, limit 70%
   clock insertion: insertion delay 2.876 ns, limit 3.50 ns
   clock insertion: skew 0.357 ns, limit 0.60 ns
   ir map: VSS worst drop 2.43 mV at full load at (1351.7, 1375.9) um (FILLER_269_2072), 3.04 mV (0.25%) at 1.25 times, limit 2.0%
   ir map: VDD worst drop 4.60 mV at full load at (782.2, 1508.2) um (FILLER_304_889), 5.75 mV (0.48%) at 1.25 times, limit 2.0%
   scan chains: PASS
   scan shift: PASS, 8 chains
   mbist: PASS, every macro passes with the kit's models, and only the stuck macro fails with its own
   clock gating: 11522 of 11744 flops gated, 98.11% (target 92%)
   four-state: PASS, 117012 samples over 58506 cycles, 82 frames and records in 1750 bytes, no unknown control output
   labeler-wrap: PASS, 22 records, no pixel dropped, idle after each case
   sram-hold: PASS, the outputs held in 99168 checked cycles
   port trace: PASS, 12 runs equal to the reference at every pin and clk_core edge (73 s)
   reference equivalence: UNPROVED: 38211 compare points, 29657 proved, 8554 unproved (64 differ and 0 open under the pairs, 8490 on 2830 cut registers) (listed in build/equiv_reference/points.txt)
     full: INCONCLUSIVE (exit 2), 598 s
     base: EQUIVALENT (exit 0), 39 s
     pairs: NOT-EQUIVALENT (exit 1), 20 s

The four-state line stands for both of its runs (RTL and netlist), which printed the same line.

The power reports of ``runs/power`` that ``make signoff`` writes again changed only in their stamp line, from
``c2644dc-dirty`` to ``12f8eb8``; commit 6c785bb adds them, and it is the release commit of 2.0.

Release run (run 38)
--------------------

``signoff run signoff/som_chip.toml --release -j 4`` ran in run 37's clone on its build, from 01:06:36 to
03:30:46 (exit 0 after 8,650 s). It started on 12f8eb8 with the four regenerated power reports in the work
tree; at 01:08 the clone was moved to 6c785bb, which adds exactly those files, so the tree it judged is the
release commit. The kit's extra rules and the stricter antenna deck ran beside it from its start (below), as
did ``make views`` for 3 minutes and ``.ci/run`` on a fresh clone of a65a8ae with an empty home (at nice 10:
exit 0 in 1,278 s), so some of its items took longer than run 37's.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5593 s
   PASS  mutants      2 of 2 items passed, 6090 s
   PASS  lvs          30 of 30 items passed, 7400 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       15 of 15 items passed, 1231 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS som_chip: 30 passed; not applicable: lock, frozen, rebuilt, levels

The 24 checks above these passed as in run 37. The record check compared the 22 figures of
``runs/signoff.csv`` and passed. The lock is not applicable outside the project's home, as in every release
run.

Record of the 2.0 layout
------------------------

``eco/release_2_0.digest`` holds the sha256 of run 37's final DEF and a digest of each of the 58 layers of its
filled GDS, written by ``scripts/layer_digest.py --all-layers``. Its check on that build prints ``layer
digest: PASS``. It fails on a copy of the DEF with one antenna diode moved by 0.48 um (``def: ... differs from
the record``, ``layer digest: FAIL def``), and the same GDS and DEF checked against the release 1.2 record fail
on all 58 layers and the DEF.

Hand-off views
--------------

``make views`` on run 37's build, at the release commit 6c785bb, ended with exit 0 in 2 minutes 56 seconds,
beside the release run. It wrote the filled GDS (the build's), the LEF, the routed DEF and netlist, both SPEF,
the slow and fast Liberty models (each from its own corner's SPEF in a session of its own), the SDC of the
three modes, the scan chain file and the spare list. The scan chain file gives eight chains of 1,468 flops
and 1,467 shift cycles each, with 11 lock-up latches, four of them in chain 7. As a look at the per-corner
sessions, the clock-to-output arc of ``out_valid`` at the smallest load and input slew is 10.26 ns in the slow
model and 3.90 ns in the fast one.

Decks on the 2.0 GDS
--------------------

Both decks ran on run 37's filled GDS beside the release run, from 01:06:36, because the release run and the
extra rules one after the other would not have ended in the time left for this round. A memory guard would
have stopped the stricter antenna deck below 4 GB of free memory and the extra rules below 3 GB; the lowest
seen was 10 GB, and it stopped neither.

- The stricter antenna deck of the sign-off command's closing notes (the kit's ``antenna.drc`` with a diode
  counted only where it joins the gate's own net) found no marker in its 31 rule groups, in 8,717 s
  (``klayout -b``, exit 0, 4.3 GB at most).
- The kit's extra rules (run 39: ``[decks] extra_rules = true`` in an uncommitted copy of the configuration,
  ``signoff run signoff/som_chip_extra.toml --only drc -j 4`` with an ``--out`` of its own, in a second clone
  whose build folder links to run 37's) ran from 01:06:36 to 03:54:45 (exit 0 after 10,089 s) and passed:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 10080 s
             note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
     SIGNOFF PARTIAL som_chip_extra (not signed off): 1 passed; not run: lock, design, ...

  The 746 ``Pad.fR`` markers (436 on ``M2``, 56 each on ``M3``, ``M4``, ``M5`` and ``TM1``, 86 on ``TM2``) lie
  inside the kit's pad cells, where the kit's bond pad meets its I/O cell, as in every release; the front-end,
  well and density decks and all six parts of the extra rules reported no marker. The longest part took 2
  hours 15 minutes.

Release 2.0 against the base
----------------------------

Every figure of the README's Targets table, 2.0 from runs 37 to 39 (the layout of runs 35 to 37) and the base
from run 29. The placed slack is that of the CI flow.

.. table:: Release 2.0 (runs 37 to 39) against the revision 2.0 base (run 29)

   ========================================  ============================  ============================
   Figure                                    Base (run 29)                 2.0 (runs 37 to 39)
   ========================================  ============================  ============================
   setup, slow corner, three modes           +0.011 ns, ADC port           +0.818 ns, ADC port
   hold, every corner                        +0.084 ns                     +0.095 ns
   placed setup slack (CI flow)              +0.84 ns                      +1.06 ns
   port budgets, slew, capacitance, fanout   no miss                       no miss
   clock insertion from the pad              2.832 ns                      2.876 ns
   clock skew, every sink                    0.272 ns                      0.357 ns over 11,390 sinks
   starting utilization                      52.98%                        53.02%
   die                                       2,752 um square               2,741 um square, 7,513,081 um2
   flops behind clock gates                  98.10% of 11,704, 273 gates   98.11% of 11,744, 360 gates
   SRAM enabled without an access            none                          none
   busy-band standard cells (own script)     47.90 mW                      35.57 mW
   busy-band, sign-off window                48.690 mW                     36.268 mW (goal 41.386)
   idle                                      2.21 mW, 4.6%                 1.81 mW, 5.1%
   spectrum-only                             43.71 mW, 91.3%               32.65 mW, 91.8%
   IR drop at 1.25 times full load           VDD 0.56%, VSS 0.34%          VDD 0.48%, VSS 0.25%
   spectrum period                           1,024 cycles                  1,024 cycles
   scan chains                               8 of 1,463 flops              8 of 1,468 flops
   memory BIST, final netlist                12 of 12, stuck macro fails   12 of 12, stuck macro fails
   unknown control outputs after reset       none, 58,506 cycles           none, 58,506 cycles
   outputs cycle for cycle as 1.2            n/a                           12 of 12 trace runs equal
   standard cells (sign-off synthesis)       65,699                        62,671
   spare clusters                            100, all unused               100, all unused
   labeler row-number wrap                   22 records                    22 records
   ``ID``                                    1397705986                    1397705987
   coverage, lines and branches              99.58%, 99.16%                99.59%, 99.11%
   mutants                                   30 of 30, 20 of 20            30 of 30, 20 of 20
   DRC, LVS                                  no marker, LVS 30 of 30       no marker, LVS 30 of 30
   stricter antenna deck                     no marker (31 groups)         no marker (31 groups)
   the kit's extra rules                     not run to an end             no counted marker (run 39)
   whole sign-off                            SIGNOFF PASS, 29 checks       SIGNOFF PASS, 29 checks;
                                                                           release run 30 checks
   ========================================  ============================  ============================

Not run
-------

- Each group's gate enables were timed at their own clock arrival only by the sign-off's slack check of the
  final layout, not group by group.
- The kit's extra rules ran beside the release run and the stricter antenna deck, not alone on the machine.
