Revision 2.0 base
=================

Release 1.2 made the frame interrupt in metal, as patches on the frozen 1.1 design. The tree now carries that
function in its own RTL, bench and documents, and its layout is drawn afresh on all layers. That layout is the
baseline of revision 2.0, whose job is full-load power, and it is not a release: the only silicon is release
1.2. This record gives the proof that the fold is the released function, the record of the 1.2 layout, the
fresh layout's sign-off and its figures beside those of release 1.2. The power baseline is run record 12.

- Run 27 is the first layout of the folded design in the project's build (RTL of commit fbd6d24, flow files
  unchanged since release 1.1), with ``signoff run --only slack,electrical``.
- Run 28 is ``make signoff SIGNOFF_FLAGS="--record -j 4"`` in a fresh clone of commit 8b0e050 with an empty
  build folder and an empty home folder, alone on the machine. Two new faults were in error.
- Run 29 is the same in a fresh clone of commit 96e38c7, which mends those faults, alone on the machine. Its
  ``--record`` run wrote the rows of ``runs/signoff.csv`` (commit de6c62a).

Runs 27, 28 and 29 gave the same layout: their final DEFs have the same sha256 (53c9f378...), as the flow
repeats exactly at a fixed thread count.

The fold
--------

The changes of the release 1.2 patches were made in ``rtl/control_regs.sv``, ``rtl/som_core.sv``, the bench,
the model and the four-state bench (commits fbd6d24 and 262e496), and the patches left the tree. The folded RTL
was proved equal to the routed netlist of the release 1.2 layout of run 25 (its final database, with the 19
spares wired in), with ``scan_en`` and ``test_mode`` held low, by the project's equivalence target:

.. code-block:: text

   make equiv EQUIV_ODB=<run 25>/build/frame_irq/flow/results/ihp-sg13g2/som_chip/base/6_final.odb \
     EQUIV_DIR=build/eqcheck_release_1_2 EQUIV_PAD_LIB=build/eqcheck_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), assuming inputs held at
   constants: scan_en=0, test_mode=0; the run starts from a reset

It took 3 minutes 39 seconds with two threads. All 3,099 compare points were compared (12 outputs and the 2,264
pins of the 12 SRAMs and 16 signal pads), with no difference and none left open. The netlist writer drops the
149,502 fill cells and the 20 supply pads; the 34 antenna diodes have no function, and the two spare
flip-flops that became ``irq_mask_frame`` and ``frame_started`` are matched to those registers because the
registers are free. The synthesis stages of the folded RTL, which the job reads as hints, do not fit a netlist
that came from the 1.1 synthesis and a metal patch, so the proof was found without them.

The same job against the release 1.1 layout of run 25, which lacks the frame interrupt, did not pass: it ended
after 1,254 seconds with ``INCONCLUSIVE (exit 2)``, no relation found, and the two registers of the frame
interrupt named as the reference's registers without partner. A difference shows only after an SPI transfer
or a frame header, too many cycles from reset for a trace to be found within the budget.

The bench, coverage and mutants on the folded tree, with ``signoff run --only design,bench,coverage,mutants -j 4``
on a shared machine, against the whole sign-off of release 1.2 (run 25):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2, run 25
     - Folded tree
   * - bench runs passing
     - 16 of 16
     - 16 of 16
   * - bench time, all runs
     - 46 to 51 s
     - 32.7 to 39.3 s
   * - lines, branches covered
     - 99.58%, 99.16%
     - 99.58% (1,644 of 1,651), 99.16% (942 of 950)
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - control mutants caught by the design's own bench alone
     - 90%
     - 90%

The ID
------

The bench reads ``ID`` at bring-up, prints ``FIGURE chip_id 1397705986`` in every run and fails when a later
read differs; the goals on ``bench_min_chip_id`` and ``bench_max_chip_id`` hold the figure to 0x534F4D02. With
the ``ID`` of release 1.1 in the RTL (``tests/cases/chip_id_of_release_1_1.patch``, in a copy of the tree)
every run passed and printed 1397705985, and the goals failed:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   FAIL  goals        3 of 6 items passed
     fail bench_min_chip_id/min: 1.3977e+09 (at least 1.3977e+09)
     fail bench_max_chip_id/min: 1.3977e+09 (at least 1.3977e+09)

