===========================
som_chip integration notes
===========================

The chip sits between a 12-bit complex ADC and a host. The ADC drives the west pads with its clock, the host
reads spectra and event records from the east pads and controls the chip over quad SPI on the north pads, and a
115 MHz oscillator drives ``clk_core`` at the west end of the south side. Port timing, the SPI protocol and the
register map are given in the Interface document.

Pad ring and bond-out
=====================

The core runs from 1.2 V and the I/O ring from 3.3 V, and timing is closed at the slow corner of both
(1.08 V and 3.0 V at 125 C). The pad ring is 355 um deep on each side, with the pad cells 180 um deep, their bond
pads of 70 um outside them, and the seal ring 70 um beyond. The pads of a side are spread evenly between the
corner cells, each centred in an equal slot, so that an I/O filler separates any two neighbours.

.. include:: pad_map.rst

Six core VDD and VSS pairs feed a core ring on TopMetal1 and TopMetal2, and each side has one I/O supply pair
for its pad drivers. The two pads of a core pair are neighbours, except on the west side, where ``adc_clk``
stands between them. The I/O pair stands on either side of ``adc_clk`` and the core pair on the west side, of
``spi_sclk`` and ``spi_cs_n`` on the north side and of ``out_clk`` on the east side. The south side holds its
core pair and its I/O pair east of ``clk_core``. All supply pads of one kind must be tied together on the board,
because the core ring joins them on the chip and the grid is designed for current from all six pairs.

Board loads
===========

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Load
     - Note
   * - ``out_data``, ``out_valid``, ``out_frame``, ``out_clk``, ``out_irq``
     - 10 pF
     - 16 mA pads
   * - ``spi_io``
     - 8 pF
     - the pad adds 0.27 pF, and its tables stop at 10 pF

The output budgets hold only up to these loads. ``out_clk`` is routed beside ``out_data``, ``out_valid`` and
``out_frame`` with matched lengths, because the host captures them with it and the 8 ns output budget also has
to cover the host setup time and the skew between those traces.

Clocks and their sources
========================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Pad
     - Frequency
     - Source and use
   * - ``clk_core``
     - 115 MHz
     - Board oscillator. It must run whenever the chip is reset or used, including for SPI register accesses,
       because resets are released and SPI words are handled in this domain. The tester drives it at 25 MHz
       in scan.
   * - ``adc_clk``
     - 50 MHz
     - Forwarded by the ADC with its data, asynchronous to ``clk_core``. It may stop at any time, and the chip
       then restarts its datapath after 512 empty slots.
   * - ``spi_sclk``
     - 25 MHz at most
     - From the host, low while ``spi_cs_n`` is high.
   * - ``out_clk``
     - 57.5 MHz
     - Output, ``clk_core`` divided by two, for the host to capture the output port.

Board timing
============

Every budget counts from the edge of the port's clock at its own pad, so the chip's clock trees are paid for
inside it and the board sees the figures below at the pads. The limits are those of the Ports section of the
Interface document, and the margins that they leave inside the chip are derived in the Budgets section of the
specification. Inputs are timed with transitions of 1 ns at the pads, and outputs with the board loads above.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Ports
     - Requirement at the pads
   * - ``adc_data[11:0]``
     - Each word is valid at most 4.5 ns after the edge of ``adc_clk`` that launches it and does not change
       before the following edge, which samples it. The sampling edge is the rising edge for I and the falling
       edge for Q, 10 ns after the launching edge at 50 MHz.
   * - ``spi_io[3:0]``, ``spi_cs_n`` into the chip
     - Valid at most 16 ns after the rising edge of ``spi_sclk`` that launches them, and unchanged until the
       next rising edge, which samples them.
   * - ``spi_io[3:0]`` from the chip
     - Each nibble is valid at the pads 16 ns before the rising edge that samples it and holds until that edge.
       The board delay and the host setup time must fit in those 16 ns.
   * - ``out_data[7:0]``, ``out_valid``, ``out_frame``
     - The chip changes them between 0 and 9.39 ns after the rising edge of ``out_clk`` that launches them.
       The host captures them at the next rising edge, 17.39 ns later, so the trace skew and the host setup
       time must fit in the remaining 8 ns. The chip gives no hold time beyond the launching edge, so the host
       hold time must be covered by the traces.
   * - ``out_irq``
     - A registered level, sampled by the host at will.
   * - ``rst_n``, ``out_hold``
     - Asynchronous. Both pass a synchronizer, and ``rst_n`` is asserted at once.
   * - ``test_mode``
     - Static, low in operation.

