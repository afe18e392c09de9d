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
  signoff/som_chip_frame_irq.toml --release -j 4``.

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

From the sign-off run on the layout of run 22, with ``start`` the 1.1 final DEF:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 326 s
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=49

``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` report no change. ``clock_tree`` reports the
two new sinks, ``spare_045_flop`` on ``clkbuf_0__000972_`` and ``spare_046_flop`` on ``clkbuf_0__000970_``, the
leaf buffers of the ``IRQ_MASK`` and ``STATUS`` gates, which ``except`` names with the reason. The goals bound
cells added, removed, moved and resized to 0 and nets rerouted to 49.

Base layers and mask list
-------------------------

``scripts/base_layer_xor.py`` compares the filled GDS of 1.2 with the rebuilt 1.1 GDS layer by layer. Run 24:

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

Worst paths from the sign-off reports of the recorded run (run 22): setup at the slow corner and hold at the
fast corner. They are the paths of 1.1, with the same slack.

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

The worst path inside ``clk_core`` is still the SRAM read at +0.604 ns. The patched paths, from an OpenROAD
session on the flow's extraction of run 24 (functional mode, and shift mode for the chain links):

.. code-block:: text

   endpoint                                   setup, slow   hold, fast
   spare_046_flop/D (frame_started)              +4.203        +0.563
   spare_045_flop/D (irq_mask_frame)             +6.916        +0.334
   u_core.u_regs.irq/D                           +5.180        +0.363
   u_core.u_regs.spi_ack_rdata[7]/D              +3.633        +0.438
   u_core.u_regs.spi_ack_rdata[0]/D              +3.486        +0.479
   u_core.u_regs.spi_ack_rdata[1]/D              +2.240        +0.565
   u_core.u_regs.u_status_gate.u_cell/GATE       +4.221        +0.470
   shift: spare_046_flop/SCD                                   +0.124
   shift: spare_045_flop/SCD                                   +0.158
   shift: u_core.u_mbist.fail_addr[36]/SCD                     +0.157
   shift: u_core.u_regs.frame_drops[7]/SCD                     +0.205

No new base cell was needed, and no path failed.

Own checks
----------

On the layout of run 24, with the revision's sources (``make frame-irq-own-checks``):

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

The run was not repeated in this session, so release 1.2 has no release verdict. On the layout of run 24 the
sign-off's DRC decks ran through the extra-rules run (below), and the faults ran alone (``--only faults``: ``PASS  faults  13 of 13 items passed, 1603 s``, the
new ``activ_shape_moved``, ``start_differs_from_release`` and ``frame_started_clear_wins`` among them). LVS, rtl,
gatesim, coverage, mutants, power, IR and the record comparison were judged on the layout of run 22 (run 23),
whose cells and connections are those of run 24, and not on run 24 itself.

Not done or open
----------------

- Spectrum-only standard-cell power, 91.0% of busy-band against 70% (``signoff/pending``, design review case
  20), unchanged by the revision.
- The release run of the revision was stopped for memory at 20:28 and not repeated, so release 1.2 has no
  release verdict, and LVS and the record comparison were not run on the layout of run 24.
- The clean ``make signoff`` of run 23 ran on commit 0931899, before the fill fix of commit d7b557b, so the
  layout that it built and judged is that of run 22, and its verdict is SIGNOFF FAIL on the 75 fill markers. A
  clean run of the fixed commit was not made in this session, and none ran alone on the machine.
- The revision's bench runs take 46 to 51 s against the 40 s that the sign-off allows for its gates and mutants
  (a note, not a failure), as the 1.1 bench does.
- The SPEF of the hand-off views is nominal at both corners, as in 1.1.
