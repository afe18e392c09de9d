=============
Design review
=============

The plan was reviewed against the requirements before design work, for faults in normal operation, at limits
and mode changes, and against its budgets. Findings 1 to 12 were fixed in the plan. A second review of the
revised plan raised cases 13 to 18, each of which was worked through the plan and holds. Their fixes are part of
the specification. Cases 19 and 20 were found later, by working the restart rules through the capture
registers and by the power runs on the routed chip.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The sweep of row t runs during the scan of row t+1. With one seen bit an entry, a root marked late in
       row t+1, or cleared by the sweep after being marked, is closed while its event goes on, and a pulse over
       many rows leaves as one-row fragments.
     - high
     - Two seen bits an entry, for the scanned and the swept row, which exchange roles at each row boundary.
     - ``+test=labeler``: pulses over many rows at the first and last channels of the row, records checked
       against the model
   * - 2
     - Child entries stay allocated until their root closes. A CW jammer of about 98,000 rows with an edge
       merge every 100 rows uses up the 127 spare entries in about 12,700 rows, and each later event is
       dropped.
     - high
     - The previous-row memory holds root labels, and the sweep frees a child with both seen bits clear.
     - ``+test=labeler``: a long signal joined by a neighbour every fourth row, occupancy bounded and no pixel
       dropped
   * - 3
     - Scanning bins in natural order puts the band centre at the row ends, so a chirp swept 10 MHz either side
       of the centre leaves as two events (bins 0 to 102 and 409 to 511).
     - medium
     - The labeler scans in frequency order (bin c XOR 256), and records give channels in that order.
     - ``+test=labeler``: a signal across the band centre gives one event
   * - 4
     - The reset synchronizer of the SPI domain is released only by ``spi_sclk`` edges, which run only during a
       command, so the first two edges of the first command after power-up are lost and the command is misread.
     - high
     - The SPI target is reset by the synchronized chip reset or ``spi_cs_n`` high and leaves reset when
       ``spi_cs_n`` falls. The request toggle is reset by the chip reset only.
     - ``+test=resets`` and ``+test=registers``: an SPI command as the first access after each reset
   * - 5
     - A reset that clears one FIFO pointer alone, such as the write pointer with the read pointer at 1, gives
       a level of 15 in an 8-entry FIFO, so stale samples are replayed and a multi-bit Gray step crosses the
       synchronizer.
     - high
     - The pointers move only with the chip reset. The ADC reset holds the write enable low, and during a core
       reset the reader pops and discards.
     - ``+test=resets``: ADC reset and core reset, each alone in mid-traffic, then a sample in the first cycle
       after release
   * - 6
     - After a reset or power-up the filter history and FFT delay lines hold stale or unknown samples, which the
       first-write rule loads into the floor and max-hold. In four-state simulation the X reaches detection,
       ``out_valid`` and ``out_irq``.
     - high
     - Restart rules. Spectra are invalid until the history and delay lines hold only new samples, the first
       valid spectrum writes the memories, no max-hold frame is sent before a full period, and the first row
       after a restart treats the previous row as empty. The same restart follows 512 empty slots.
     - four-state simulation from unknown memories with no unknown control output, netlist runs from random and
       all-ones starts, ``+test=resets`` and ``+test=idle``
   * - 7
     - Memory BIST leaves March patterns in the macros, so queued records leave as empty events, the
       coefficients become zero and the spectral memories update from zero in mid-period.
     - medium
     - The BIST start asserts the core reset, which holds until the host clears it, and the coefficients are
       loaded again after a run.
     - ``+test=mbist``: BIST in mid-traffic, then a coefficient reload and checked spectra
   * - 8
     - The limits put 10 pF on ``spi_io``. The two-way pad tables stop at 10 pF and the pad adds 0.27 pF, so
       each ``spi_io`` pad fails the electrical check.
     - high
     - The limits give ``spi_io`` 8 pF in every mode.
     - sign-off electrical check
   * - 9
     - Merging the statistics of root B into A in the find cycle needs a second 128-to-1 read and compares
       after the find, about 9.6 ns with derate against 8.435 ns.
     - medium
     - The statistics merge one cycle later from registered copies of A and B, with a forwarding register. The
       find hop stays at one cycle.
     - placed timing at the slow corner, ``+test=labeler``: teeth joined by a bar (back-to-back merges into
       one root), which then closes
   * - 10
     - The limits bound neither clock insertion delay nor skew, so a tree with 4 ns of insertion passes the
       sign-off command.
     - medium
     - No limit added, because the latency and skew of the command leave out the SRAM clock pins. The project's
       clock script measures insertion from the ``clk_core`` pad and skew over every sink, and a miss is held
       as a pending row.
     - the clock script on each routed layout
   * - 11
     - The cell limit of 66,000 lets synthesis produce 99,000 cells before the size check fails.
     - medium
     - Kept, because synthesis settings alone move the count by half. The planned 33,000 cells are held by the
       project's cell count, with ``OPEN_LABELS`` as the lever.
     - the cell count recorded at each synthesis in runs/
   * - 12
     - The area estimate left out the label table selection and the multipliers. With about 1.3 mm2 of cells
       instead of 1.08 mm2, a core drawn at 1.92 mm would start near 60% utilization.
     - medium
     - Area derived again (core about 2.03 mm, die about 2.74 mm), and the outline is redrawn from the first
       synthesis.
     - the utilization check at the floorplan
   * - 13
     - Row numbers are 16 bits and wrap after 65,536 spectra (0.67 s). An event longer than that, such as a CW
       jammer, gets an aliased start row, and a merge that compares start rows across the wrap keeps the
       younger one.
     - medium
     - A root 65,535 rows old is closed as a record and restarts its statistics in place. A merge keeps the
       start row of greater age, (current row - start row) mod 65,536.
     - ``+test=labeler`` for merges. The wrap itself is run by the labeler alone (``make
       check-labeler-wrap``, in CI), because the top-level bench cannot run 65,536 rows: an event across the
       wrap, merges across it where the older root has the larger start row, and events older than 65,535
       rows, all records checked against the bench's reference.
   * - 14
     - Coefficients are unknown at power-up and zero after BIST. With the ADC running before they are loaded,
       spectra from them count as valid, train the floor and reach the port.
     - high
     - Spectra stay invalid until ``CTRL.coef_loaded`` is set, and setting it starts the datapath restart.
     - ``+test=cases`` and ``+test=idle``: samples flowing before the coefficients are loaded, no frame before
       ``coef_loaded``, first frames checked
   * - 15
     - Turning detection off closes the detector, labeler and event queue gates with roots open and records
       queued. When it is turned on again, new pixels join events that ended long before, and the queued
       records leave late or not at all.
     - medium
     - When detection is turned off, empty rows are fed until every root has closed and the queue has drained
       before the gates close. The first row after detection is turned on treats the previous row as empty.
     - ``+test=cases``: detection off and on under a continuous signal, no joined events and the queued
       records sent
   * - 16
     - When ``rst_n`` is released during an SPI transfer, the SPI target leaves reset with ``spi_cs_n`` low and
       decodes the following data as a command, which can write any register.
     - medium
     - The SPI domain stays in reset until ``clk_core`` has seen the synchronized ``spi_cs_n`` high.
     - ``+test=resets``: chip reset released inside an SPI write, which is ignored, then a command as early
       as the interface allows
   * - 17
     - An ADC reset shorter than 512 slots discards samples without a restart, so the filter and FFT join
       samples from both sides of the gap and the spectra across it count as valid.
     - medium
     - An ADC reset request triggers the datapath restart.
     - ``+test=resets``: an ADC reset in traffic, no valid spectrum across it
   * - 18
     - For I = Q = -32768 the power is 2^31, which wraps to zero in 31 bits, so the strongest possible bin reads
       as no power.
     - low
     - The power is clamped to 2^31 - 1.
     - ``+test=cases``: full-scale input without FFT scaling, bin 0 at I = Q = -32768 gives the highest code
   * - 19
     - While ``adc_clk`` is stopped the capture registers keep the last pair, and the first rising edge after the
       clock resumes writes it into the FIFO. A sample taken before the idle restart then reaches the first
       valid spectrum through the third history tap.
     - medium
     - After 512 consecutive empty FIFO slots the control unit pulses the ADC reset, which clears the capture
       registers at once, and the first two edges after the clock resumes are spent in the synchronizer.
     - ``+test=idle``: a segment ending on a full-scale held pair, a stop past the threshold, and the next
       spectra checked against a model that never saw the pair
   * - 20
     - The spectrum-only budget of 70% of full-load standard-cell power needs detection, labeling and the event
       queue to take at least 30% of it. On the routed chip they take about 4 mW of 53.5 mW. The channelizer,
       the FFT, the power and spectral units and their clock trees, which spectra need, take the rest, so closing
       every gate of the detection path leaves at least 90%.
     - medium
     - None within the plan. Three attempts were measured on routed layouts: the planned gates (93.3%), zero
       inputs for twiddle products whose result is not used (93.2%), and delay lines of FFT stages 4 to 7 that
       clock one word a sample (91.7%, 91.4% with both). The last two lowered full-load power by 5.1 mW and are
       kept. With full load filling the label table, detection and labeling take 4.5 mW of 49 mW, so the limit
       needs the spectrum path below 10.4 mW, where the FFT alone takes 22.6 mW. The limit stays open until the
       requirement or the workloads are reconsidered.
     - the project's power script on every routed layout (``spectrum_only_power`` among the open items); run
       records 06 and 07