The sign-off takes no fault that the goals catch, so this run was made by hand and is not repeated in each
sign-off run. With an ``ID`` that follows ``THRESH`` (``tests/cases/chip_id_follows_thresh.patch``) the idle,
registers and resets runs failed (``ID while idle reads 534f4d2a, 534f4d12 at bring-up``), and so did the
four-state bench. A mutant of an ``ID`` bit can no longer be caught by the bench, only by the goals; none was
drawn.

The record of release 1.2
-------------------------

``eco/release_1_2.digest`` was written by ``scripts/layer_digest.py --all-layers`` from the build of run 25,
the release layout (a clone of commit edf9670, whose layout files are those of the release commit 79153c2).
It holds the full sha256 of the final DEF and the shape count and digest of each of the 58 layers of the
filled GDS, metal and vias included. Its 19 base layers have the digests of the 1.1 record. Checked against
the layout it came from, and against a copy with one Metal3 shape moved by 0.5 um:

.. code-block:: text

   layers: 58 in .../frame_irq/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds, 58 in eco/release_1_2.digest
   def: .../frame_irq/flow/results/ihp-sg13g2/som_chip/base/6_final.def matches the record
   layer digest: PASS

   30/0 Metal3: differs (5187874 found, 5187874 recorded)
   layer digest: FAIL Metal3

A rebuild of release 1.2 from its release commit is compared with this record by the tree's digest script,
because the script of that commit does not read the every-layer record. The README gives the commands.

The metal-change stage stays in the tree, driven by a patch table, a start record and a start layout that a
later revision supplies (``tools/eco.mk``). Its two comparisons are faults of every sign-off run on the tree's
own layout: a record written from it with one Metal2 shape moved (``layer digest: FAIL Metal2``), and the
base-layer XOR against an unmoved copy with one Activ shape moved (``base layers: FAIL Activ``). Both were run
by hand on the layout of run 27 before run 28; with only the Metal2 shape moved, the XOR passed and named
Metal2 as changed.

The stage itself was run once from the tree on a released start: the patch table of release 1.2 (taken from
its release commit), the 1.1 layout of run 25 and the 1.1 record,

.. code-block:: text

   make eco-gds ECO_PATCH=<patch table of 79153c2> ECO_START_RECORD=eco/release_1_1.digest \
     ECO_START_WORK=<run 25>/build/flow ECO_ROUTE_LAYERS=Metal2-Metal3

   patch: 70 pins connected, 49 nets touched
   hold: 81956 nets held as special wiring, 1366820 shapes
   [INFO ANT-0002] Found 0 net violations.

and its result checked against the record of release 1.2. The first attempt gave the released final DEF but a
GDS whose seal ring was drawn for the tree's die, because the GDS merge took the tree's seal ring; 28 layers
differed. With the start's seal ring (commit 1a05143) the rebuild is release 1.2 exactly:

.. code-block:: text

   layers: 58 in build/eco/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds, 58 in eco/release_1_2.digest
   def: build/eco/flow/results/ihp-sg13g2/som_chip/base/6_final.def matches the record
   layer digest: PASS

Runs 28 and 29
--------------

Run 28 ended with ``SIGNOFF FAIL``, 28 checks passing and the faults in error, 13 of 15:

.. code-block:: text

   error layout_differs_from_record: the command fails without the fault: FileNotFoundError: [Errno 2] No such
     file or directory: 'build/faults_record/layout.digest'
   error activ_shape_moved: the command fails without the fault: ERROR: RuntimeError: Unable to open file:
     .../build//faults_xor/reference.gds (errno=2) in Layout.read

The sign-off first runs a fault's command on a clean copy, where the record and the unmoved copy that only the
fault's build step wrote did not exist. The command now takes that reference itself where the build step has
not (commit 96e38c7). Both faults were then run on run 28's build with ``--only faults`` and a configuration
cut to these two, and passed, each printing its failure on the moved shape.

Run 29 took 1 hour 41 minutes alone on 15 cores: 9 minutes from the clean clone to the filled GDS, 13 for the
activity files and power results, 67 for the sign-off run and 11 for the own checks. make ended with status 2,
because the power script misses the spectrum-only limit, which is open (``signoff/pending``):

