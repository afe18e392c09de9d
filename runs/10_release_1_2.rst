Release 1.2
===========

Release 1.2 adds ``STATUS.frame_started`` with its enable in ``IRQ_MASK`` bit 7 and reads ``ID`` 0x534F4D02. It
is made from the routed and filled layout of release 1.1 in the metal layers alone, with 19 of its spare cells.
The frozen RTL and bench stay as they are; the revision's RTL, bench and four-state bench are patches in
``eco/frame_irq`` that make applies to a copy, and it is judged by ``signoff/som_chip_frame_irq.toml``.

- Run 21 is the first patch in the project's build, routed on Metal2 to Metal5. Its frozen check passed, and it
  was replaced because its new wiring used Metal4 and Metal5 as well.
- Run 22 is the patch routed on Metal2 and Metal3, from the files of commit 0931899, in the project's build on
  the layout of run 17: the quick sign-off checks, the ``--record`` run with ``--only`` (commit 93af6c3), the
  own checks, ``make views`` and both decks. The extra rules found 75 markers in the new wiring.
- Run 23 is ``make signoff SIGNOFF_FLAGS="--record -j 4"`` in a fresh clone of commit 0931899 with an empty
  build folder and an empty home folder, so its layout is that of run 22.
- Run 24 is the patch of commit d7b557b, whose wiring keeps its distance from the DEF's fill, in the project's
  build: the base-layer XOR, the own checks, both decks, and the release run ``signoff run
  signoff/som_chip_frame_irq.toml --release -j 4``, which the kernel stopped for memory.
- Run 25 is ``make signoff SIGNOFF_FLAGS="--record -j 4"`` in a fresh clone of commit edf9670, whose layout files
  are those of d7b557b, with an empty build folder and an empty home folder, alone on the machine. Its
  ``--record`` run wrote the revision's rows of ``runs/signoff.csv`` (commit 79153c2). It is the release layout.
- Run 26 is ``signoff run signoff/som_chip_frame_irq.toml --release -j 4`` in a clone of commit 79153c2 on the
  build of run 25, with the kit's decks on copies of run 25's filled GDS beside it or after it.

The start
---------

``eco/frame_irq/release_1_1.digest`` was written by ``scripts/layer_digest.py`` from the build of run 18. It holds
the full sha256 of the 1.1 final DEF (4ff8db5bba1e96f2b83616d97e533de6f721fec310644f8a2838252c480b04e2) and, for
each of the 19 layers below Metal1 in the filled GDS, the flat shape count and a digest that follows the flat
shapes but not the cell order, the hierarchy or the file's dates. The start stage compares the rebuilt 1.1
layout with it. In run 23 the layout rebuilt from a clean checkout matched:

.. code-block:: text

   base layers: 19 in /var/cache/release12/build/flow/results/ihp-sg13g2/som_chip/base/6_filled.gds, 19 in eco/frame_irq/release_1_1.digest
   def: /var/cache/release12/build/flow/results/ihp-sg13g2/som_chip/base/6_final.def matches the record
   layer digest: PASS

With one GatPoly shape of an inverter moved by 0.05 um in a copy of the GDS, or with an edited DEF, the check
fails (``layer digest: FAIL GatPoly def``). The fault ``start_differs_from_release`` plants a moved GatPoly
shape in the start for the sign-off run.

The patch
---------