Reset and bring-up
==================

The chip reset is asserted asynchronously by ``rst_n`` and released in each domain through two flip-flops.
SRAM contents are not reset and are unknown after power-up, so the datapath produces no valid spectrum until the
coefficients have been loaded. The bring-up sequence is:

#. Apply both supplies with ``rst_n`` low, ``test_mode`` and ``scan_en`` low and ``spi_cs_n`` high, and start
   ``clk_core``.
#. Release ``rst_n`` after at least two ``clk_core`` cycles, and keep ``spi_cs_n`` high for at least six more.
#. Read ``ID`` to check the SPI link and to find the release, as given under Releases.
#. Write ``WELCH``, ``FFT_SCALE``, ``THRESH``, ``FLOOR_STEP`` and ``IRQ_MASK`` as needed.
#. Load the coefficients as 1,024 words from address 0x1000, low word before high word for each branch. One
   write command does it in 8,198 cycles of ``spi_sclk``, 328 us at 25 MHz.
#. Set ``CTRL.coef_loaded``, keeping ``CTRL.detect_en`` as wanted (0x0000000C with detection on).

Setting ``coef_loaded`` restarts the datapath. The first valid spectrum is the transform of samples 1,536 to 2,047
after the restart, and it is row 0 after a chip reset. The first spectrum frame is sent with the last spectrum of
the first Welch period, and the first max-hold frame with the first spectrum of the second period. The ADC may
run during the whole sequence, because no spectrum is valid before ``coef_loaded`` is set.

A write to ``WELCH`` takes effect at the next Welch period. The other settings take effect at once, so
``FFT_SCALE`` is changed with ``coef_loaded`` cleared, and setting it again restarts the datapath on the new
scaling. ``THRESH``, ``FLOOR_STEP`` and ``IRQ_MASK`` may be changed at any time. Detection may be
turned off and on at any time through ``CTRL.detect_en``. Events open when it is turned off are closed and
their records still leave, and events found after it is turned on are not joined to earlier ones.

Coefficient reload
==================

Coefficients are reloaded by clearing ``CTRL.coef_loaded``, writing the new set and setting ``coef_loaded``
again. Spectra are invalid from the clear until the restart that follows the set has filled the filter history.
The core reset must be clear during the writes, because coefficient accesses are refused in a core reset. A
refused access sets ``STATUS.access_refused``, which the host should check after a load.

Memory BIST
===========

The memory BIST tests all twelve macros at speed in 5,125 core cycles (44.6 us). It is started over SPI in
operation and needs neither a tester nor ``test_mode``.

#. Write ``CTRL`` with ``bist_start`` set (0x00000014 keeps detection on). The core reset is asserted at once
   and ``coef_loaded`` is cleared, so a frame or record in progress on the output port is cut short and the
   queued records are lost.
#. Wait for ``STATUS.bist_done``, polled or through ``out_irq`` with bit 3 of ``IRQ_MASK`` set.
#. Read ``STATUS.bist_fail``. Where it is set, read ``BIST_RESULT`` m at 0x0010 + m, which holds the pass flag
   of macro m in bit 31 and its first failing address in bits 8 to 0. The macro index m is given in the memory
   table of the specification.
#. Clear the ``STATUS`` bits by writing 1 to them, clear ``CTRL.core_reset``, reload the coefficients and set
   ``CTRL.coef_loaded``.

While a run is in progress the functional inputs reach neither the macros nor the datapath. The BIST enable of
each macro selects its BIST port, so the functional address, data and strobes are ignored, and the core reset
holds the datapath units, so ADC samples are popped and discarded, ``out_valid`` stays low and coefficient
accesses are refused. ``adc_clk``, ``out_hold`` and SPI register accesses may go on during the run. The results
are held until the next start, and a start during a run begins the run again.

The host should discard a frame shorter than 515 bytes, which only a core reset or a BIST start can leave.

Scan
====

