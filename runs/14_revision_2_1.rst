Revision 2.1, repair of release 2.0
===================================

Revision 2.1 repairs three faults of the release 2.0 RTL that break rules of the interface, and one crossing
waiver whose reason was false. All of it went into one new layout on all layers. Run 40 was the first layout of
the repaired RTL, run 41 the same with a routed ECO for one macro output net, run 42 a clean ``make signoff``
that failed the antenna check on one ADC pad net, run 43 the layout with that net mended, and run 44 the clean
``make signoff`` of the revision. The labeler's repair then proved to cover only part of its cause, and the core
reset's clear of the port was timed by no check, so both went into one more layout: run 45 laid out the mended
tree, run 46, a ``make signoff`` of it, was stopped when its bench failed in CI, and run 47 is the
``make signoff`` of the revision. Two more losses of the labeler went into runs 48 and 49. The core ring, whose
lines broke the kit's rule TM2.bR in every layout, went into one more layout: run 50 laid it out and run 51 is
the ``make signoff`` of the revision. No limit was changed.

The three faults
----------------

Detection turned on in mid-row. With ``CTRL.detect_en`` low since a restart, the labeler became idle and
``control_regs`` closed its unit gate, so it never saw the bin-0 item that starts a row and ``receiving`` stayed
low. After ``detect_en`` rose in mid-row, every item of that row failed ``row_take`` and was dropped up to the
next bin 0. The gate enable was left as it is, because the spectrum-only workload and the testbench's gate
checks hold the labeler's clock stopped after the drain. The labeler instead takes the row in progress from the
item of the cycle in which it sees ``detect_en`` rise while idle and not receiving, with the row half cleared,
since every earlier bin of that row was compared with detection off (commit 32f6650).

Idle pulse at the threshold. ``restart_ctrl`` decided the idle pulse from ``fifo_empty``, which sees the write
pointer two cycles late. When ``adc_clk`` resumed within about one slot of the 512th empty slot, the held pair
was written just before the capture reset and popped after the restart as sample 0, and the next sample
followed only after the capture reset had been released. A release of ``CTRL.adc_reset`` just before the 512th
empty slot did the same with the first pair written after it. The idle request now holds the capture reset for
four more slots and drops every pair popped meanwhile (b89f660). A pair written before the reset asserts reaches
the read side within three cycles, and none can be written until two ``adc_clk`` edges after the release, so the
flush drops exactly the stale pairs at any ADC clock rate.

Output port at a core reset. The boundary registers on ``clk_half`` are cleared asynchronously by
``core_rst_n``, which fell at whichever ``clk_core`` edge carried out the ``CTRL`` write or the BIST start, half
of them falling edges of ``clk_half``. The outputs then changed 8.7 ns before the host captures them. A write
that sets the core reset in a phase-1 cycle now sets it one cycle later (``core_reset_due``), so every core
reset starts at a rising edge of ``clk_half`` (ec922f7).

The waiver of the chip reset into the SPI domain now has its own entry with the reason that holds (088eb15),
and the padding comment in ``spectral_update`` names only the output port (692c11e).

Tests
-----

The run ``+test=repairs`` of the testbench drives the three cases, each from its own chip reset, and takes 4.2 ms
of simulated time (487,636 cycles). On the RTL of release 2.0 (commit 29374a7) with this bench it fails 12
points, in the simulator with the kit's models:

.. code-block:: text

   FAIL 0 records of row 6 with detection turned on in it, expected 44 to 60
   FAIL stop at 1023.25 cycles: the first spectrum frame after it is that of a restart from the pair of the
     first write after the gap, then the pair 5 later
   FAIL stop at 1023.75 / 1024.25 / 1024.75 cycles: ... then the pair 4 later
   FAIL adc reset at 1023.25 cycles: ... then the pair 5 later
   FAIL adc reset at 1023.75 / 1024.25 / 1024.75 cycles: ... then the pair 4 later
   FAIL out_valid, out_frame, out_data changed from 1 0 4c to 0 0 00 at the rising core edge 377896, where
     out_clk does not rise
   FAIL ... from 1 0 48 to 0 0 00 at the rising core edge 401880, ... (core reset)
   FAIL ... from 1 0 53 to 0 0 00 at the rising core edge 426120, ... (BIST start)
   summary repairs: 31 frames and 729 records seen, 2 frames and 0 records checked, 0 mismatches,
     12 failures, 487636 cycles
   BENCH FAIL

On the repaired RTL the same run passes: 53 one-pixel records of row 6 (the last 53 of the 60 lit items), all
15 points of the threshold sweep allowed (2 without a restart, 13 restarted from a later pair with no pair
missing), and all 6 core resets and BIST starts change the port only at rising edges of ``out_clk``. Near the
threshold the repaired chip takes sample 0 at the 7th or 8th resumed edge, and at the 11th after an ADC reset
release, because the capture reset now lasts nine cycles. The run accepts any start with no pair missing, so it
does not pin which edge gives sample 0 there. ``make check-idle-sweep`` does (next section).

The sign-off allows at most twelve bench runs, and there were eleven, so the three cases share one run. The
runs now take 84 s in all in the sign-off's simulator, against 40 s that the command advises, which makes the
gate-level and mutant runs longer.

The port-trace comparison keeps the release 1.2 function of commit 25f46a2 as its reference, with the ID
0x534F4D04. Every run but ``+test=repairs`` is equal at every pin and ``clk_core`` edge with no mask, and
``+test=repairs`` must differ:

.. code-block:: text

   port trace: test=repairs PASS, differs as changed, 92603 mismatches in 975494 samples, 29 s
   trace: run test=repairs, by pin: out_data 78969, out_frame 4244, out_valid 9390

Sample 0 near the idle threshold
--------------------------------