Release 1.2
===========

The plan of release 1.2, the metal revision that adds the frame interrupt, was reviewed in the same way against
the requirements, the design of release 1.1 and the sign-off command's rules for frozen designs and ECOs. Cases
21 to 25 were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - The plan put the two new flip-flops on the core reset, while every other bit of ``STATUS`` and
       ``IRQ_MASK`` is on the chip reset. A host that sets ``IRQ_MASK`` to 0x80 and starts a memory BIST loses
       the frame interrupt, while bits 6 to 0 keep their values.
     - high
     - Both flip-flops take the chip reset of the register file, like the other bits of their registers.
     - the bench of the revision: a core reset and a BIST start, each in mid-traffic with bit 7 of both
       registers set, and both bits kept
   * - 22
     - The release run named the configuration of release 1.1, which judges the rebuilt 1.1 layout. Release 1.2
       would be released on a verdict about release 1.1, and the frozen check would never run.
     - high
     - The revision is released by the release run of its own configuration, and the recorded figures are kept
       apart for each configuration.
     - the release run of the revision (run 26, SIGNOFF PASS on ``signoff/som_chip_frame_irq.toml``)
   * - 23
     - The Activ and GatPoly fill, the seal ring and the pad views are drawn after the DEF. A hash of the DEF and
       an XOR against a rebuilt 1.1 GDS therefore both pass when a tool change moves a base-layer shape in both
       rebuilds.
     - medium
     - The full hash of the final DEF of release 1.1 and a digest of each base layer of its filled GDS are kept
       as a generated file with its generator. The rebuilt start is compared with them at the start stage, and
       the 1.2 GDS is compared with the rebuilt start by a base-layer XOR.
     - the start check and the base-layer XOR, each seen to fail once on a moved base-layer shape
   * - 24
     - Listing the rewired spares as exceptions of the frozen check fails every run, because the base-layer
       comparison ignores names and an exception that matches nothing fails. Renaming a spare counts as one
       cell added and one removed, and the check cannot read the routed database of the flow.
     - medium
     - Spares keep their names, and the patch data records what each became. The exceptions hold only what the
       check reports (the new clock sinks), the start is the final DEF of release 1.1, and the targets of the
       revision are no cell added, removed, moved or resized.
     - the frozen check and its figures in the release run of the revision (runs 25 and 26: 0 cells added,
       removed, moved or resized)
   * - 25
     - The incremental route also moves nets that the patch does not touch, the clock trunks among them, and no
       frozen item sees a moved wire. The mask list grows, and the hold slack of +0.083 ns at the fast corner
       may be lost with no base cell allowed to mend it.
     - medium
     - Every net outside the patch keeps its wiring, held as special wiring while the patch nets are routed,
       and the count of rerouted nets is bounded by the nets of the patch.
     - the rerouted nets among the frozen figures, the layer list of the XOR, hold at the fast corner