Full scan uses eight chains, balanced to within one flip-flop. Chain n is loaded through ``adc_data[n]`` and
unloaded through ``out_data[n]``, so scan adds no pads, and ``clk_core`` is the scan clock at 25 MHz. The order
below is that of the pad map.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Chain
     - Scan input (west order)
     - Scan output (east order)
   * - 0
     - ``adc_data[0]`` (1)
     - ``out_data[0]`` (5)
   * - 1
     - ``adc_data[1]`` (2)
     - ``out_data[1]`` (6)
   * - 2
     - ``adc_data[2]`` (3)
     - ``out_data[2]`` (7)
   * - 3
     - ``adc_data[3]`` (4)
     - ``out_data[3]`` (8)
   * - 4
     - ``adc_data[4]`` (5)
     - ``out_data[4]`` (12)
   * - 5
     - ``adc_data[5]`` (6)
     - ``out_data[5]`` (13)
   * - 6
     - ``adc_data[6]`` (12)
     - ``out_data[6]`` (14)
   * - 7
     - ``adc_data[7]`` (13)
     - ``out_data[7]`` (15)

Each chain starts with flip-flops that capture on the falling edge of ``adc_clk`` and shift on the falling edge
of ``clk_core`` in test mode. A lock-up latch, open while ``clk_core`` is low, stands wherever a chain passes
from the flip-flops of one functional clock to those of another. The head of each chain takes the first bit at
the falling edge of the cycle in which it is applied, so a chain shifts through in one cycle fewer than it has
flip-flops. No chain inverts.

In the layout of this design, that of revision 2.1, chains 0 to 4 hold 1,469 flip-flops and shift through in
1,468 cycles, and chains 5 to 7 hold 1,468 and shift through in 1,467, 11,749 in all, with 11 lock-up latches
(one in each of chains 0 to 6 and four in chain 7).

The scan chain file handed over with the views gives the length and shift cycles of each chain. The chains of
release 1.2 silicon differ from those of this design and are given under Releases.

#. Set ``test_mode`` high and keep it high for the whole test. All clock roots are then ``clk_core``, and
   ``rst_n`` drives the resets directly, so ``adc_clk`` and ``spi_sclk`` are not needed.
#. Hold ``rst_n`` high, except in patterns that test the reset paths.
#. Shift with ``scan_en`` high for the shift cycles of the chain, and capture with ``scan_en`` low. ``scan_en``
   opens every clock gate while it is high.

In test mode every input other than ``clk_core`` and ``test_mode``, ``scan_en`` included, must settle within
10 ns after the rising edge of ``clk_core`` at its pad and must not change before that edge. Every output
settles within 30 ns after the edge and holds until the next one. Capture runs at the same 25 MHz. The
``spi_io`` pads do not drive in test mode. The SRAMs are not in the chains and are tested by the memory BIST
with ``test_mode`` low.

The chain order is handed over with the layout views as ``som_chip.scan_chains``. It holds one header line for
each chain, with its scan input and output ports and pads, its flip-flops, lock-up latches and shift cycles, and
whether it inverts. One line follows for each element, from the scan input to the scan output.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Content
   * - chain
     - chain number, 0 to 7
   * - position
     - position of a flip-flop, counted from 0 at the scan input, or ``-`` for a lock-up latch
   * - edge
     - ``rise`` or ``fall``, the ``clk_core`` edge on which a flip-flop shifts, or ``low`` or ``high``, the
       ``clk_core`` level at which a lock-up latch is open
   * - instance
     - the instance name in the hand-off netlist
   * - cell
     - the kit cell

Releases
========

The released mask sets are listed in the revision table of the specification. All have the same pads, board
loads, timing and bring-up. A host tells them apart by reading ``ID`` after the chip reset. 0x534F4D01 is
release 1.0 or 1.1, which have the same function, 0x534F4D02 is release 1.2, 0x534F4D03 is release 2.0 and
0x534F4D04 is revision 2.1. Releases 1.2 and 2.0 have the same function and the same cycle at every output pin,
so the value of ``ID`` is the only difference a host can see between them. Revision 2.1 differs from both only
in the three cases that the interface description lists under Earlier releases.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - What the host can rely on
   * - 1.0, 1.1
     - Bit 7 of ``STATUS`` and of ``IRQ_MASK`` reads 0, and writes to it are ignored. The host follows the
       frames on the output port alone.
   * - 1.2
     - ``STATUS.frame_started`` is set for every spectrum and max-hold frame whose type byte is produced, also
       when ``out_hold`` drops the frame, and ``out_irq`` follows it while bit 7 of ``IRQ_MASK`` is set. Both
       bits keep their values through a core reset and a BIST start, so the interrupt set up before a BIST run
       is still in place after it.
   * - 2.1
     - As 1.2. A host that turns detection on, whether it started with detection off or turned it off, also
       while ``adc_clk`` was stopped, gets the detections of the row in which the switch lands and of every row
       after it, and the output port keeps its timing when a core reset or a BIST start is written.