.. code-block:: text

   PASS  lvs          30 of 30 items passed, 3519 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       15 of 15 items passed, 511 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS som_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   power: FAIL spectrum_only takes 91.3% of the busy-band power, limit 70%
   make exit 2 after 6041 s

Every other own check passed: clock insertion 2.832 ns and skew 0.272 ns over 11,350 sinks, IR drop at 1.25
times full load VDD 0.56% and VSS 0.34%, scan shift through eight chains of 1,463 flops, memory BIST with the
stuck cell failing macro 8 alone, gating 98.10% of 11,704 flops, four-state on the RTL and the synthesized
netlist over 58,506 cycles (each printing ``FIGURE chip_id 1397705986``), and the labeler wrap bench with 22
records. The memory BIST and power activity runs, outside the sign-off configuration, ran the same bench with
no argument for the ``ID``.

The fresh layout beside release 1.2
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (``runs/signoff.csv``)
     - Release 1.2, run 25
     - This tree, run 29
   * - setup slack, hold slack
     - +0.148 ns, +0.083 ns
     - +0.011 ns, +0.084 ns
   * - standard-cell area
     - 1.491 mm2
     - 1.493 mm2
   * - core, die
     - 4.152 mm2, 7.557 mm2
     - 4.164 mm2, 7.574 mm2
   * - wire length
     - 4.391 m
     - 4.466 m
   * - power of the sign-off workload
     - 40.88 mW
     - 40.91 mW
   * - synthesized cells
     - 65,699
     - 65,699

Every figure is within the record's tolerance of release 1.2's (2%, and 0.174 ns for a slack). Setup moved
most, by 0.137 ns. The worst path of both layouts enters at an ADC data pad, where the port budget of 4.5 ns
leaves 5.5 ns of the half cycle and the hold repair of the fast corner adds delay cells: in run 29 the
``adc_data[2]`` pad's net carries eleven of them to the data and scan inputs of its falling-edge capture
register, and meets the budget by 11 ps. The floorplan sizes the core from the cell area at 53%, and the
folded netlist's cells take 0.1% more area than those of release 1.1, so the core is 0.3% and the die 0.2%
larger. Wire length
is 1.7% longer in a layout that was placed and routed afresh.

The views
---------

``make views`` on run 29's build took 1 minute 24 seconds. Its two SPEF files differ, with the capacitance of
every net scaled as the rules say:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Flow, nominal
     - Slow view
     - Fast view
   * - capacitance of all 81,676 nets
     - 663.2 pF
     - 799.7 pF
     - 526.6 pF
   * - minimum period of ``clk_core`` in the Liberty model
     - not written
     - 8.507 ns
     - 3.318 ns

The nominal model was not written for this layout; on the release 1.1 layout of run 25 the nominal model gave
8.067 ns, the slow one 8.163 ns and the fast one 3.349 ns.

CI
--

``.ci/run`` on a fresh clone of commit a61e795 with an empty home folder passed in 7 minutes 31 seconds,
beside the two decks below: lock (not applicable outside the project's home), design, bench 16 of 16, coverage
and mutants on the one configuration, the labeler wrap bench, synthesis and layout through placement with the
floorplan check (+0.84 ns of setup after detailed placement), the early sign-off run and the equivalence of the
placed netlist, ``EQUIVALENT (exit 0)``.

Not done or open
----------------

- Spectrum-only standard-cell power, 91.3% of busy-band against 70% (``signoff/pending``, design review case
  20). The design is therefore not signed off as a whole, although the sign-off command passes.
- the kit's extra DRC rules on the GDS of run 29: started beside the antenna deck (a copy of the configuration
  with ``[decks] extra_rules = true``, ``--only drc``), not finished when the work was landed, so not judged;
  they passed on the layout of release 1.2 (run record 10). The stricter antenna deck ran to the end on a copy
  of the same GDS and found no marker in its 31 rule groups (64 minutes)
- The wrong ``ID`` was seen to fail the goals in a run by hand only; the sign-off takes no fault for its goals.
- The proof of the fold against the release 1.2 netlist passed; the same job against the 1.1 netlist ended
  without an answer (exit 2) rather than with a difference, which the job reports only as a failure to prove.
- The lock comparison is not applicable in a checkout outside the project's home; ``signoff lock`` in the
  project's home passes.