Revision 2.0 base
=================

The plan of the revision 2.0 base, which folds release 1.2 into the design, lays it out fresh and measures its
power, was reviewed in the same way against the requirements, the files of release 1.2 and the sign-off
command's rules for the lock. Cases 26 to 30 were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - The bench's model follows the rounding of the FFT bit for bit. A multiply by the twiddle (0, -32767) at
       k = 128 done as a swap gives 20,000 where the model gives 19,999, the error reaches a step of the log
       code in a busy-band run, and the bench of revision 2.0, a locked copy of this one, fails. A radix-2^2
       stage order fails in the same way.
     - high
     - Revision 2.0 keeps every output bit-exact with release 1.2. The power baseline marks each candidate
       change as keeping every output or not, and only the first kind is in 2.0.
     - the locked bench on every run of 2.0; the candidate table of the power baseline (run record 12)
   * - 27
     - With the expected ``ID`` in the bench, a 2.0 that keeps 0x534F4D02 in both the RTL and the bench passes
       every run, and a host cannot tell 2.0 silicon from 1.2.
     - high
     - ``ID`` names the mask set, and each revision's value is in the revision table of the specification. The
       bench holds no value: it prints ``FIGURE chip_id N`` and checks that every later read agrees. Goals of
       the sign-off configuration pin ``bench_min_chip_id`` and ``bench_max_chip_id`` to the revision's value,
       a target of the revision and not of the locked limits.
     - the goals on the chip_id figures in every sign-off run (run 28), seen to fail with the ``ID`` of
       release 1.1 (run record 11)
   * - 28
     - Silicon exists only as release 1.2. After the fold the tree's layout is a fresh one whose base layers
       were never made, the patch data of 1.2 has left the tree, no record identifies the 1.2 layout, and the
       tree's spare list shows spares 045 and 046 as free although 1.2 uses them.
     - high
     - The record of the 1.2 layout (full hash of the final DEF, digest of every layer of the filled GDS) is
       kept in the tree. A metal fix of 1.2 is made on a branch from its release commit, starting from the 1.2
       layout checked against that record, and the tree's views say that they are the baseline's, not those
       of silicon.
     - the 1.2 record, checked against the layout of run 25 and seen to fail on a moved Metal3 shape; the
       metal-change procedure of the integration notes
   * - 29
     - A release commit rebuilt with newer synthesis, layout or kit versions gives a different layout. Nothing
       flags it for releases 1.0 and 1.1, and it stops release 1.2 at its start check.
     - medium
     - The README's release table gives the tool, flow and kit versions of each release, and a rebuild is
       judged against the release's record where one exists.
     - the release table of the README; the record check of 1.1 and 1.2
   * - 30
     - Runs outside the sign-off configuration (memory BIST with a stuck cell, the power activity runs, the
       extra bench) would fail on, default or skip an ``ID`` argument, and the lock would freeze whichever
       behaviour was chosen.
     - low
     - No argument. The bench reads and reports ``ID`` and checks that it does not change, the configuration's
       goal judges the value, and the four-state bench follows the same rule.
     - the memory BIST, power activity and four-state runs of the fold (run 28)