``eco/frame_irq/patch.tsv`` connects 70 pins: the 19 spare cells (what each becomes is the row's role) and the
pins of seven base cells whose input moves to the new logic (the ``STATUS`` clock gate's enable, the ``irq``
register, bits 0, 1 and 7 of the SPI read data register, and the scan inputs that follow the two new flops).
It was written from the fan-in of the changed registers in the 1.1 netlist. The read selections of ``ID``,
``STATUS`` and ``IRQ_MASK``, the ``STATUS`` write strobe and the register read qualifier were found there by
evaluating every candidate net's logic function over the address, write and state bits. ``equiv`` then
proved the patched netlist equal to the synthesized patched RTL, and ``rtl`` to the patched RTL.

``eco/frame_irq/patch_route.tcl`` runs in the team's router. Every net outside the patch is held as special
wiring and every fill shape of the DEF as an obstruction, and the 49 nets whose connections change are routed
on Metal2 and Metal3:

.. code-block:: text

   patch: 70 pins connected, 49 nets touched
   hold: 81956 nets held as special wiring, 1366820 shapes
   hold: 256045 fill shapes held as obstructions
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   splice: 49 patch nets take their new wiring, 81956 keep theirs

The 49 nets are 19 new ones, 7 that hand a load over to a spare cell, 14 that gain a spare cell's pin and 9
spare tie nets that give up inputs. A diff of the final DEFs of 1.1 and 1.2 changes only the blocks of these
nets in the NETS section and its count.

The two flops join the two shortest chains, 6 and 7 (1,462 flops each in 1.1), where their scan pins allow it:
``spare_045_flop`` (``irq_mask_frame``) after ``u_core.u_mbist.fail_addr[106]`` and ``spare_046_flop``
(``frame_started``) after ``u_core.u_regs.pixel_drops[3]``. Every chain then has 1,463 flops.

Cause and fix of the fill markers (runs 22 and 24)
--------------------------------------------------

In run 22 the kit's extra rules reported 48 ``M2Fil.c`` and 27 ``M3Fil.c`` markers (fill to wiring under
0.42 um), all beside the new wiring of clusters 045 and 046. The nearest fill belonged to the fill of the 1.1
DEF (cell ``som_chip_DEF_FILL``), which the router does not see: the new Metal2 came within 0.33 um of it. The
fill of ``flow/metal_fill.py`` kept its distance. Commit d7b557b makes each fill shape of the DEF an obstruction
grown by 0.21 um, the gap between the wire spacing that the router keeps to an obstruction and the fill rule.
A spacing probe of drawn Metal1 to Metal3 against their fill around the register file:

=========  ===========  ===========
Layer      Run 22       Run 24
=========  ===========  ===========
Metal1     0            0
Metal2     48           0
Metal3     27           0
=========  ===========  ===========

The frozen check
----------------

From the sign-off run of run 25, with ``start`` the 1.1 final DEF rebuilt in the same clean checkout (run 22
gave the same figures in 326 s):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 369 s
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49