Host software that sets bit 7 of ``IRQ_MASK`` also runs on releases 1.0 and 1.1, where it gets no frame
interrupt, so it reads ``ID`` before it relies on one. The spectrum frame and the max-hold frame of a Welch
period start about one spectrum apart (10.24 us at 50 MS/s). A host that clears ``frame_started`` after each
interrupt must do so within that time to be interrupted for both frames.

Scan chains of release 1.2
--------------------------

Release 1.2 silicon keeps the chains of release 1.1, and its two new flip-flops, both spares, join the two
shortest of them, chains 6 and 7. A tester of release 1.2 silicon uses the table below and the scan chain file
of the release 1.2 views, not those of this design.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Chain
     - Flip-flops
     - Lock-up latches
     - Shift cycles
   * - 0 to 5
     - 1,463 each
     - 1 each
     - 1,462
   * - 6
     - 1,463 (1,462 in release 1.1)
     - 1
     - 1,462
   * - 7
     - 1,463 (1,462 in release 1.1)
     - 4
     - 1,462

``irq_mask_frame`` (``spare_045_flop``) follows ``u_core.u_mbist.fail_addr[106]`` in chain 6, and
``frame_started`` (``spare_046_flop``) follows ``u_core.u_regs.pixel_drops[3]`` in chain 7. Every chain of
release 1.2 therefore has 1,463 flip-flops, 11,704 in all.

Mask list of release 1.2
------------------------

The base layers of release 1.2 are those of release 1.1, and only metal and via masks were made again. The XOR
of its filled GDS with the GDS of release 1.1 gives the mask list below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Layer
     - Drawn shapes changed
     - Fill shapes changed
   * - Via1
     - 134
     - none
   * - Metal2
     - 2,718
     - 642
   * - Via2
     - 1,218
     - none
   * - Metal3
     - 789
     - 445
   * - Via3
     - 26
     - none
   * - Metal4
     - 52
     - 137
   * - Via4
     - 6
     - none
   * - Metal5
     - 13
     - 93

Metal1, the top metals and their vias, and every base layer are unchanged. The new wiring lies on Metal2 and
Metal3 alone. Via3 to Metal5 change only where the old wiring of a patch net is taken out, because every net
whose pins change is routed again as a whole. Ten of them, three of which hand a load over to a spare cell, had
wiring on Metal4 or Metal5 in release 1.1.

Hand-off views
==============

``make views`` writes the hand-off views of the layout in this tree: the filled GDS, the abstract LEF, a
Liberty model of each corner, the routed netlist and DEF with their parasitics, the constraints of the three
modes, the scan chain file and the spare list. They are the views of revision 2.1, a fresh layout on all layers
that has not been made as silicon, so they describe no chip that exists yet. Those of release 2.0 come from
``make views`` at its release commit, 6c785bb. Their
spare list shows all 900 spares unused, ``spare_045_flop`` and ``spare_046_flop`` among them, although release
1.2 silicon uses them.