Release 2.0
===========

The plan of release 2.0, which lowers full-load standard-cell power while every output pin keeps what release 1.2
carries in each core cycle, was reviewed in the same way against the requirements, the revision 2.0 base (commit
25f46a2, run records 11 and 12) and the sign-off command's rules for the lock, equivalence, power and faults.
Cases 31 to 35 were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 31
     - The port-trace comparison took the base RTL as its reference, which reads ``ID`` 0x534F4D02 where 2.0 reads
       0x534F4D03. Every bench run reads ``ID`` at bring-up, so ``spi_io`` differs in one nibble and the
       comparison fails on every run.
     - medium
     - The reference is the base RTL with its ``ID`` constant set to 0x534F4D03 in the build folder and no other
       line changed. Every pin is compared with no mask.
     - ``make trace-compare``, which passes on the tree and fails with
       ``tests/cases/trace_channelizer_rounding.patch`` (one LSB of rounding) and
       ``tests/cases/trace_out_data_delay.patch`` (one output bit a cycle late)
   * - 32
     - Clocking the coefficient read registers only after a read also gated ``coef_hold``. After a sample read in
       cycle t, ``coef_word`` takes C(k) and ``coef_hold`` the older C(k-1) at t+1, the gate is shut at t+2, and
       the Q products at t+3 take C(k-1), so ``ch_q`` is wrong wherever neighbouring branches differ.
     - high
     - Read-register gating takes only registers loaded straight from a macro's read data. ``coef_hold`` takes
       ``coef_word``, so it keeps its load in every cycle.
     - the busy-band run of the locked bench, and the directed run of the trace comparison (an SPI coefficient
       read in the phase after a sample read), which fails with ``tests/cases/trace_coef_hold_gated.patch``
   * - 33
     - The channelizer's products and pair sums were gated on one slot-aligned enable, while the pair sums load
       one cycle after the products. With the next slot empty the second pair-sum load is lost and ``ch_q``
       equals ``ch_i``, in about 13% of the slots at 50 MS/s. The twiddle stages took the zero in place of the
       held ``product_b`` from the ``identity`` flag, which the next sample reloads one cycle early, so
       back-to-back samples across positions 255 to 256 and 511 to 0 to 1 combine the wrong term.
     - high
     - Each bank has a gate on the cycles of its own pipeline stage (``u_gate_product`` on ``valid1 || valid2``,
       ``u_gate_pair`` on ``valid2 || valid3``). The zero comes from ``product_b_zero``, a one-bit register
       loaded with the products.
     - the directed run of the trace comparison (one sample then an empty slot, back-to-back samples across 255
       to 256 and 511 to 0 to 1), which fails with ``tests/cases/trace_pair_sum_slot_enable.patch`` and
       ``tests/cases/trace_product_b_identity_flag.patch``
   * - 34
     - The planted fault that bypasses the FFT's unit gate leaves 1,940 of 11,704 flip-flops ungated in the base
       (83.4% gated). Once the FFT banks have bank gates, only the registers that the unit gate clocks directly
       lose their gate, the share stays above 92%, the fault is not caught and the sign-off fails.
     - medium
     - The fault bypasses every clock gate of the FFT, the unit gate and the 115 gates below it.
     - the sign-off's fault run on the 2.0 build. On the synthesis of the 2.0 RTL the share falls to 66.03% with
       the fault, against 95.96% with the unit gate alone.
   * - 35
     - The sign-off's power had no window and averaged the whole busy-band run of 82,497 cycles, bring-up
       included, while the project's power script takes the bench's measurement window. A 2.0 at exactly
       40.7 mW in the window gives about 85.7% of the base over the whole run, so the target passes and the goal
       fails.
     - low
     - The sign-off's power window is the bench's measurement window (``window_from_ns`` to ``window_to_ns``),
       and the base's figure comes from a sign-off power run of the base layout with that window, so one bound
       holds.
     - the windowed sign-off power run of the base layout (48.690 mW of standard cells, from 77.887 mW in all
       less 18.595 mW of macros and 10.602 mW of pads), and the goal on ``stdcell_power_mw`` of at most
       41.386 mW in ``signoff/som_chip.toml``