The interface left open which rising edge of ``adc_clk`` takes sample 0 after a clock stop or an ADC reset
release near the 512th empty slot. Three sweeps of the bench's threshold case measured it on the tree
(``make check-idle-sweep``, commit 16a15cb, 3 runs, PASS). Offsets are those of the first write after the gap,
in core cycles after the bench's anchor, at which the 512th empty slot spans 1,023 to 1,025. A release of
``CTRL.adc_reset`` lies 8.2 to 8.9 cycles before its offset in the second sweep, and 9.5 to 9.9 in the third,
where a rising edge falls in the core cycle after the write.

.. table:: Rising edge after the gap that takes sample 0

   =====================  ===============  ===================  ======================
   Offset (cycles)        Clock stop       ADC reset release    ADC reset, early edge
   =====================  ===============  ===================  ======================
   1,016.25 to 1,022.75   no restart       3                    4
   1,023.25 to 1,024.75   8                11                   12
   1,025.25 to 1,026.75   7                10                   11
   1,027.25 to 1,029.25   6                9                    10
   1,029.75 to 1,031.75   5 to 4           8                    9
   1,032.25 to 1,035.75   4 to 3           7 to 6               8 to 7
   1,036.25 to 1,040.75   (not swept)      6 to 4               6 to 5
   from 1,041.25          (not swept)      3                    4
   =====================  ===============  ===================  ======================

A stop restarts the datapath from 1,023.25 on. The capture reset is released about 10 cycles after the idle
decision, so every resumed edge before it is lost, and sample 0 is the third edge after it. Stops that end
within two slots of the 512th (1,019 to 1,029) give the 6th to 8th edge. An ADC reset whose first write comes
too late for the idle decision to see it is reset again, which gives up to the 12th edge. The write pointer's
synchronizer can see a write one cycle later than the simulation does, so a resume or release one cycle earlier
can still be caught. That adds at most one edge, and the interface gives the 6th to 9th edge and at most the
13th. The simulation cannot show that extra edge, and it rests on this reasoning. The edge counts are for a
50 MHz ``adc_clk``.

``tests/cases/idle_flush_seven_slots.patch`` holds the capture reset for seven slots. With it the stop sweep
fails the check at six offsets (1,023.25 to 1,025.75), with sample 0 at the 10th and 11th edge.

Layouts
-------