``som_chip_slow.spef`` holds the maximum resistance and capacitance of the routed layout and
``som_chip_fast.spef`` the minimum, and each corner's Liberty model is written from its own SPEF. Both are
extracted by OpenROAD from the final DEF with the kit's extraction rules for OpenROAD, the same rules that the
flow uses, scaled layer by layer to the minimum and maximum figures of the SG13G2 Process Specification
(Rev. 1.2). The kit's rules are at the process specification's target values. Their Metal2 resistance at the minimum
width of 0.2 um is 0.44 Ohm/um, which is 88 mOhm/sq. ``scripts/corner_rc_rules.py`` writes the scaled rules
and the via resistances of each corner into the build folder when the views are built, and
``scripts/view_parasitics.tcl`` extracts with them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 14 14

   * - Figure of the process specification
     - Layers
     - Min, target, max
     - Slow
     - Fast
   * - snake sheet resistance at minimum width (section 2.13)
     - Metal1
     - 90, 115, 145 mOhm/sq
     - x1.261
     - x0.783
   * -
     - Metal2 to Metal5
     - 70, 88, 110 mOhm/sq
     - x1.250
     - x0.795
   * -
     - TopMetal1
     - 14, 18, 22 mOhm/sq
     - x1.222
     - x0.778
   * -
     - TopMetal2
     - 7.5, 11, 14.5 mOhm/sq
     - x1.318
     - x0.682
   * - area capacitance (section 2.17)
     - Metal1 to Metal5
     - 54, 68, 82 aF/um2
     - x1.206
     - x0.794
   * -
     - TopMetal1, TopMetal2
     - 10, 13, 16 aF/um2
     - x1.231
     - x0.769
   * - via resistance (section 2.14)
     - Via1 to Via4
     - 5, 9, 20 Ohm
     - 20 Ohm
     - 5 Ohm
   * -
     - TopVia1
     - 1, 2.2, 4 Ohm
     - 4 Ohm
     - 1 Ohm
   * -
     - TopVia2
     - 0.5, 1.1, 2.2 Ohm
     - 2.2 Ohm
     - 0.5 Ohm

Section 2.13 is "Resistances, Line Width Deltas, Temperature Coefficients", section 2.14 "Contact & Via
Resistances" and section 2.17 "Parasitic Capacitances". The wire resistance takes the spread of the snake
structures rather than that of the wide sheet-resistance structures, because the rules describe wires of
minimum width and the snake figures include the spread of the line width. The process specification gives area
capacitances only and no spread for the coupling between wires of one layer, so every capacitance of a layer,
to ground and to its neighbours, takes the widest spread of the area capacitances that involve the layer.
Metal1 thus takes the spread of Metal1 to Metal2 and not the narrower ones to the substrate (31, 37, 43
aF/um2) or to active area (49, 59, 69 aF/um2), and TopMetal1 takes that of TopMetal2 and not that of TopMetal1
to Metal5 (36, 42.5, 49 aF/um2). The extractor takes via resistance from the technology LEF and not from its
rules. The LEF holds the process specification's maximum, so the slow corner keeps it and the fast corner sets every
cut layer and fixed via to the minimum.

The flow extracts the routed layout with the kit's rules unscaled and the LEF's via resistance. Both of its
corners are extracted alike and differ by their libraries alone. The hold round on the routed database, the
flow's final timing report and the project's own checks of clock insertion, power and IR drop read that
nominal extraction, so the layout is closed and checked on nominal wiring. The sign-off extracts each corner
itself, the slow corner with maximum and the fast corner with minimum resistance and capacitance, from the
flow's rules at about 11% from nominal and with the LEF's via resistance at every corner. The slack figures of
the sign-off are those that the specification's limits are judged by. The spread of the views is wider, so a
timing model built from them is slower than the sign-off at the slow corner and faster at the fast corner. It
bounds the sign-off's corners and does not reproduce their figures.

Via resistance is most of the resistance of this layout, so the total resistance of a corner follows its via
figures more than its wire factors. The figures of the views of this layout are in run record 11.

The views of release 1.2 are built by ``make views`` in a clean clone of its release commit, 79153c2. That build
rebuilds the layout of release 1.1, checks it against the record of release 1.1, patches it and writes the views
from the patched layout. In its ``som_chip.spares`` every spare that release 1.2 uses is marked with the pins it
rewired and what it became, and the others keep their tie nets.

Metal-only changes
==================

The core holds 100 clusters of spare cells for a functional fix after the base layers are made. Each cluster
has a two-input NAND and NOR, inverters of two strengths, a buffer, a two-input multiplexer, an AND-OR-invert,
an XOR and a scan flip-flop with reset, whose inputs are held low through three tie cells of the cluster and
whose outputs are open. The flip-flop's clock is held low and its reset asserted. The specification's floorplan
section gives the kinds, the count and the spread. ``som_chip.spares``, handed over with the layout views, lists
every spare with its cell, the lower left corner of its place in um, its orientation and the tie nets that
hold its inputs.

