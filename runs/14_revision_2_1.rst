Revision 2.1, repair of release 2.0
===================================

Revision 2.1 repairs three faults of the release 2.0 RTL that break rules of the interface, and one crossing
waiver whose reason was false. All of it went into one new layout on all layers. Run 40 was the first layout of
the repaired RTL, run 41 the same with a routed ECO for one macro output net, run 42 a clean ``make signoff``
that failed the antenna check on one ADC pad net, run 43 the layout with that net mended, and run 44 the clean
``make signoff`` of the revision. No limit was changed.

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