Run 40 laid out the repaired RTL (commit 6e96b02's RTL, with the ID of 99f903e in the work tree) in 16 minutes.
``signoff run --only slack,electrical`` passed slack, 63 of 63 items, with setup +0.579 ns and hold +0.090 ns,
and failed one pin in each mode at two corners:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_fft.u_delay3.u_macro/A_DOUT[1] 74.25 fF
     (at most 64)

Timing repair had placed the net's only load 130 um east of the pin, and the router took the net west and back
on Metal4 and Metal5, about 260 um. The flow's own parasitics give the net 64.4 fF, and the flow's STA did not
flag it, so the sign-off reads about 15% more on that net. The next macro output net had 49.7 fF. The routed
ECO (``flow/eco_hold.tcl``) now first repairs the nets that macro outputs drive with a capacitance margin of
20%, with every other net held. In run 41 it found 3 violations and inserted 4 buffers, and ``--only
slack,electrical`` passed 63 of 63 and 28 of 28 items with the same slacks (a452e32).

Core reset at the port
----------------------

The sign-off times the recovery and removal of ``core_rst_n`` at the boundary registers, but no path through
their clear pins to the pads. Those paths were measured once by hand on run 41's layout, with OpenSTA reading
the sign-off run's database and parasitics, the functional constraints and preset and clear arcs enabled, from
``u_core.u_regs.ctrl_core_reset`` through ``u_core_reset_sync`` to every output of the port. STA pairs the launch
with the ``clk_core`` edge at which ``clk_half`` falls, which the repair no longer allows, so its slacks are read
one core period later for a core reset that starts at a rising edge of ``clk_half``:

.. table:: Clear of the boundary registers by a core reset, run 41's layout

   ===========================  ======================  ============================  ======================
   Corner and check             STA's pairing           Launch at a rising edge       Worst output
   ===========================  ======================  ============================  ======================
   slow, against capture        -6.58 ns                +2.12 ns                      ``out_data[0]``
   fast, against launch edge    +1.18 ns                +1.18 ns                      ``out_frame``
   ===========================  ======================  ============================  ======================

The clear therefore reaches the pads after the ``out_clk`` edge that launched the last byte and 2.12 ns before
the 8 ns output delay of the next capture at the slow corner. With the launch at a falling edge of ``clk_half``,
as release 2.0 allowed, the same paths miss the capture by 5.20 to 6.58 ns. This is a measurement, not a check
of ``make signoff``.

Antenna on an ADC pad net
-------------------------

Run 42, ``make signoff SIGNOFF_FLAGS="--record -j 4"`` on a fresh clone of 079571e with an empty build folder
and home, gave a final DEF equal to run 41's (sha256 9ffabc87...) and passed design, size, structure, equiv,
crossings, placement, parasitics, electrical, grid, slack, corners, routing, bench, power and coverage, but
failed the antenna check:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 961 s
           fail nets: 1 nets break an antenna rule: _001016_ on Metal5 at adc_branch23344/A (ratio 281.15,
           at most 200.00)

The net is the pad net of ``adc_data[7]``. The ADC pad nets are held dont_touch so that hold repair never delays
one clock edge's capture registers for the other's. The global-route hook released them for its antenna repair and
held them again, so the detailed router took this one onto a long Metal5 wire (partial ratio 232 on Metal5 alone)
and its own repair, limited to bridges under dont_touch, gave up: ``Unable to repair antennas on 1 net(s), _001016_
among them``. The flow's own antenna report of run 41 showed the same violation, but runs 40 and 41 were judged
with ``--only slack,electrical``, which leaves the antenna check out. Run 42 was stopped after its coverage check,
at 1,948 s of the sign-off run, so that one whole sign-off ran at a time.

No timing repair runs between the global-route hook and the routed hold round, so the pad nets now stay
released through the detailed router's antenna repair, and the hold round holds them again before its own
repairs (37493d8). In run 43, on the same placement and clock tree, the detailed router found 27 violations
after its first pass and none after its repair, the ECO none, and ``--only slack,electrical,antenna`` passed
1 of 1, 63 of 63 and 28 of 28 items, with setup +0.579 ns and hold +0.090 ns.

Clean sign-off, run 44
----------------------

Run 44 was ``make signoff SIGNOFF_FLAGS="--record -j 4"`` on a fresh clone of a3de43a with an empty build folder
and home, from 19:50:19 to 21:44:03 (make exit 2 after 6,824 s). A CI run of the same commit shared the machine
at nice 10 for its first 11 minutes. Its final DEF is run 43's (sha256 1710632b...c427e3fe8).

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 386 s
   PASS  slack        63 of 63 items passed, 1267 s
   PASS  bench        17 of 17 items passed, 1339 s
           note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 3106 s
   PASS  mutants      2 of 2 items passed, 3447 s
   PASS  faults       15 of 15 items passed, 623 s
   SIGNOFF PASS som_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, record

Every own check passed but the spectrum-only power, the open item of ``signoff/pending``:

.. code-block:: text

   power: FAIL spectrum_only takes 91.7% of the busy-band power, limit 70%
   port trace: PASS, 12 runs equal to the reference at every pin and clk_core edge and 1 runs of the changed
     cases differing from it (59 s)
   reference equivalence: UNPROVED: 38211 compare points, 26450 proved, 11761 unproved (64 differ and 0 open
     under the pairs, 11697 on 3899 cut registers)
     full: INCONCLUSIVE (exit 2), 598 s;  base: EQUIVALENT (exit 0), 25 s;  pairs: NOT-EQUIVALENT (exit 1), 18 s
     M1 (the labeler's resumed row): 1062 unproved, cut
     M2 (the capture flush of the idle request): 38 unproved, cut, 3 not compared, tree alone
     M3 (the core reset at a rising edge of clk_half): 1 not compared, tree alone, 1 unproved, cut

The equivalence job cuts the 1,105 registers that the repairs change in both netlists and lists their points in
groups M1 to M3, so the proof covers everything they feed but not the repairs themselves, which rest on
``+test=repairs`` and the port-trace comparison. The 64 points that differ under the pairs are the delay-line
inputs of release 2.0's group A, as before. The same target on the tree of ab6acf2 with
``EQUIV_PATCH=tests/cases/equiv_reference_out_valid.patch`` ended NOT EQUIVALENT at ``u_pad_out_valid.c2p`` in
267 s, so the new groups hide no difference at the pins.

.. table:: Revision 2.1 (run 44) against release 2.0 (run 37)

   ======================================  ==========================  ==========================
   Figure                                  Revision 2.1                Release 2.0
   ======================================  ==========================  ==========================
   setup slack, slow corner                +0.579 ns (labeler)         +0.818 ns (ADC port)
   ADC port setup slack                    +0.887 ns                   +0.818 ns
   hold slack, fast corner                 +0.090 ns                   +0.095 ns
   clock insertion, skew                   2.971 ns, 0.373 ns          2.876 ns, 0.357 ns
   standard cells (sign-off synthesis)     62,479                      62,671
   standard-cell area                      1.460 mm2                   1.456 mm2
   flip-flops, gated                       11,748, 98.08%              11,744, 98.11%
   busy-band standard-cell power           35.23 mW                    35.57 mW
   same, sign-off window                   35.920 mW                   36.268 mW
   idle, spectrum-only                     4.9%, 91.7%                 5.1%, 91.8%
   IR drop at 1.25 x, VDD and VSS          0.49%, 0.27%                0.48%, 0.25%
   scan chains                             4 x 1,469 and 4 x 1,468     8 x 1,468
   coverage, lines and branches            99.6%, 99.1%                99.6%, 99.1%
   mutants                                 30 of 30, 20 of 20          30 of 30, 20 of 20
   ``make signoff`` time                   6,824 s                     13,086 s
   ======================================  ==========================  ==========================

``make views`` on run 44's build, at a3de43a, ended with exit 0 in 86 s and wrote every view (GDS, LEF, DEF,
netlist, slow and fast SPEF and Liberty, the three modes' constraints, scan chains and spares). Not run on
revision 2.1: a release run, a record of the layout, the kit's extra DRC rules and the stricter antenna deck.

Detection turned off while idle
-------------------------------

The repair of commit 32f6650 let the labeler take the row in progress when it sees ``detect_en`` rise while
idle. ``detect_seen``, which gives that rise, is loaded on the labeler's gated clock. When ``CTRL.detect_en`` was
cleared while the labeler was idle, ``detect_window`` fell in the same cycle and ``enable_labeler`` with it, so the
clock stopped before ``detect_seen`` had taken the 0. At the next turn-on ``detect_rise`` never rose,
``row_resume`` did not fire, and the row in progress was lost up to its next bin 0, with ``detect_mask`` not set
either. The repair had worked only where the labeler was stopped since a restart, whose own clock edge lets
``detect_seen`` follow ``detect_en``. ``control_regs`` now keeps the labeler's clock for one edge after
``detect_window`` falls (``detect_window_last``, commit 059e545). A rise of ``detect_en`` opens the gate itself
while the datapath runs, and a change while the datapath is stopped is seen at the restart's edge, before any bin
is compared.

``+test=repairs`` runs the turn-on case a second time with detection on at the bring-up and turned off at pair
1,100, after the restart's sweep and before the first spectrum, with tones on output items 259 to 318 of
spectrum 8 (row 5) and detection turned on while they are compared (bd17ff3, a1ca429). In the simulator with the
kit's models:

.. code-block:: text

   RTL of a05957a (revision 2.1 before the mend), +test=repairs:
     row 5: 0 one-pixel records, the last 0 of lit items 259 to 318 detected
     FAIL 0 records of row 5 with detection turned on in it, expected 44 to 60
     summary repairs: 33 frames and 797 records seen, ... 1 failures, 546680 cycles
   RTL of 059e545 and later:
     row 6: 53 one-pixel records, the last 53 of lit items 200 to 259 detected
     row 5: 53 one-pixel records, the last 53 of lit items 259 to 318 detected
     summary repairs: 33 frames and 850 records seen, ... 0 failures, 546680 cycles
   RTL of release 2.0 (29374a7): 13 failures, the 12 before and the new case's 0 records of row 5

The first commit of the case, bd17ff3, passed alone (``+test=detect_turn_off_idle``) but failed inside
``+test=repairs`` in CI, because the chip reset between the two turn-on cases starts the chip's rows from 0
while the model went on counting (``MISMATCH frame kind 1 row 7 received, kind 1 row 17 expected``). a1ca429
starts the model again with the chip reset, and raises the run's watchdog from 5 to 6 ms for its 4.75 ms.

``tests/cases/detect_turn_on_during_stop.patch`` adds a case to a copy of the bench in which ``adc_clk`` stops in
the lit row for about 1.8 us and detection comes on during the stop. Run by hand, it fails on a05957a (0 records
of row 5) and passes on the mended RTL (52 one-pixel records of row 5). It is not among the bench's runs. A
turn-off after an idle restart leaves the labeler in the state of the bench's case, after the bring-up's restart,
and was not run.

Core reset's clear in the constraints
-------------------------------------

Since revision 2.1 every core reset starts at a rising edge of ``clk_half``, so its clear of the boundary
registers is an output path that leaves the port's launch edge. ``constraints/func.sdc`` now holds it as a
multicycle pair from ``clk_core`` through the core reset's output ``u_core.u_core_reset_sync.u_test_bypass``
to the port pins, setup at the next rising edge of ``out_clk`` two core periods on and hold at the launch edge,
with its reason (af1161b). The first form named the clock pin of ``CTRL.core_reset``'s register, and the router
dropped it at the floorplan (``STA-3294 ... pin u_core.u_regs.ctrl_core_reset$_DFF_PN0_/CLK is gone``), because
the scan swap replaces that instance. Of the other launches through the reset pin, the synchronizer's last stage
is cleared only with it and the memory test's busy flag rises only after it, so neither changes the port.

``make check-clear-path`` (``scripts/clear_path.tcl``) times the path from ``CTRL.core_reset`` with preset and
clear arcs turned on, at the slow and the fast corner in sessions of their own, each with its own corner's
extraction (the hand-off views' SPEF), at all ten port pins, and holds the worst setup and hold reports to the
pair's edges. It is among ``make signoff``'s own checks.

.. table:: Clear of the boundary registers by a core reset, ``make check-clear-path``

   ======================  ===============  ===============  ======================
   Layout                  Setup, slow      Hold, fast       Worst pins
   ======================  ===============  ===============  ======================
   run 44 (a3de43a)        +1.933 ns        +1.112 ns        out_data[0], out_frame
   run 45 (af1161b)        +2.378 ns        +1.225 ns        out_data[4], out_data[0]
   ======================  ===============  ===============  ======================

The setup report pairs the launch at 8.695 ns with the capture at 26.085 ns (17.390 ns apart) and the hold report
both at 0. With ``tests/cases/clear_path_without_multicycle.patch`` applied to a copy of 5d3aa1b, run 45's layout
fails at the slow corner: worst setup -6.317 ns at ``out_data[4]``, edges 8.695 ns apart, 11 misses. Run 41's
hand measurement read +2.12 ns with the sign-off's own parasitics; the check reads the views' maximum-RC
extraction, which gave +1.933 ns on run 44's layout.

The sign-off command's timer leaves preset and clear arcs out, so its exceptions check finds no path for the
pair. On run 44's layout, with the pair in its first form appended to the constraints,
``--only exceptions,sdc,constrained`` gave:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 209 s
           fail paths: 2 of 18 exceptions match no path in any mode: set_multicycle_path at
             constraints/func.sdc:89, set_multicycle_path at constraints/func.sdc:90
   PASS  constrained  26 of 26 items passed, 209 s
   PASS  sdc          31 of 31 items passed, 209 s

The item ``som_chip:exceptions:paths`` stands in ``signoff/pending`` with a reason that starts with 'tool:', and
``make check-clear-path`` stands in for it.

Layout, run 45
--------------

Run 45 was ``make gds`` in the working build at af1161b, with the RTL mend and the constraints' pair, laid out from
synthesis on all layers. ``--only slack,electrical,antenna`` passed 63 of 63, 28 of 28 and 1 of 1 items, with
setup +0.819 ns and hold +0.085 ns, and ``make check-clear-path`` passed at both corners (+2.378 ns setup, +1.225 ns
hold). Its final DEF has sha256 28794574...9aa8069b67, and so has that of runs 46 and 47, which rebuilt it from
fresh clones. ``doc/layout.png`` and ``doc/spare_cells.png`` are taken from it.

Sign-off, runs 46 and 47
------------------------

Run 46, ``make signoff`` on a fresh clone of af1161b, was stopped during its activity files, because CI on
5d3aa1b had failed ``+test=repairs`` (the model's rows after the second chip reset, mended in a1ca429). A second CI
run, on a1ca429, then failed the early sign-off run's exceptions item, since ordinary pending rows do not count
there. b286c56 adds the early row, and CI on it passed (exit 0 in 839 s).

Run 47 was ``make signoff SIGNOFF_FLAGS="--record -j 4"`` on a fresh clone of a1ca429 with an empty build folder
and home, from 01:10:00 to 03:23:34 (make exit 2 after 8,014 s). The two CI runs shared the machine at nice 10
for about 14 minutes each in its first 45 minutes.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 148 s
   PASS  bench        17 of 17 items passed, 1906 s
   PASS  slack        63 of 63 items passed, 2925 s
   OPEN  exceptions   2 of 3 items passed, 3241 s
           fail paths: 2 of 18 exceptions match no path in any mode: set_multicycle_path at
             constraints/func.sdc:59, set_multicycle_path at constraints/func.sdc:62 [open: tool: ...]
   PASS  gatesim      24 of 24 items passed, 3707 s
   PASS  mutants      2 of 2 items passed, 4075 s
   PASS  faults       15 of 15 items passed, 620 s
   SIGNOFF OPEN som_chip (not signed off): 28 passed; open: exceptions; not applicable: lock, frozen, rebuilt,
     levels, record

Every own check passed but the spectrum-only power and the reference equivalence:

.. code-block:: text

   power: FAIL spectrum_only takes 92.0% of the busy-band power, limit 70%
   clear path: worst max slack 2.378 ns at out_data[4]   (slow)
   clear path: worst min slack 1.225 ns at out_data[0]   (fast)
   scan shift: PASS, 8 chains
   port trace: PASS, 12 runs equal to the reference at every pin and clk_core edge and 1 runs of the changed
     cases differing from it (62 s)
   port trace: test=repairs PASS, differs as changed, 102217 mismatches in 1093360 samples, 38 s
   trace: run test=repairs, by pin: out_data 86463, out_frame 4456, out_valid 11298
   reference equivalence: NOT RUN: pairs: 3802 points differ and 0 are open, but the report names 208 and 0

The reference equivalence failed as NOT RUN because the labeler gate's enable, which the mend changes, is in
both netlists, so every register below it differed under the pairs, more than the report names. d42fba5 feeds
that enable from one input shared by both netlists and names it in a group M4 with ``detect_window_last``.
``make equiv-reference`` again on run 47's build, with d42fba5's scripts:

.. code-block:: text

   reference equivalence: UNPROVED: 38211 compare points, 26450 proved, 11761 unproved (64 differ and 0 open
     under the pairs, 11697 on 3900 cut registers)
     full: INCONCLUSIVE (exit 2), 592 s;  base: EQUIVALENT (exit 0), 24 s;  pairs: NOT-EQUIVALENT (exit 1), 23 s
     M1 (the labeler's resumed row): 1062 unproved, cut
     M2 (the capture flush of the idle request): 38 unproved, cut, 3 not compared, tree alone
     M3 (the core reset at a rising edge of clk_half): 1 not compared, tree alone, 1 unproved, cut
     M4 (the labeler's clock for one edge after detection stops): 1 unproved, cut, 1 not compared, tree alone

The counts equal run 44's, since the freed enable is no compare point; the "3900 cut registers" count the
enable with the registers. The 64 points that differ under the pairs are the delay-line inputs of group A, as
before. The same target with ``EQUIV_PATCH=tests/cases/equiv_reference_out_valid.patch`` on run 47's build and
d42fba5's scripts ended NOT EQUIVALENT at ``u_pad_out_valid.c2p`` (frame 12) in 197 s, so the freed enable hides
no difference at the pins.

.. table:: Revision 2.1, run 47 against run 44

   ======================================  ==========================  ==========================
   Figure                                  Run 47 (a1ca429)            Run 44 (a3de43a)
   ======================================  ==========================  ==========================
   setup slack, slow corner                +0.819 ns (FFT stage 7)     +0.579 ns (labeler)
   ADC port setup slack                    +0.871 ns                   +0.887 ns
   hold slack, fast corner                 +0.085 ns                   +0.090 ns
   clear path, setup slow and hold fast    +2.378 ns, +1.225 ns        +1.933 ns, +1.112 ns
   clock insertion, skew                   2.867 ns, 0.284 ns          2.971 ns, 0.373 ns
   standard cells (sign-off synthesis)     62,584                      62,479
   standard-cell area                      1.459 mm2                   1.460 mm2
   flip-flops, gated                       11,749, 98.08%              11,748, 98.08%
   busy-band standard-cell power           35.14 mW                    35.23 mW
   same, sign-off window                   35.794 mW                   35.920 mW
   idle, spectrum-only                     5.0%, 92.0%                 4.9%, 91.7%
   IR drop at 1.25 x, VDD and VSS          0.48%, 0.25%                0.49%, 0.27%
   scan chains                             5 x 1,469 and 3 x 1,468     4 x 1,469 and 4 x 1,468
   coverage, lines and branches            99.6%, 99.1%                99.6%, 99.1%
   mutants                                 30 of 30, 20 of 20          30 of 30, 20 of 20
   ``make signoff`` time                   8,014 s                     6,824 s
   ======================================  ==========================  ==========================

The clear path figures of run 44 come from ``make check-clear-path`` run on its build afterwards. ``make views``
on run 45's build, whose final DEF is run 47's, at f38f086, ended with exit 0 in 40 s (the SPEF views were already
written by the check) and wrote every view; the functional constraints among them carry the multicycle pair. Not
run on this layout: a release run, a record of the layout, the kit's extra DRC rules and the stricter antenna
deck.

Two more losses after a turn-on
-------------------------------

The mend of commit 059e545 still lost detections in two cases around a turn-on of detection.

Detection turned off while the datapath was stopped, after its active window had ended, was not seen.
``detect_window`` is ``datapath_active && ctrl_detect_en`` and was already low 1,056 slots into the stop, so the
turn-off changed neither it nor ``detect_window_last``, the labeler's gate stayed closed and ``detect_seen``
stayed 1. The stream that resumed made no restart, because the idle restart had been made at 512 empty slots,
so nothing clocked the labeler before the next turn-on, and ``row_resume`` did not fire. The sentence of the
labeler section that a change while the datapath is stopped is seen at the restart that follows was false
there: no restart follows.

After a restart made with detection off, a turn-on in mid-row lost the second row after the switch. The
restart's edge sets ``flush_pending``, but ``idle`` is a register and still read 1 in the next cycle, so with
detection off ``enable_labeler`` fell with the restart's empty row waiting. At the turn-on the reader took that
row first, for 512 slots, the row of the switch was scanned 512 slots late, and the bin-0 item of the second row
after it found its half still being scanned, so that row was ignored whole. Before revision 2.1 the row of the
switch was ignored anyway, so the late empty row cost nothing.

Commit 38653cb mends both causes wherever they occur. The register file keeps ``detect_en_last`` and opens the
labeler's gate for the edge after every change of ``CTRL.detect_en``, whatever the state of the datapath, in
place of ``detect_window_last``. The labeler gives ``work_waiting``, high while the expression of ``idle``, taken
on the state after the last edge, is low or while a detected pixel waits at its input, and ``enable_labeler``
includes it, so the clock does not stop with any work that the last edge left: the restart's empty row, a row
that ended, or a marked row in progress. ``idle`` itself, ``row_resume`` and the event queue's gate are
unchanged, so the labeler's registers keep their function and the equivalence groups change only in M4, which
now names ``detect_en_last``.

``+test=repairs`` gains two cases (c1a8ab0), each also a run of its own: ``+test=detect_off_in_stop`` (detection
on at the bring-up, a first stream of low noise, a stop of 4,000 core cycles with the turn-off carried out after
2,112 and before 4,000 of them, then items 252 to 311 of spectrum 4 of the next stream lit and detection turned
on while they are compared), and ``+test=detect_turn_on_rows`` (detection off at the bring-up, items 267 to 326
lit in spectra 5 to 9, rows 2 to 6, and detection turned on while those of spectrum 5 are compared; each lit item
must be one event of its bin down to row 6 with a pixel in every row from its first, and the records of other
bins in those rows must equal the model's). In the simulator with the kit's models:

.. code-block:: text

   RTL of fe1d62b (revision 2.1 before this mend), +test=repairs:
     row 3: 0 one-pixel records, the last 0 of lit items 252 to 311 detected
     FAIL 0 records of row 3 with detection turned on in it, expected 44 to 60
     FAIL record 0002000602814004 in rows 2 to 6 is not the event of a lit bin with a pixel in each row
       from row 2 or 3 to row 6                                     (60 such records, count 4: row 4 lost)
     summary repairs: 35 frames and 912 records seen, ... 66 failures, 669135 cycles
   RTL of 38653cb:
     row 6: 53 one-pixel records, the last 53 of lit items 200 to 259 detected
     row 5: 53 one-pixel records, the last 53 of lit items 259 to 318 detected
     row 3: 53 one-pixel records, the last 53 of lit items 252 to 311 detected
     rows 2 to 6: 60 events of lit items 267 to 326, 53 of them from row 2
     summary repairs: 35 frames and 966 records seen, ... 0 failures, 669135 cycles
   RTL of release 2.0 (29374a7): 15 failures, the 13 before, 0 records of row 3 in the first new case, and in
     the second 60 events of which none from row 2 (the row of the switch ignored)

The eleven other bench runs pass on 38653cb's RTL. The repairs run's watchdog is now 9 ms for its 5.8 ms.

By hand, ``tests/cases/detect_off_first_row_sweep.patch`` (1b5a7b8) adds ``+test=detect_off_first_row`` to a copy
of the bench. It reads signals inside the RTL and does not run on netlists. In ten streams it turns detection off
in the first row, which the idle labeler receives, at core edges from four before to four after the edge that
takes the row's last item, and counts the cycles in which the labeler's gate is closed while work waits. On
fe1d62b's RTL all ten fail: the switch at the edge that takes the last item left that row waiting for the scan
for 1,561 cycles, and every stream left the empty row of the stop's idle restart, made with detection off, waiting
for about 1,980 cycles. On 38653cb's RTL none does (145,314 cycles). A detected pixel that waits at the labeler's
input while its gate would close needs a turn-off within a slot of the first pixel of a row that the idle labeler
receives with detection on, that is, a row in which detection was just turned on and no pixel came before; no
run reaches it, and that term of ``work_waiting`` rests on reasoning.

Layout and sign-off, runs 48 and 49
-----------------------------------

Run 48 was ``make gds`` in the working build with 38653cb's RTL, from synthesis on all layers (62,544 standard
cells in the synthesis report). ``signoff run --only slack,electrical,antenna,exceptions`` gave 63 of 63, 28 of
28 and 1 of 1 items, setup +0.644 ns (FFT stage 7 output to its twiddle product; ADC port +0.644 ns, ``adc_data[5]``
to the scan data pin of ``fall_data[9]``), hold +0.087 ns (FFT stage 1 to its delay line macro), and the
exceptions item ``paths`` failed as before, since the command's timer still leaves preset and clear arcs out:

.. code-block:: text

   OPEN  exceptions   2 of 3 items passed, 512 s
           fail paths: 2 of 18 exceptions match no path in any mode: set_multicycle_path at
             constraints/func.sdc:59, set_multicycle_path at constraints/func.sdc:62 [open: tool: ...]

``make check-clear-path`` on run 48's layout passed at both corners: setup +0.805 ns at ``out_valid`` (slow,
launch 8.695 ns, capture 26.085 ns) and hold +1.635 ns at ``out_data[3]`` (fast, both edges at 0). ``make views``
ended with exit 0 in 27 s and wrote every view, and ``make layout-image`` wrote ``doc/layout.png`` and
``doc/spare_cells.png``. Global routing left 7 tracks of overflow on 7 gcell edges, with no edge short of tracks,
and detailed routing no violation. The final DEF has sha256 7e0d8fd0...2a723c3d0. ``make equiv-reference`` on
its netlist with 02740e2's scripts: UNPROVED, 38,211 points, 26,450 proved, 11,761 unproved, the same counts as
run 47, with M4 (``detect_en_last`` and the gate's enable) 1 unproved, cut, and 1 not compared.

Run 49 was ``make signoff SIGNOFF_FLAGS="--record -j 4"`` on a fresh clone of 02740e2 with an empty build folder
and home, from 05:55:17 to 08:23:20 (make exit 2 after 8,883 s). Its final DEF is run 48's. In its first 35
minutes the machine also ran the checks of run 48 and a CI run at nice 10 (1,123 s).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 3313 s
           note: the runs took 115 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        63 of 63 items passed, 1734 s
   OPEN  exceptions   2 of 3 items passed, 2424 s
           fail paths: 2 of 18 exceptions match no path in any mode: set_multicycle_path at
             constraints/func.sdc:59, set_multicycle_path at constraints/func.sdc:62 [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3938 s
   PASS  lvs          30 of 30 items passed, 4016 s
   PASS  gatesim      24 of 24 items passed, 4324 s
   PASS  mutants      2 of 2 items passed, 4726 s      (30 of 30 and 20 of 20; own bench alone 96.7% and 95.0%)
   PASS  faults       15 of 15 items passed, 629 s
   SIGNOFF OPEN som_chip (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, levels,
     record

Every own check passed but the spectrum-only power, the open item of ``signoff/pending``:

.. code-block:: text

   power: FAIL spectrum_only takes 90.7% of the busy-band power, limit 70%
   clock insertion: insertion delay 2.932 ns, limit 3.50 ns;  skew 0.299 ns, limit 0.60 ns
   clock gating: 11523 of 11749 flops gated, 98.08% (target 92%)
   ir map: VDD 5.94 mV (0.50%), VSS 3.21 mV (0.27%) at 1.25 times full load, limit 2.0%
   clear path: worst max slack 0.805 ns at out_valid   (slow)
   clear path: worst min slack 1.635 ns at out_data[3]  (fast)
   scan shift: PASS, 8 chains;  mbist: PASS;  sram-hold: PASS;  idle sweep: PASS, 3 runs
   four-state: PASS, 117012 samples over 58506 cycles, no unknown control output
   labeler-wrap: PASS, 22 records
   port trace: PASS, 12 runs equal to the reference at every pin and clk_core edge and 1 runs of the changed
     cases differing from it (57 s)
   reference equivalence: UNPROVED: 38211 compare points, 26450 proved, 11761 unproved (64 differ and 0 open
     under the pairs, 11697 on 3900 cut registers)

.. table:: Revision 2.1, run 49 against run 47

   ======================================  ==========================  ==========================
   Figure                                  Run 49 (02740e2)            Run 47 (a1ca429)
   ======================================  ==========================  ==========================
   setup slack, slow corner                +0.644 ns (FFT stage 7)     +0.819 ns (FFT stage 7)
   ADC port setup slack                    +0.644 ns                   +0.871 ns
   hold slack, fast corner                 +0.087 ns                   +0.085 ns
   clear path, setup slow and hold fast    +0.805 ns, +1.635 ns        +2.378 ns, +1.225 ns
   clock insertion, skew                   2.932 ns, 0.299 ns          2.867 ns, 0.284 ns
   standard cells (sign-off synthesis)     62,580                      62,584
   standard-cell area                      1.462 mm2                   1.459 mm2
   wire length                             4.41 m                      4.36 m
   flip-flops, gated                       11,749, 98.08%              11,749, 98.08%
   busy-band standard-cell power           36.27 mW                    35.14 mW
   same, sign-off window                   36.965 mW                   35.794 mW
   idle, spectrum-only                     5.4%, 90.7%                 5.0%, 92.0%
   IR drop at 1.25 x, VDD and VSS          0.50%, 0.27%                0.48%, 0.25%
   coverage, lines and branches            99.6%, 99.1%                99.6%, 99.1%
   mutants                                 30 of 30, 20 of 20          30 of 30, 20 of 20
   ``make signoff`` time                   8,883 s                     8,014 s
   ======================================  ==========================  ==========================

The busy-band power rose by 1.1 mW with the new layout, 0.96 mW of it in the clock network (8.48 to 9.44 mW,
``runs/power``), and the wire length by 1.1%. Counted by unit, the labeler and the event queue with their clock
leaves take 3.235 mW more in the busy-band than in the spectrum-only workload, against 2.677 mW in run 47. The
cause of either rise was not looked for: the clock tree was not compared with run 47's, and no run separated the
layout's share from that of the RTL change. Every power limit but the spectrum-only one, which stays open, keeps
its margin. Not run on this layout: a release run, a record of the layout, the kit's
extra DRC rules and the stricter antenna deck.

Core ring space, runs 50 and 51
-------------------------------

The core ring's 10 um VDD and VSS lines were 2.0 um apart, in every layout since release 1.0 (``flow/pdn.tcl``,
``-spacings 2.0``). On the north and south sides they are TopMetal2 and run side by side over 2,060 um, and rule
TM2.bR of the SG13G2 Layout Rules (section 5.25) asks 5.0 um beside a line wider than 5.0 um over a run of more
than 50 um. The sign-off's DRC passed it in every run. Its item ``rule/TM2.bR`` comes from the kit's KLayout deck,
which takes the rule as the separation of all TopMetal2 from its parts wider than 5.0 um
(``topmetal2_drw.sep(wide, ...)``). Run flat with the kit's own runner (``run_drc.py --table=topmetal2
--run_mode=flat``) on the filled GDS of commit 7ad70df's layout, remade in the working build at the start of this
round (the same final DEF as runs 48 and 49, sha256 7e0d8fd0...2a723c3d0), that deck ran TM2.a, TM2.b and TM2.bR
and reported no marker, in 1,433 s. On seven drawn cases (``tests/cases/topmetal2_wide_space.py``) the same
runner reported only the narrow line beside a wide one, and none of the cases in which both lines are wide.

``scripts/topmetal2_wide_space.py`` takes every TopMetal2 space under 5.0 um with a parallel run of more than
50.0 um and keeps those that border a part wider than 5.0 um, outside inductor regions. On the GDS of 7ad70df's
layout it fails in 9 s:

.. code-block:: text

   topmetal2 wide space: TM2.bR space 2.000 um over a run of 2059.92 um at (1370.16, 339.32)
   topmetal2 wide space: TM2.bR space 2.000 um over a run of 2059.92 um at (1370.16, 2401.18)
   topmetal2 wide space: FAIL 2 of TM2.bR (min. 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um)

On the drawn cases it reports cases 1, 5 and 7 and no other, which ``make check-topmetal2-cases`` requires in CI.
Commit 01a5cb3 sets the ring's space to 5.0 um on both layers, so the ring takes 30 of the 35 um between the core
and the pads and its outer lines keep 5.20 um (west), 5.32 um (south), 5.82 um (north) and 5.88 um (east) from the
pad cells;
the die, the core and the straps stay where they were. ``make check-topmetal2`` runs the check among ``make
signoff``'s own checks, and the sign-off fault ``topmetal2_line_beside_ring`` adds a 2 um line 2 um inside the
inner south line over 100 um, which it must report.

Run 50 was ``make gds`` in the working build with the new ring (the flow of 01a5cb3), from the floorplan on; the
placement, tree and wiring all changed with it. Global routing left 8 tracks of overflow on 7 gcell edges, with
no edge short of tracks, and detailed routing no violation. ``signoff run --only slack,electrical,antenna`` gave
63 of 63, 28 of 28 and 1 of 1 items: setup +0.697 ns (FFT stage 7 output to its twiddle product; ADC port
+0.789 ns, ``adc_data[6]`` to the data pin of ``fall_data[6]``), hold +0.089 ns (the channelizer's ``valid3`` to
its first history macro). ``make check-topmetal2``: PASS, no marker. Final DEF sha256 342cf8dd...0ca48581.
``make layout-image`` wrote ``doc/layout.png`` and ``doc/spare_cells.png``. The placed setup slack of the CI flow
on cf4939a is +0.94 ns. After run 51 only a comment of ``flow/pdn.tcl`` changed (the pad clearance); ``make gds``
with it in the working build, from the floorplan on, gave the same final DEF, and ``make check-topmetal2`` passed.

Run 51 was ``make signoff SIGNOFF_FLAGS="--record -j 4"`` on a fresh clone of cf4939a with an empty build folder
and home, from 00:16:19 to 03:15:40 (make exit 2 after 10,761 s). Its final DEF is run 50's. In its first 18
minutes the machine also ran a CI run at nice 10 (exit 0 in 1,257 s), and for about 110 minutes a one-core KLayout
probe at nice 5 of the kit's metal rules M1.e, M1.f and Mn.e, Mn.f, which have the same form as TM2.bR; it was
stopped before it reported anything, so those rules were not checked beyond the sign-off's deck.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        17 of 17 items passed, 1924 s
           note: the runs took 111 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        63 of 63 items passed, 2165 s
   OPEN  exceptions   2 of 3 items passed, 3751 s
   PASS  drc          3 of 3 items passed, 4113 s
   PASS  gatesim      24 of 24 items passed, 4871 s
   PASS  mutants      2 of 2 items passed, 5451 s      (30 of 30 and 20 of 20; own bench alone 96.7% and 95.0%)
   PASS  lvs          30 of 30 items passed, 5550 s
   PASS  faults       16 of 16 items passed, 856 s
   SIGNOFF OPEN som_chip (not signed off): 29 passed; open: exceptions; not applicable: frozen, rebuilt, levels,
     record

Every own check passed but the spectrum-only power, the open item of ``signoff/pending``:

.. code-block:: text

   power: FAIL spectrum_only takes 91.9% of the busy-band power, limit 70%
   clock insertion: insertion delay 2.953 ns, limit 3.50 ns;  skew 0.324 ns, limit 0.60 ns
   clock gating: 11523 of 11749 flops gated, 98.08% (target 92%)
   ir map: VDD 5.96 mV (0.50%), VSS 3.17 mV (0.26%) at 1.25 times full load, limit 2.0%
   clear path: worst max slack 0.559 ns at out_valid   (slow)
   clear path: worst min slack 1.617 ns at out_data[3]  (fast)
   topmetal2 wide space: PASS, no marker
   scan shift: PASS, 8 chains;  mbist: PASS;  sram-hold: PASS;  idle sweep: PASS, 3 runs
   four-state: PASS, 117012 samples over 58506 cycles, no unknown control output
   labeler-wrap: PASS, 22 records
   port trace: PASS, 12 runs equal to the reference at every pin and clk_core edge and 1 runs of the changed
     cases differing from it (92 s)
   reference equivalence: UNPROVED: 38211 compare points, 26450 proved, 11761 unproved (64 differ and 0 open
     under the pairs, 11697 on 3900 cut registers)

.. table:: Revision 2.1, run 51 against run 49

   ======================================  ==========================  ==========================
   Figure                                  Run 51 (cf4939a)            Run 49 (02740e2)
   ======================================  ==========================  ==========================
   core ring space                         5.0 um                      2.0 um
   TM2.bR markers (own check)              0                           2
   setup slack, slow corner                +0.697 ns (FFT stage 7)     +0.644 ns (FFT stage 7)
   ADC port setup slack                    +0.789 ns                   +0.644 ns
   hold slack, fast corner                 +0.089 ns                   +0.087 ns
   clear path, setup slow and hold fast    +0.559 ns, +1.617 ns        +0.805 ns, +1.635 ns
   clock insertion, skew                   2.953 ns, 0.324 ns          2.932 ns, 0.299 ns
   standard cells (sign-off synthesis)     62,580                      62,580
   standard-cell area                      1.465 mm2                   1.462 mm2
   wire length                             4.41 m                      4.41 m
   busy-band standard-cell power           35.91 mW                    36.27 mW
   same, sign-off window                   36.615 mW                   36.965 mW
   idle, spectrum-only                     5.9%, 91.9%                 5.4%, 90.7%
   IR drop at 1.25 x, VDD and VSS          0.50%, 0.26%                0.50%, 0.27%
   ``make signoff`` time                   10,761 s                    8,883 s
   ======================================  ==========================  ==========================

The synthesis is the same as run 49's (62,580 cells); the changes of timing and power are those of a new
placement, tree and wiring, and were not traced further. Not run on this layout: a release run, a record of the
layout, the kit's extra DRC rules and the stricter antenna deck. The released layouts 1.0 to 2.0 were drawn by
the same grid script with the 2.0 um ring; their GDS files were not checked again.