Release 1.2 is the only silicon, so a metal fix is made on the layout of release 1.2 and never on the layout of
release 2.0 or of this tree, revision 2.1, neither of which has been made as silicon. The fix is made on a branch
from the release 1.2 commit, 79153c2, as follows:

#. Build the layout of release 1.2 on the branch. ``make eco-gds`` rebuilds the release 1.1 layout, checks it
   against the record of release 1.1, applies the patch of release 1.2 and fills its GDS.
#. Check the final DEF and filled GDS of that build against the record of release 1.2,
   ``eco/release_1_2.digest``, with ``scripts/layer_digest.py --check``. The record holds the full sha256 of
   the final DEF and a digest of every layer of the filled GDS. It is kept in this tree with the record of
   release 1.1, ``eco/release_1_1.digest``, and the branch takes both and the digest script from here. A
   mismatch means that the tools, flow or kit differ from those that built the release, and the fix does not
   go on from that build.
#. Take the spares of the cluster nearest the logic to be changed from the release 1.2 ``som_chip.spares``,
   leaving the 19 that release 1.2 uses. These are
   ``spare_045_flop`` and ``spare_046_flop`` and the 17 gates ``spare_044_aoi21``, ``spare_044_inv``,
   ``spare_044_inv4``, ``spare_044_mux2``, ``spare_045_aoi21``, ``spare_045_inv``, ``spare_045_mux2``,
   ``spare_045_xor2``, ``spare_046_aoi21``, ``spare_046_inv``, ``spare_046_inv4``, ``spare_046_mux2``,
   ``spare_046_nand2``, ``spare_046_nor2``, ``spare_046_xor2``, ``spare_076_inv4`` and ``spare_076_nand2``.
   The patch table of release 1.2 (``eco/frame_irq/patch.tsv`` at the release commit) lists them with their
   pins.
#. Disconnect each spare input that the change uses from its tie net and connect it to the new driver. The
   cell's output goes to the new loads. A spare keeps its name, and the patch table records what it became. A
   spare flip-flop takes the functional reset of its domain on ``RESET_B`` and a leaf net of that domain's
   clock tree on ``CLK``. It shifts in no chain while ``SCE`` stays on its tie net, and it joins a chain when
   ``SCE`` is connected to ``scan_en`` and ``SCD`` to the element before it.
#. Remove the wires of every net whose pins changed and route them again incrementally, with every other net,
   the 49 nets of the release 1.2 patch among them, held as special wiring so that the router leaves it in
   place. Then extract the parasitics.
#. Run the whole sign-off with the revision's own configuration. Its ``[frozen]`` table starts from the final
   DEF of release 1.2 and keeps ``base_layers``, which proves that cells, places and fill are unchanged.
#. Compare the filled GDS with the checked GDS of release 1.2 by an XOR of every layer. No layer below Metal1
   may differ, and the layers that differ are the mask list of the revision.
#. Give the revision a new ``ID``, add its row to the revision table of the specification, and write its own
   record with the digest script.

The metal-change stage of the Makefile (start check, patch routing with every other net held, splice,
base-layer XOR and the report of the patched paths) is kept in this tree for such a revision, and the branch
takes it from here. It takes the revision's patch table and start record as the make variables ``ECO_PATCH``
and ``ECO_START_RECORD``, the layers of the new wiring as ``ECO_ROUTE_LAYERS``, the endpoints of the slack
report as ``ECO_ENDPOINTS``, and the flow folder of the layout it starts from as ``ECO_START_WORK``. For a fix of
release 1.2 that folder is that of the patched layout of step 1, ``build/frame_irq/flow`` on the branch.

A tie cell whose loads are all taken stays in place with an open output, because removing it would change
the base layers. A new register on a clock leaf adds a sink to that branch, so hold and skew must be judged
again at the fast corner.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - Item
     - Measured
     - Limit
     - Note
   * - spectrum-only standard-cell power
     - 92.0% of full load on the tree's layout (run 47), 91.8% on release 2.0 (run 37), 91.0% on release 1.2
       (run 25)
     - 70% of full load
     - design review, case 20