``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` report no change. ``clock_tree`` reports the
two new sinks, ``spare_045_flop`` on ``clkbuf_0__000972_`` and ``spare_046_flop`` on ``clkbuf_0__000970_``, the
leaf buffers of the ``IRQ_MASK`` and ``STATUS`` gates, which ``except`` names with the reason. The goals bound
cells added, removed, moved and resized to 0 and nets rerouted to 49.

Base layers and mask list
-------------------------

``scripts/base_layer_xor.py`` compares the filled GDS of 1.2 with the rebuilt 1.1 GDS layer by layer. Run 24
(run 25 gave every count the same, compared in 299 s):

.. code-block:: text

   layer    name                   class      shapes  reference  differing
   10/0     Metal2                 metal    12805148   12804534       2718
   10/22    Metal2.filler          metal      314390     314721        642
   19/0     Via1                   metal    11116820   11116805        134
   29/0     Via2                   metal     5690386    5690160       1218
   30/0     Metal3                 metal     5187874    5187462        789
   30/22    Metal3.filler          metal      217984     218166        445
   49/0     Via3                   metal     3270002    3270028         26
   50/0     Metal4                 metal      612819     612871         52
   50/22    Metal4.filler          metal      263893     263870        137
   66/0     Via4                   metal      872018     872024          6
   67/0     Metal5                 metal      111118     111131         13
   67/22    Metal5.filler          metal      314026     313943         93
   (every other layer: 0 differing, the 19 base layers among them)
   compared in 651 s
   base layers: PASS, changed layers: Metal2 Metal2.filler Via1 Via2 Metal3 Metal3.filler Via3 Metal4 Metal4.filler Via4 Metal5 Metal5.filler

No base layer differs, fill included. Metal1, the top metals and their vias are unchanged. Via3 to Metal5
change where the old wiring of ten patch nets is taken out, since each patch net is routed again as a whole.
Three of those nets hand a load over to a spare cell, and their old branch to that load must go, so routing
only the new branches would not have kept Metal4 and Metal5. The fault ``activ_shape_moved`` moves one Activ
shape of the 1.2 GDS by 0.5 um, and the check then fails.

Timing
------

Worst paths from the sign-off reports (``sta.tsv`` of each mode) of the recorded run of run 25, the release
layout: setup at the slow corner and hold at the fast corner. Run 22 gave the same slacks. They are the paths
of 1.1, with the same slack.

.. code-block:: text

   func and mbist, setup
     +0.148  adc_data[8]  ->  u_core.u_capture.rise_data[8]
     +0.211  adc_data[11]  ->  u_core.u_capture.rise_data[11]
     +0.273  adc_data[9]  ->  u_core.u_capture.rise_data[9]
   shift, setup
     +1.495  clk_core  ->  out_clk
     +4.132  rst_n  ->  u_core.u_capture.fall_data[1]
     +4.136  rst_n  ->  u_core.u_capture.fall_data[4]
   func, mbist and shift, hold
     +0.083  u_core.u_channelizer.tap1[1]  ->  u_core.u_channelizer.u_hist1.u_macro
     +0.085  u_core.u_fft.u_stage3.write_data[28]  ->  u_core.u_fft.u_delay3.u_macro
     +0.095  u_core.u_events.write_pending  ->  u_core.u_events.u_records.u_macro

The worst path inside ``clk_core`` is still the SRAM read at +0.604 ns. The patched paths on the layout of
run 25, from ``eco/frame_irq/patched_paths.tcl`` in OpenROAD with the flow's extraction of that corner, one
corner a session (functional mode, and shift mode for the chain links):

.. code-block:: text

   endpoint                                   setup, slow   hold, fast
   spare_046_flop/D (frame_started)              +4.091        +0.525
   spare_045_flop/D (irq_mask_frame)             +6.873        +0.311
   u_core.u_regs.irq/D                           +5.084        +0.335
   u_core.u_regs.spi_ack_rdata[7]/D              +3.469        +0.411
   u_core.u_regs.spi_ack_rdata[0]/D              +3.321        +0.443
   u_core.u_regs.spi_ack_rdata[1]/D              +2.057        +0.537
   u_core.u_regs.u_status_gate.u_cell/GATE       +4.125        +0.441
   shift: spare_046_flop/SCD                                   +0.103
   shift: spare_045_flop/SCD                                   +0.132
   shift: u_core.u_mbist.fail_addr[36]/SCD                     +0.132
   shift: u_core.u_regs.frame_drops[7]/SCD                     +0.183

An earlier session on run 24's extraction, whose settings were not kept, gave these endpoints up to 0.18 ns
more setup slack and up to 0.04 ns more hold slack; the figures above replace it. The sign-off's slack check
judged every endpoint at each corner and mode in runs 25 and 26, these among them.

No new base cell was needed, and no path failed.

Own checks
----------

On the layout of run 24, with the revision's sources (``make frame-irq-own-checks``); run 25 printed the same
lines:

.. code-block:: text

   clock insertion: 11350 sinks of clk_core, 11326 register clock pins and 24 SRAM clock pins of 12 SRAMs
   clock insertion: insertion delay 2.937 ns, limit 3.50 ns
   clock insertion: skew 0.286 ns, limit 0.60 ns
   workload         cells mW  total mW  macros mW  pads mW  of busy  limit    pins
   busy_band          47.742    76.826     18.508   10.577   100.0%          95.9%
   idle                2.325     9.642      0.007    7.310     4.9%    15%   95.9%
   spectrum_only      43.453    70.117     17.937    8.726    91.0%    70%   95.9%
   power: FAIL spectrum_only takes 91.0% of the busy-band power, limit 70%
   ir map: VSS worst drop 3.04 mV at full load at (1341.1, 1368.4) um, 3.80 mV (0.32%) at 1.25 times, limit 2.0%
   ir map: VDD worst drop 5.23 mV at full load at (914.9, 1228.3) um, 6.53 mV (0.54%) at 1.25 times, limit 2.0%
   scan shift: chain 6: 1462 shift cycles, 128 bits compared, 0 wrong
   scan shift: chain 7: 1462 shift cycles, 128 bits compared, 0 wrong
   scan shift: PASS, 8 chains
   mbist: PASS, every macro passes with the kit's models, and only the stuck macro fails with its own
   clock gating: 11482 of 11704 flops gated, 98.10% (target 92%)
   four-state: PASS, 116791 samples over 58396 cycles, 77 frames and records in 1704 bytes, no unknown control output
   four-state: PASS, 116791 samples over 58396 cycles, 77 frames and records in 1704 bytes, no unknown control output
   labeler-wrap: PASS, 22 records, no pixel dropped, idle after each case

The two four-state lines are the patched RTL and the patched netlist, with the four-state bench expecting the
new ``ID``. Utilization is that of the unchanged floorplan, 53.02%. The same checks on the layout of run 22 gave the same figures but
busy-band power, 47.741 mW. ``make frame-irq-own-checks`` exits with status 2 because the spectrum-only power
fails, as designed.

The revision's bench passes (design 14 of 14, bench 16 of 16). Coverage is 99.58% of lines and 99.16% of
branches, and the mutants drawn by the sign-off are caught 30 of 30 and 20 of 20. The new fault
``frame_started_clear_wins`` (a clear that also drops a header of its own cycle) is caught by the registers run.
The runs take 46 to 51 s in all, over the 40 s that the sign-off asks for its gates and mutants; the 1.1 bench
takes 44 to 48 s on the same machine, so the revision adds about 0.2%.

The kit's decks
---------------

Both decks ran on copies of the filled GDS and final DEF, so that the build could go on.

- On the GDS of run 22, the stricter antenna deck of the sign-off command's closing notes (the kit's
  ``antenna.drc`` with a diode counted only where it joins the gate's own net) found no marker in its 31 rule
  groups, in 7,821 s. The kit's extra rules (``[decks] extra_rules = true`` in a copy of the configuration,
  ``--only drc -j 4``) ran in 9,571 s and failed with 48 ``M2Fil.c`` and 27 ``M3Fil.c`` markers, all in the new
  wiring, whose cause and fix are given above. The 746 ``Pad.fR`` markers where the kit's bond pad meets its
  I/O cell lie inside the kit's pad cells and are not counted, as in 1.1.
- On the GDS of run 24 the stricter antenna deck again found no marker in its 31 rule groups (6,845 s, 4 GB).
  The extra-rules run (from 19:57) had finished every part but the maximum rule set of the extra rules at
  23:09, when this record was written: the main back-end deck reported only the 746 ``Pad.fR`` markers inside
  the kit's pad cells, so the 75 fill markers are gone, and the front-end, well, density and the other five
  extra-rule parts reported none. The maximum rule set, which took 7,447 s on run 22 and found nothing there,
  was still running, so this deck has no verdict on run 24.
- On the GDS of run 25, the release layout (copied with its final DEF to a folder of their own as soon as they
  were written, the patched netlist once make had ended; ``cmp`` found the copy equal to the build's GDS at
  02:21), the stricter antenna deck found no marker in its 31 rule groups, in 3,652 s
  (1 hour 1 minute, 4.1 GB at most), beside the release run of run 26. The kit's extra rules:
  the first start beside the release run was stopped at 02:50 for memory (above); the second ran alone from
  03:25:08 to 04:56:04 (``--only drc -j 4`` with an ``--out`` of its own) and passed, with 863 KLayout rules
  against the 591 of the sign-off's own deck:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 5451 s
             note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
     SIGNOFF PARTIAL som_chip_frame_irq (not signed off): 1 passed; not run: lock, design, ...

  The items are ``gds/wires`` (0 shapes of the database missing from the GDS), ``gds/cells`` (0 cells differ)
  and the deck (no counted marker). The 746 ``Pad.fR`` markers lie inside the kit's pad cells, where the kit's
  bond pad meets the 3 um lip of its I/O cell, and are not counted, as in 1.0 and 1.1; nothing in the
  project's drawing was changed for them. Both decks therefore have a verdict on the release GDS.

make signoff from a clean checkout (run 23)
-------------------------------------------

Run 23 started at 18:16 on 15 cores shared with the decks, run 24 and a CI run. It rebuilt the 1.1 layout to
its filled GDS by 18:37, passed the start check against the release record (above), patched and filled the
1.2 GDS by 18:49, found no base layer changed by 19:00, and had the activity files and power results by 19:31.
Its sign-off run took from 19:31 to 21:37:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 845 s
   PASS  equiv        6 of 6 items passed, 404 s
   PASS  rtl          7 of 7 items passed, 3586 s
   PASS  bench        16 of 16 items passed, 2003 s
   PASS  mutants      2 of 2 items passed, 5591 s
   PASS  slack        63 of 63 items passed, 2005 s
   FAIL  drc          3 of 5 items passed, 5745 s
           fail rule/M2Fil.c: 48 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (1220.13, 1913.26) ...
           fail rule/M3Fil.c: 27 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um' at (1168.55, 2048.90) ...
   PASS  lvs          30 of 30 items passed, 6270 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 1288 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL som_chip_frame_irq (not signed off): 29 passed; failed: drc; not applicable: lock, rebuilt, levels, record

Every fault ran with what it needed, so none was in error. The sign-off deck reports the same fill markers as
the extra rules of run 22, fixed in commit d7b557b, which this run predates. Its own checks then ran and gave the
figures of run 24 (insertion 2.937 ns, skew 0.286 ns, idle 4.9%, spectrum-only 91.0%, IR 0.54% and 0.32%, 8
chains shifted, memory BIST with the stuck cell, 98.10% gated, four-state clean on RTL and netlist, the row wrap
passed), failing only on the spectrum-only power. make ended at 21:59 with exit status 2, after 3 hours 43
minutes.

make signoff from a clean checkout (run 25)
-------------------------------------------

Run 25 is ``make signoff SIGNOFF_FLAGS="--record -j 4"`` in a fresh clone of commit edf9670 with an empty build
folder and an empty home folder (``HOME`` a new empty folder), alone on the machine's 15 cores: no other run,
deck or build ran beside it. It started at 00:21:14. It rebuilt the 1.1 layout to its filled GDS, passed the
start check against the release record (``def: ... matches the record``, ``layer digest: PASS``), patched,
filled and streamed the 1.2 GDS, found no base layer changed (``base layers: PASS``, the counts of run 24), and
wrote the activity files and power results before its sign-off run began at about 00:56:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 43 s
   PASS  equiv        6 of 6 items passed, 159 s
   PASS  placement    3 of 3 items passed, 261 s
   PASS  crossings    15 of 15 items passed, 266 s
   PASS  frozen       7 of 7 items passed, 369 s
   PASS  antenna      1 of 1 items passed, 442 s
   PASS  bench        16 of 16 items passed, 645 s
   PASS  grid         11 of 11 items passed, 693 s
   PASS  parasitics   3 of 3 items passed, 917 s
   PASS  electrical   28 of 28 items passed, 1114 s
   PASS  power        5 of 5 items passed, 1136 s
   PASS  slack        63 of 63 items passed, 1154 s
   PASS  corners      15 of 15 items passed, 1219 s
   PASS  exceptions   3 of 3 items passed, 1304 s
   PASS  constrained  26 of 26 items passed, 1305 s
   PASS  clocks       27 of 27 items passed, 1305 s
   PASS  sdc          31 of 31 items passed, 1308 s
   PASS  coverage     3 of 3 items passed, 1336 s
   PASS  routing      5 of 5 items passed, 1345 s
   PASS  ir           2 of 2 items passed, 1773 s
   PASS  macros       27 of 27 items passed, 2656 s
   PASS  gatesim      22 of 22 items passed, 2666 s
   PASS  rtl          7 of 7 items passed, 2764 s
   PASS  mutants      2 of 2 items passed, 2981 s
   PASS  drc          3 of 3 items passed, 3234 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 746 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  lvs          30 of 30 items passed, 3305 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 723 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS som_chip_frame_irq: 30 passed; not applicable: lock, rebuilt, levels, record

Every fault ran with what it needed, so none was in error, and the 75 fill markers of run 23 are gone. The
mutants were caught 30 of 30 and 20 of 20 (the sign-off notes that the design's own bench alone, without the
gate and memory checks of the extra bench, catches 100% and 90% of them). The own checks then ran and printed
the figures of run 24 (above), failing only on the spectrum-only power (``power: FAIL spectrum_only takes
91.0% of the busy-band power, limit 70%``). make ended at 02:12:40 with exit status 2, after 1 hour 51
minutes. Its ``--record`` run wrote the revision's 18 rows of ``runs/signoff.csv`` (commit 79153c2): against
the rows of run 22, wire length is 60 um longer and power 0.3 uW higher, and the five bench figures are new;
the 1.1 rows are unchanged. The power reports of ``runs/power`` that run 25 wrote differ from the committed
ones (run 24) only in their header line.

Release run (run 24)
--------------------

``signoff run signoff/som_chip_frame_irq.toml --release -j 4`` started at 19:50 on the layout of run 24 beside
run 23, the decks, a CI run and the own checks. The kernel stopped it for memory at 20:28 (exit status 137),
while DRC, LVS, mutants and the faults were running. What it had judged by then passed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  equiv        6 of 6 items passed, 403 s
   PASS  placement    3 of 3 items passed, 510 s
   PASS  antenna      1 of 1 items passed, 556 s
   PASS  crossings    15 of 15 items passed, 632 s
   PASS  frozen       7 of 7 items passed, 851 s
   PASS  bench        16 of 16 items passed, 1210 s
   PASS  grid         11 of 11 items passed, 1210 s
   PASS  parasitics   3 of 3 items passed, 1441 s
   PASS  electrical   28 of 28 items passed, 1443 s
   PASS  slack        63 of 63 items passed, 1675 s
   PASS  corners      15 of 15 items passed, 1678 s

That run was not repeated on the layout of run 24. Its layout files are those of run 25, which was judged by
the release run of run 26 (below). On the layout of run 24 the faults ran alone (``--only faults``: ``PASS
faults  13 of 13 items passed, 1603 s``).

Release run (run 26)
--------------------

``signoff run signoff/som_chip_frame_irq.toml --release -j 4`` ran in a fresh clone of commit 79153c2 (which
adds run 25's rows of ``runs/signoff.csv`` to edf9670 and changes no design, flow or layout file) on the build
of run 25, from 02:21:06 to 03:24:07. The stricter antenna deck ran beside it from the start, and the kit's
extra rules ran beside it from 02:21 until 02:50, when they were stopped, with 3 GB of memory left, so that the
release run could not be stopped for memory; they were started again once it had ended (below).

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    7 of 7 items passed, 34 s
   PASS  equiv        6 of 6 items passed, 156 s
   PASS  placement    3 of 3 items passed, 214 s
   PASS  crossings    15 of 15 items passed, 218 s
   PASS  antenna      1 of 1 items passed, 224 s
   PASS  frozen       7 of 7 items passed, 282 s
   PASS  grid         11 of 11 items passed, 352 s
   PASS  parasitics   3 of 3 items passed, 661 s
   PASS  electrical   28 of 28 items passed, 663 s
   PASS  slack        63 of 63 items passed, 780 s
   PASS  corners      15 of 15 items passed, 782 s
   PASS  bench        16 of 16 items passed, 1040 s
   PASS  constrained  26 of 26 items passed, 1047 s
   PASS  exceptions   3 of 3 items passed, 1047 s
   PASS  clocks       27 of 27 items passed, 1048 s
   PASS  sdc          31 of 31 items passed, 1050 s
   PASS  power        5 of 5 items passed, 1054 s
   PASS  coverage     3 of 3 items passed, 1230 s
   PASS  routing      5 of 5 items passed, 1238 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  rtl          7 of 7 items passed, 1484 s
   PASS  gatesim      22 of 22 items passed, 1762 s
   PASS  macros       27 of 27 items passed, 1826 s
   PASS  mutants      2 of 2 items passed, 2286 s
   PASS  lvs          30 of 30 items passed, 2810 s
   PASS  drc          3 of 3 items passed, 2979 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       13 of 13 items passed, 790 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS som_chip_frame_irq: 31 passed; not applicable: lock, rebuilt, levels

Release 1.2 is released on its own configuration with the release bars: the frozen check, LVS and the record
comparison against run 25's rows among them. The lock comparison is not applicable in a checkout outside the
project's home; it passed in the project's home on the same files in run 24 and is compared in CI.

Not done or open
----------------

- Spectrum-only standard-cell power, 91.0% of busy-band against 70% (``signoff/pending``, design review case
  20), unchanged by the revision. The design is therefore not signed off as a whole, although the sign-off
  command passes: the limit is one of the project's own checks.
- Runs 25 and 26 judged the release layout with the revision's sign-off configuration, whose ``[decks]
  extra_rules`` is false as the sign-off allows above 10,000 cells; the kit's extra rules ran apart, on a copy
  of the configuration (passed, above), so no single run holds every deck.
- The revision's bench runs take 46 to 51 s against the 40 s that the sign-off allows for its gates and mutants
  (a note, not a failure), as the 1.1 bench does.
- The design's own bench alone, without the gate and memory checks of the extra bench, catches 90% of the
  control mutants (the extra bench catches the other two), as in 1.1; the release bar is 70%.
- The SPEF of the hand-off views is nominal at both corners, as in 1.1.