Revision 2.1
============

Revision 2.1 repairs three faults of the release 2.0 RTL, each a case of the interface rules that the earlier
cases had not worked through, one false reason among the sign-off configuration's crossing waivers and one
breach of the kit's layout rules that every layout had carried. Cases 36 to 40 give them with their fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 36
     - With detection off the idle labeler's unit gate is closed, so it misses the bin 0 that starts each row
       and ``receiving`` stays low. When ``CTRL.detect_en`` rises in mid-row, every item of that row is ignored
       up to the next bin 0, and about 52 lit bins of each case in the testbench leave no record. When
       detection is turned off while the labeler is idle, or while the datapath is stopped, the gate is closed
       before the labeler has seen ``detect_en`` fall. ``idle`` is a register, so the gate also closes with the
       work that the last edge left waiting, such as the empty row of a restart made with detection off; the
       next turn-on scans that row first, 512 slots too late for the rows after it.
     - high
     - When the labeler sees ``detect_en`` rise while idle and not receiving, it clears the row half being
       filled and receives the row in progress from that item on. Its gate opens for the edge after every
       change of ``detect_en``, whatever the state of the datapath, and stays open while ``work_waiting`` shows
       work left by the last edge or a detected pixel at the input. The labeler stays stopped in the
       spectrum-only workload.
     - ``+test=repairs`` (detection turned on in mid-row after a restart with detection off, after a turn-off
       while the labeler is idle, after a turn-off while the datapath is stopped, and in the first of five lit
       rows), which fails on release 2.0's RTL; by hand, the turn-off swept across the end of a stream's first
       row (``tests/cases/detect_off_first_row_sweep.patch``)
   * - 37
     - The idle request is decided from ``fifo_empty``, which sees the write pointer two cycles late. A clock
       that resumes within about one slot of the 512th empty slot writes the held pair just before the capture
       reset, and the restarted stream takes it as sample 0, followed by a gap. A release of ``CTRL.adc_reset``
       just before the 512th empty slot does the same with the first pair written after it.
     - medium
     - The idle request holds the capture reset for four more slots and discards every sample popped in them.
     - ``+test=repairs`` (stops and ADC reset requests swept across the 512th empty slot, first valid spectrum
       checked against the allowed sample streams), which fails on release 2.0's RTL, and
       ``make check-idle-sweep`` (the edge that takes sample 0, against the interface's counts)
   * - 38
     - A write of ``CTRL.core_reset`` or a BIST start carried out at a ``clk_core`` edge at which ``clk_half``
       falls clears the output port's boundary registers at that edge, 8.7 ns before the host captures them,
       outside the output budget. A synchronous clear at the next rising edge alone leaves ``out_valid`` high
       in the first cycle of a reset that begins at a rising edge.
     - high
     - A write in a phase-1 cycle that sets the core reset sets it one cycle later, so every core reset starts
       at a rising edge of ``clk_half``.
     - ``+test=repairs`` (core resets and BIST starts written at both phases, outputs watched at every
       ``clk_core`` edge), which fails on release 2.0's RTL, and ``make check-clear-path`` (the clear's path to
       the pads at both corners, with the constraints' multicycle pair)
   * - 39
     - The crossing waiver of the chip reset and ``cs_seen_high`` into the SPI domain said that both are released
       only while ``spi_sclk`` is stopped. The chip reset is released at any time, also during a transfer.
     - low
     - The chip reset has an entry of its own, whose reason is that the SPI reset keeps ``u_held_gate`` closed
       and that ``u_ack_sync`` is released with its input at its reset value. ``cs_seen_high`` keeps its reason.
     - the sign-off's crossing check, with both entries in ``signoff/som_chip.toml``
   * - 40
     - The core ring's two 10 um lines were 2.0 um apart. On the north and south sides they are TopMetal2 and
       run in parallel over 2,060 um, where rule TM2.bR of the SG13G2 Layout Rules (section 5.25) asks 5.0 um
       beside a line wider than 5.0 um over a run of more than 50 um. The kit's KLayout deck, which the sign-off
       runs, reports no marker between two wide lines, so no sign-off run showed it.
     - medium
     - The ring's lines are 5.0 um apart on both layers. The ring takes 30 of the 35 um between the core and the
       pads, and its outer lines keep 5.2 um or more from the pad cells.
     - ``make check-topmetal2`` (the rule on the filled layout, in ``make signoff``), which fails on the layout
       of commit 7ad70df with both sides' markers; ``make check-topmetal2-cases`` (seven drawn cases, in CI)
       and the sign-off fault ``topmetal2_line_beside_ring``
