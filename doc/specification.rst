=================================
Spectral occupancy monitor design
=================================

Design
======

The chip watches the GNSS L1 band for interference. A 12-bit complex ADC delivers 50 MS/s on a double data
rate bus. The samples pass through a 512-channel polyphase channelizer and a pipelined 512-point FFT. The power
of each channel is averaged over a Welch period, held at its maximum and compared with a tracked noise floor.
Detected pixels of the time-frequency plane are grouped into events by a raster connected-component labeler.
Finished spectra and closed events leave on a byte-wide source-synchronous output port. Configuration,
coefficient loading and the memory self-test run over quad SPI.

The chip is built in IHP SG13G2 for a core clock of 115 MHz, with about 33,000 standard cells and twelve
single-port SRAM macros. It is implemented flat as one level, ``som_chip``, which holds the pad ring, the core
logic (module ``som_core``, instance ``u_core``) and the macros in one database. A hardened partition of this
size would add abstract views, boundary antenna work and a second sign-off without shortening any run.

The labeler is sized by the parameter ``OPEN_LABELS`` of ``som_core``. The plan took 128, and values from 64 to
192 are accepted after trial synthesis. The first synthesis at 128 gave 78,019 standard cells against the
planned 33,000, so ``OPEN_LABELS`` is 64, the accepted value nearest that size (63,644 cells).

Ports, the SPI protocol, the register map and the output formats are specified in the Interface document, and
board-level use in the Integration notes. This document describes the design of revision 2.1, whose function and
output timing are those of release 1.2, with the frame interrupt in the register file, except in the three cases
that the Interface document lists under Earlier releases. The Revisions section lists the released mask sets and
how the silicon of each was made.

Pipeline
========

The core processes one sample in each slot of two core cycles while the sample FIFO holds data. At the full
rate a spectrum of 512 samples therefore takes 1,024 core cycles. At 50 MS/s about 87% of the slots carry a
sample, and an empty slot advances nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 22 44 18

   * - Unit
     - Modules (instances)
     - Function
     - Memories
   * - ADC capture
     - ``adc_capture``, ``sample_fifo`` (``u_capture``, ``u_fifo``)
     - I on the rising and Q on the falling edge of ``adc_clk``, 8-entry asynchronous FIFO into ``clk_core``
     - none
   * - Channelizer
     - ``channelizer`` (``u_channelizer``)
     - branch b = n mod 512, four taps, 12 x 16 bit products, rounded to 16-bit I and Q
     - three 512x32 history, one 512x64 coefficients
   * - FFT
     - ``fft512`` (``u_fft``)
     - radix-2 single-path delay feedback in 9 stages, 16-bit I and Q, per-stage scaling from SPI, output in
       bit-reversed order
     - 256x32, 64x64, 64x64 delay lines
   * - Power
     - ``power_calc`` (``u_power``)
     - I*I + Q*Q clamped to 31 bits, and its 8-bit log code
     - none
   * - Spectral update
     - ``spectral_update`` (``u_spectral``)
     - Welch sums, max-hold, percentile floor tracker, detection against the floor plus an offset, frame bytes,
       row counter
     - 512x32 Welch, 512x16 max-hold, 512x32 floor
   * - Labeler
     - ``labeler``, ``label_table`` (``u_labeler``)
     - raster labeling in frequency order one row behind detection, union-find over ``OPEN_LABELS`` entries
     - 512x16 previous-row labels
   * - Event queue
     - ``event_queue`` (``u_events``)
     - 256 closed-event records of 64 bits in a circular buffer
     - 256x64 event records
   * - Output port
     - ``output_port`` (``u_output``)
     - framing, byte FIFO, boundary registers on ``clk_half``, forwarded clock
     - none
   * - Control
     - ``spi_target``, ``control_regs`` (``u_spi``, ``u_regs``)
     - quad SPI target in ``clk_spi``, register file, coefficient access, restart, status and interrupt in
       ``clk_core``
     - none
   * - Memory BIST
     - ``mbist_ctrl`` (``u_mbist``)
     - one March C- controller driving the twelve macros through their BIST ports
     - none

SRAMs sit behind wrapper modules, one for each macro size (``sram_512x32`` and so on). Clock gates are
``clock_gate`` instances on ``sg13g2_slgcp_1``, with the test enable driven by ``scan_en`` or, for the bank gates
of release 2.0, by ``gate_test``. Synchronizers are ``sync_2ff`` instances, and reset releases go through
``reset_sync``. The test clock multiplexers are ``clock_mux`` instances. Kit cells are instantiated only inside
these wrappers, the scan port multiplexers and the pads.

Slot timebase
-------------

``som_core`` holds one register, ``phase``, which toggles in each core cycle and is reset by the chip reset
only. A slot is a cycle with ``phase`` low followed by a cycle with ``phase`` high. The register also drives
``clk_half`` through the test clock multiplexer ``u_half_mux``, so ``clk_half`` rises at the edge that ends a
phase-0 cycle and is high during phase-1 cycles.

Each stream between units is a one-cycle valid pulse with its data. A valid is asserted only in a phase-0
cycle, so a stream carries at most one item in a slot, and the latency of a unit from input valid to output
valid is an even number of cycles. A unit advances only on a valid. The labeler and the output port are the
exceptions, because they run in each slot.

The control unit pops the sample FIFO in each phase-0 cycle in which it is not empty and presents the sample as
``smp_valid``, ``smp_i`` and ``smp_q``. During a core reset it keeps popping and discards what it pops.

Streams
-------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Stream
     - From, to
     - Fields with the valid
   * - ``smp``
     - control, channelizer
     - ``smp_i[11:0]``, ``smp_q[11:0]``, two's complement
   * - ``ch``
     - channelizer, FFT
     - ``ch_i[15:0]``, ``ch_q[15:0]``, ``ch_branch[8:0]``, ``ch_live``
   * - ``bin``
     - FFT, power
     - ``bin_i[15:0]``, ``bin_q[15:0]``, ``bin_index[8:0]`` (bin c), ``bin_live``, ``bin_last``
   * - ``pwr``
     - power, spectral update
     - ``pwr_value[30:0]``, ``pwr_code[7:0]``, ``pwr_index[8:0]``, ``pwr_live``, ``pwr_last``
   * - ``det``
     - spectral update, labeler
     - ``det_bit``, ``det_index[8:0]`` (bin c), ``det_row[15:0]``, ``det_last``
   * - ``fb``
     - spectral update, output port
     - ``fb_data[7:0]``, ``fb_start`` (header byte of a frame)
   * - ``ev``
     - labeler, event queue
     - ``ev_record[63:0]``
   * - ``rec``
     - event queue, output port
     - ``rec_data[63:0]`` valid while ``rec_valid`` is high, consumed by ``rec_pop``

Memories
========

The twelve macros are single-port SRAMs of the kit with a BIST port. Their contents are not reset and are
unknown at power-up. A functional access is requested by holding the enable, write or read strobe, address and
data during one cycle. The macro samples them at the edge that ends that cycle, and its read data arrives late in
the following cycle (up to 6.42 ns after the edge at the slow corner). The read data goes straight into a
register at the end of that following cycle, with no logic in between. Write-through (a write with the read
strobe high) is not used, and the bit mask is tied to all ones.

The memory enable is asserted only together with a read or a write, because an enabled macro draws its access
power. Each wrapper holds an assertion of this rule for the functional port and for the BIST port.

.. list-table::
   :header-rows: 1
   :widths: 5 20 22 12 41

   * - BIST index
     - Instance
     - Kit macro
     - Wrapper
     - Use of the port in each slot
   * - 0, 1, 2
     - ``u_channelizer.u_hist0`` to ``u_hist2``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``sram_512x32``
     - read branch b, then write it back with the taps shifted by one (24 of 32 bits used)
   * - 3
     - ``u_channelizer.u_coef``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``sram_512x64``
     - read branch b (four 16-bit taps) in the phase-0 cycle of a sample slot, SPI accesses in a phase-1 cycle
   * - 4
     - ``u_fft.u_delay1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``sram_256x32``
     - stage 1 delay of 256 samples, one read and one write of a sample
   * - 5
     - ``u_fft.u_delay2``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``sram_64x64``
     - stage 2 delay of 128 samples, two to a word, one read and one write every second slot
   * - 6
     - ``u_fft.u_delay3``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - ``sram_64x64``
     - stage 3 delay of 64 samples, one to a word (the kit has no smaller single-port macro)
   * - 7
     - ``u_spectral.u_welch``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``sram_512x32``
     - read channel k, write channel k one slot later
   * - 8
     - ``u_spectral.u_maxhold``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - ``sram_512x16``
     - as the Welch memory
   * - 9
     - ``u_spectral.u_floor``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``sram_512x32``
     - as the Welch memory
   * - 10
     - ``u_labeler.u_prev_row``
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - ``sram_512x16``
     - read a label ahead of the scan in phase 0, write the label of the scanned pixel in phase 1
   * - 11
     - ``u_events.u_records``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``sram_256x64``
     - one write for each closed event, one read for each record sent

FFT stages 4 to 9 hold their 63 samples in flip-flops. The Welch, max-hold and floor updates are
read-modify-writes locked to the two-cycle slot of a channel. The read of channel k and the write of channel
k-1 alternate, and the same channel returns only 1,024 cycles later, so a read cannot meet a pending write of the
same word. The slot is built from pipeline registers and carries no multicycle exception, because its read,
update and write stages overlap from one channel to the next.

.. include:: spec/channelizer.rst

.. include:: spec/fft.rst

.. include:: spec/power.rst

.. include:: spec/spectral.rst

.. include:: spec/labeler.rst

.. include:: spec/event_queue.rst

.. include:: spec/output_port.rst

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 44 16 14

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - port ``clk_core``
     - 8.695 ns (115 MHz)
     - func, mbist
   * - ``clk_half``
     - divide-by-2 of ``clk_core``, generated at the output of ``u_half_mux`` after the ``phase`` register
     - 17.39 ns
     - func, mbist
   * - ``clk_out``
     - ``clk_half`` forwarded, generated on port ``out_clk``
     - 17.39 ns
     - func, mbist
   * - ``clk_adc``
     - port ``adc_clk``
     - 20 ns
     - func, mbist
   * - ``clk_spi``
     - port ``spi_sclk``
     - 40 ns
     - func, mbist
   * - ``clk_scan``
     - port ``clk_core``
     - 40 ns (25 MHz)
     - shift

``clk_adc`` and ``clk_spi`` are asynchronous to ``clk_core``. Paths between ``clk_core``, ``clk_half`` and
``clk_out`` are synchronous and timed. In shift mode the test clock multiplexers ``u_half_mux``, ``u_adc_mux``
and ``u_spi_mux`` put all registers on ``clk_core``, so the shift constraints hold the one clock ``clk_scan``.
Timing is closed at the slow corner (1.08 V, 125 C) with 5% on-chip variation, with 260 ps of setup and 50 ps of
hold uncertainty, and hold is also closed at the fast corner.

Resets and crossings
====================

Each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Source
     - Effect when asserted alone
   * - chip
     - ``rst_n`` pad, asserted asynchronously, released through ``reset_sync`` in ``clk_core`` and ``clk_adc``
     - All registers are reset, including the register file, the SPI bridge, the BIST controller, the
       ``phase`` divider and both FIFO pointers. SRAM contents are kept but treated as unknown.
   * - core
     - ``CTRL.core_reset``, or a memory BIST start
     - The datapath units in ``clk_core`` are reset. The register file and the SPI bridge keep their state,
       SPI accesses to the coefficients are refused, ``out_valid`` stays low and popped samples are discarded.
       A restart follows the release.
   * - ADC
     - ``CTRL.adc_reset``, or the idle request after 512 consecutive empty FIFO slots, asserted
       asynchronously and released through ``reset_sync`` in ``clk_adc``
     - The capture registers are reset and the FIFO write enable is held low, so samples are discarded.
       The FIFO pointers do not move. A restart follows the end of the request.
   * - SPI
     - the chip reset, ``spi_cs_n`` high, or ``spi_cs_n`` not yet seen high by ``clk_core`` since the chip
       reset
     - The SPI shift register and command state are reset. A word already handed to ``clk_core`` completes.

The FIFO pointers move only with the chip reset, which reaches both sides at once, so a reset of one domain
does not make a pointer jump. The SPI target has no reset synchronizer, because ``spi_sclk`` runs only while
``spi_cs_n`` is low. It leaves reset when ``spi_cs_n`` falls while its clock is stopped. The SPI reset is also
held until ``clk_core`` has seen the synchronized ``spi_cs_n`` high after the chip reset, to avoid decoding the
data of a transfer that was in progress when the chip reset was released. The request toggle in ``clk_spi`` and
its held word are reset by the chip reset only, so a write ended by ``spi_cs_n`` still completes.

The ADC samples cross into ``clk_core`` through the 8-entry FIFO with Gray-coded pointers. SPI words cross
each way with a toggle handshake, and each word is held stable until it is acknowledged. ``rst_n``,
``out_hold``, ``spi_cs_n`` and the ADC reset request pass a synchronizer before any logic reads them. The
synchronizer of each crossing is listed in the control section.

Restart
-------

SRAM contents are not reset, so the datapath restarts without a reset whenever its memories may hold samples
that do not belong to the current stream. The control unit raises the one-cycle pulse ``dp_restart`` in these
cases:

* once after a core reset ends,
* once when ``CTRL.coef_loaded`` changes from 0 to 1,
* once at the end of an ADC reset request,
* once after 512 consecutive empty slots (the ADC clock has stopped), and not again until a sample arrives.

While ``adc_clk`` is stopped, the capture registers still hold the last pair, and the first rising edge after
the clock resumes would write it into the FIFO as the first new sample. The control unit therefore also
requests the ADC reset when the FIFO has been empty for 512 consecutive slots (8.9 us at 115 MHz). The reset is
asserted at once, the capture registers are cleared while the clock is stopped, and the first two rising edges
of ``adc_clk`` after its release are spent in the reset synchronizer. The first pair written after a stop is
therefore taken at the third rising edge. A stop shorter than 512 empty slots causes neither the request nor a
restart, and the pair held across it is written as the next sample.

The FIFO is seen empty through the write pointer's synchronizer, two cycles late, so a clock that resumes
within about one slot of the 512th can write the held pair just before the capture registers are reset. The
idle request therefore holds the reset for four more slots and discards every sample popped meanwhile, so a
restart never takes a pair written before the reset, also when ``CTRL.adc_reset`` is released shortly before
the 512th empty slot.

After a restart the spectra are invalid until the filter history and the FFT delay lines hold only samples taken
after it. The first valid spectrum writes the Welch, max-hold and floor memories instead of updating them, no
max-hold frame is sent before one full period, and the labeler treats the previous row as empty on the next row
that it scans. Events still open are first closed with their true end rows. The restart is held, and the
spectra stay invalid, while ``CTRL.coef_loaded`` is 0 or an ADC reset request is pending. Stale or unknown
memory contents therefore do not reach the port or a control output. The row counter is reset by the core reset
only.

.. include:: spec/control.rst

Test
====

Scan
----

With ``test_mode`` high, the test clock multiplexers put all clock roots on ``clk_core``, each
``reset_sync`` passes ``rst_n`` straight through, and the output pads ``out_data[7:0]`` carry the scan outputs
through the ``test_mux`` instances ``u_scan_mux_0`` to ``u_scan_mux_7``. The pads ``adc_data[7:0]`` are the scan
inputs, so scan adds no pads. Scan is inserted after synthesis by swapping the flip-flops for ``sg13g2_sdfrbp_1``.
Eight chains, balanced to within one flip-flop, are stitched by location after global placement. The flip-flops
that capture Q on the falling ADC edge lead their chains, and no chain ends on the first stage of a
synchronizer. ``scan_en`` is buffered as a tree and timed in shift mode, since capture also runs at 25 MHz.
The macros are not in the chains and are tested by the memory BIST.

Memory BIST
-----------

One controller follows the system-level test controller of C. Stroud, "Manufacturing and System-Level Use"
(lecture notes on built-in self-test, sections on input isolation and the test controller). It isolates the
functional inputs while it runs and holds each result until it is read. Started by ``CTRL.bist_start``, it runs
March C- on all twelve macros at once through their BIST ports at 115 MHz, with the address range cut to the depth
of each macro. Ten operations on each of 512 addresses make a run of about 45 us, and the sequence is given in the
control section. The BIST start asserts the core reset, which stays asserted after the run until the host clears
it, so the datapath restarts on cleared state and no record left from before is sent. The start also clears
``CTRL.coef_loaded``, and the coefficients must be loaded again. The pass flag and the first failing address of
each macro are held until the next start. The mbist constraints are the functional constraints with the BIST
enable held by case analysis, so the BIST paths are timed at speed.

Power and clock gating
======================

Each unit has a coarse clock gate ``u_gate_<unit>`` at its clock root in ``som_core``, and below it each register
bank that does not load in every cycle has a bank gate. The unit gates are enabled while samples arrive or a
restart is pending, and the detector, labeler and event queue gates also need ``CTRL.detect_en`` or a drain in
progress. The exact enables are given in the control section. When detection is turned off, empty rows are fed to
the labeler until all roots have closed and the event queue has drained, and only then do these gates close. The
first row after detection is turned on again treats the previous row as empty.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - standard-cell power, idle (ADC clock stopped)
     - at most 15% of full load
   * - standard-cell power, spectrum only (detection and labeling off)
     - at most 70% of full load
   * - flip-flops behind a clock gate
     - at least 92%
   * - SRAM enabled in a cycle without an access
     - none

Full load is the busy-band workload, with every channel live and pulsed interferers filling the event table.
The event table is the label table, and it is filled when all ``OPEN_LABELS`` entries are in use at the busiest
row while ``PIXEL_DROPS``, ``RECORD_DROPS`` and ``FRAME_DROPS`` stay 0, so that no pixel, record or frame is
lost. A workload that drops pixels is heavier than full load. Standard-cell power is the total power less the
macro and pad power, and the project's power script runs the three workloads.

The spectrum-only limit is not met by this design, because the detector, labeler and event queue take less than
a tenth of full-load power. The design review gives the figures (case 20).

Clock gates
-----------

A bank gate is open in the cycles in which its bank loads in release 1.2, less the loads that would write the
value already held or a value that nothing reads. Two gates, ``u_gate_staged`` and ``u_gate_item``, open on a
wider condition, and their banks keep the load condition of release 1.2. ``product_b`` of the general twiddle
stages is held over identity samples, and ``product_b_zero``, loaded with the products, puts the zero of release
1.2 in its place. The enable of each gate added in release 2.0 is a register output in the channelizer, FFT and
power units and in the banks of the spectral update, and a term of register outputs in the labeler, event queue,
output port and framer. Each of these gates takes ``gate_test`` (``scan_en || enable_mbist``) as its test enable,
so that scan shift clocks every flip-flop and the memory BIST reads and compares as in release 1.2. The unit gates
and the fine gates of release 1.2 take ``scan_en``.

The read data registers of FFT stages 1 to 3 (``delayed_word``), the channelizer taps and ``coef_word`` are
clocked only in the cycle after a read of their macro. They carry the values of release 1.2 only because a macro
holds its output from one read to the next, which the SRAM hold check of the Verification section shows for the
delay line memories with the kit's models. ``coef_hold`` takes ``coef_word`` and not the macro, so it keeps its
load in every cycle. Two changes hold data inputs without a gate. The operand selects of the multipliers are held
registers, as given below, and the write bus of the flip-flop delay lines of FFT stages 4 to 6 reaches only the
group of four words that the pointer is in, through 448 AND gates (14 groups of 32 bits).

The slot phase toggles every cycle, also while the datapath clocks are stopped. The add or subtract of the six
general twiddle stages takes ``arith_phase``, which follows the phase while the datapath clock runs and stays low
otherwise. The operand selects take separate held registers, which change only in the two cycles before the
products load, so the multiplier inputs stand still in slots without a sample and while the clocks are stopped. In
each of the eight twiddle stages ``operand_select`` loads the next phase when ``index_load`` or ``in_valid`` is
high. In the channelizer ``operand_phase`` is ``valid2`` one cycle later, so it is high in the cycle of the Q
products alone, and it also selects ``coef_hold`` for them. Each select is a register, because it starts the
longest paths into the products.

The table lists every clock gate of the design, named below ``u_core``. A pattern stands for repeated gates, and
the last column gives their number.

.. list-table::
   :header-rows: 1
   :widths: 34 24 26 9 7

   * - Instance
     - Bank
     - Enable
     - Test enable
     - Gates
   * - ``u_gate_<unit>`` for the channelizer, FFT, power, spectral update, labeler, event queue, output port
       and BIST controller
     - the unit's registers and bank gates
     - ``enable_<unit>`` of the control section (``enable_datapath`` for the FFT, power and spectral units)
     - ``scan_en``
     - 8
   * - ``u_fifo.g_entry[0..7].u_gate``
     - FIFO entry k, on ``adc_clk``
     - ``push && wr_bin[2:0] == k``
     - ``scan_en``
     - 8
   * - ``u_channelizer.u_gate_stage1``
     - ``branch1``, ``sample1``
     - ``smp_valid``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_stage2``
     - ``branch2``, ``sample2``, ``tap1`` to ``tap3``
     - ``valid1``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_stage4``
     - ``branch4``
     - ``valid3``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_product``
     - ``product[0..3]``
     - ``product_load``, a register of ``valid1 || valid2``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_pair``
     - ``pair_low``, ``pair_high``
     - ``pair_load``, a register of ``valid2 || valid3``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_out_i``
     - ``ch_i``
     - ``valid4``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_out_q``
     - ``ch_q``, ``ch_branch``
     - ``valid5``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_coef``
     - ``coef_word``
     - ``coef_read_done``, a register of ``coef_ren``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_request``
     - ``request_write``, ``request_addr``, ``request_data``
     - ``coef_req``
     - ``gate_test``
     - 1
   * - ``u_channelizer.u_gate_staged``
     - ``staged_low``
     - ``request_pending``, and the bank keeps its load condition
     - ``gate_test``
     - 1
   * - ``u_fft.u_input_gate``
     - ``link_re[1]``, ``link_im[1]``
     - ``ch_valid``
     - ``gate_test``
     - 1
   * - ``u_fft.u_stage1.u_advance_gate``, ``u_fft.u_stage3.u_advance_gate``
     - ``out_re``, ``out_im``, ``write_data``
     - ``advance``
     - ``gate_test``
     - 2
   * - ``u_fft.u_stage2.u_advance_gate``
     - ``out_re``, ``out_im``
     - ``advance``
     - ``gate_test``
     - 1
   * - ``u_fft.u_stage2.g_packed.u_high_gate``, ``u_low_gate``
     - ``write_high``, ``write_low``
     - ``high_load``, ``low_load``, registers of ``in_valid`` with ``arriving[0]`` high or low
     - ``gate_test``
     - 2
   * - ``u_fft.u_stage1.u_read_gate`` to ``u_stage3.u_read_gate``
     - ``delayed_word``
     - ``read_done``, a register of ``read`` without reset
     - ``gate_test``
     - 3
   * - ``u_fft.g_flops[4..9].u_stage.u_advance_gate``
     - ``out_re``, ``out_im``
     - ``advance``
     - ``gate_test``
     - 6
   * - ``u_fft.g_flops[4..7].u_stage.g_addressed.g_word[w].u_word_gate``
     - delay line word w
     - ``advance && pointer == w``
     - ``scan_en``
     - 60
   * - ``u_fft.g_flops[8..9].u_stage.g_shifted.u_line_gate``
     - the shifted delay line
     - ``advance``
     - ``scan_en``
     - 2
   * - ``u_fft.g_twiddle[1..6].g_general.u_twiddle.u_factor_gate``
     - ``factor_re``, ``factor_im``, ``identity``
     - ``index_load``, the stage's ``advance``
     - ``gate_test``
     - 6
   * - ``u_fft.g_twiddle[1..6].g_general.u_twiddle.u_product_gate``
     - ``product_a``, ``product_b_zero``
     - ``product_load``, a register of ``index_load || in_valid``
     - ``gate_test``
     - 6
   * - ``u_fft.g_twiddle[1..6].g_general.u_twiddle.u_product_b_gate``
     - ``product_b``
     - ``product_b_load``, a register of ``index_load`` with ``twiddle_index`` not 0, or ``in_valid`` without
       ``identity``
     - ``gate_test``
     - 6
   * - ``u_fft.g_twiddle[1..6].g_general.u_twiddle.u_real_gate``
     - ``out_re``
     - ``second``
     - ``gate_test``
     - 6
   * - ``u_fft.g_twiddle[1..6].g_general.u_twiddle.u_imaginary_gate``
     - ``out_im``
     - ``out_valid``
     - ``gate_test``
     - 6
   * - ``u_fft.g_twiddle[7..8].g_fixed.u_twiddle.u_factor_gate``
     - ``quadrant``
     - ``index_load``, the stage's ``advance``
     - ``gate_test``
     - 2
   * - ``u_fft.g_twiddle[7..8].g_fixed.u_twiddle.u_product_gate``
     - ``product``
     - ``product_load``, a register of ``index_load || in_valid``
     - ``gate_test``
     - 2
   * - ``u_fft.g_twiddle[7..8].g_fixed.u_twiddle.u_real_gate``
     - ``out_re``
     - ``second``
     - ``gate_test``
     - 2
   * - ``u_fft.g_twiddle[7..8].g_fixed.u_twiddle.u_imaginary_gate``
     - ``out_im``
     - ``out_valid``
     - ``gate_test``
     - 2
   * - ``u_power.u_gate_input``
     - ``index1``, ``live1``, ``last1``, ``q_hold``
     - ``bin_valid``
     - ``gate_test``
     - 1
   * - ``u_power.u_gate_first``
     - ``first_square``
     - ``valid1``
     - ``gate_test``
     - 1
   * - ``u_power.u_gate_sum``
     - ``pwr_index``, ``pwr_live``, ``pwr_last``, ``pwr_value``
     - ``valid2``
     - ``gate_test``
     - 1
   * - ``u_power.u_gate_code``
     - ``pwr_code``
     - ``valid3``
     - ``gate_test``
     - 1
   * - ``u_spectral.u_state_gate``
     - period state and row counter
     - ``state_load``
     - ``scan_en``
     - 1
   * - ``u_spectral.u_gate_item``
     - ``item_count`` and the ``s1_`` fields except ``s1_valid``
     - ``item_due``, a register of ``pwr_next || padding_next``, and the banks keep their load condition
       ``take``
     - ``gate_test``
     - 1
   * - ``u_spectral.u_gate_welch_read``
     - ``read_welch_data``
     - ``read_welch_pending``
     - ``gate_test``
     - 1
   * - ``u_spectral.u_gate_maxhold_read``
     - ``read_maxhold_data``
     - ``read_maxhold_pending``
     - ``gate_test``
     - 1
   * - ``u_spectral.u_gate_floor_read``
     - ``read_floor_data``
     - ``read_floor_pending``
     - ``gate_test``
     - 1
   * - ``u_spectral.u_gate_stage2``
     - the ``s2_`` fields except ``s2_valid``
     - ``s2_load``, a register of ``phase && s1_valid``
     - ``gate_test``
     - 1
   * - ``u_spectral.u_gate_detect``
     - ``det_bit``, ``det_last``, ``det_index``
     - ``det_load``, ``s2_load`` one cycle later
     - ``gate_test``
     - 1
   * - ``u_spectral.u_framer.u_value_gate``
     - ``lane_value``
     - ``load``, an item of a Welch or max-hold frame in phase 1
     - ``gate_test``
     - 1
   * - ``u_spectral.u_framer.u_lane_gate``
     - ``lane_byte[1..2]``, ``delay_byte[0..2]``
     - ``phase && (lane_valid != 0 || delay_valid[1:0] != 0)``
     - ``gate_test``
     - 1
   * - ``u_labeler.g_half[0..1].g_group[0..15].u_gate``
     - 32 bits of a row register
     - ``clear || set``
     - ``scan_en``
     - 32
   * - ``u_labeler.u_prev_gate``
     - ``prev_q``
     - ``read_issued``
     - ``scan_en``
     - 1
   * - ``u_labeler.u_record_gate``
     - ``ev_record``
     - ``record_load``
     - ``scan_en``
     - 1
   * - ``u_labeler.u_table.g_entry[0..63].u_entry.u_control_gate``
     - ``valid``, ``parent``, ``seen``
     - ``control_enable``
     - ``scan_en``
     - 64
   * - ``u_labeler.u_table.g_entry[0..63].u_entry.u_stats_gate``
     - ``stats``
     - ``stats_write``
     - ``scan_en``
     - 64
   * - ``u_labeler.u_number_gate``
     - ``row_number[0..1]``
     - ``row_end``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_reader_gate``
     - ``scan_next``, ``last_marked``, ``last_row``, ``reader_half``, ``reader_row``, ``reader_parity``,
       ``reader_marked``, ``reader_live``
     - ``reader_take``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_fetch_gate``
     - the ``s1_``, ``s2_`` and ``dec_`` fields
     - ``phase``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_window_gate``
     - ``window_up``, ``window_left``
     - ``phase && s1_valid``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_find_gate``
     - the ``f_`` fields
     - ``!phase``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_result_gate``
     - ``r_root``, ``r_position``, ``r_row``, ``r_merge``, ``r_new``, ``r_root_stats``, ``r_victim_stats``
     - ``phase && result_due``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_sweep_gate``
     - ``sweep_active``, ``sweep_index``, ``sweep_row``, ``sweep_parity``
     - ``sweep_begin || sweep_go``
     - ``gate_test``
     - 1
   * - ``u_labeler.u_table.u_used_gate``
     - ``labels_used``
     - ``find_allocated != sweep_frees``
     - ``gate_test``
     - 1
   * - ``u_events.u_write_gate``
     - ``write_data``
     - ``accept``
     - ``scan_en``
     - 1
   * - ``u_events.u_head_gate``
     - ``rec_data``
     - ``read_pending``
     - ``scan_en``
     - 1
   * - ``u_events.u_count_gate``
     - ``level``, ``write_pointer``, ``read_pointer``, ``stored``
     - ``accept || popped || write_pending || read_now``
     - ``gate_test``
     - 1
   * - ``u_output.entry[0..15].u_gate``
     - FIFO entry i
     - ``fifo_write && write_pointer == i``
     - ``scan_en``
     - 16
   * - ``u_output.u_record_gate``
     - ``record_bytes``, ``record_left``
     - ``phase && (start_record || send_record)``
     - ``scan_en``
     - 1
   * - ``u_output.u_fifo_gate``
     - ``write_pointer``, ``fill``
     - ``fifo_write || fifo_read``
     - ``gate_test``
     - 1
   * - ``u_output.u_frame_gate``
     - ``frame_left``, ``read_pointer``
     - ``fifo_read``, which is ``phase && send_frame``
     - ``gate_test``
     - 1
   * - ``u_output.u_port_gate``
     - ``port_data``
     - ``phase && send``
     - ``gate_test``
     - 1
   * - ``u_regs.u_ctrl_gate``, ``u_welch_gate``, ``u_fft_scale_gate``, ``u_thresh_gate``,
       ``u_floor_step_gate``, ``u_irq_mask_gate``
     - the register of the name
     - a write of that register
     - ``scan_en``
     - 6
   * - ``u_regs.u_status_gate``
     - ``STATUS``
     - a set, a write or the header term
     - ``scan_en``
     - 1
   * - ``u_regs.u_frame_drops_gate``, ``u_record_drops_gate``, ``u_pixel_drops_gate``
     - the drop counter of the name
     - its drop pulse while the counter is below 0xFFFF
     - ``scan_en``
     - 3
   * - ``u_regs.u_access_gate``
     - ``access_write``, ``access_addr``, ``access_wdata``
     - ``take``
     - ``scan_en``
     - 1
   * - ``u_regs.u_ack_gate``
     - ``spi_ack_toggle``, ``spi_ack_rdata``
     - ``respond``
     - ``scan_en``
     - 1
   * - ``u_spi.u_held_gate``
     - ``req_toggle``, ``req_write``, ``req_addr``, ``req_wdata``, on ``spi_sclk``
     - ``issue && ready``
     - ``scan_en``
     - 1

``make check-gating`` runs the project's gating script on the synthesized netlist. It counts the gates of each
module as below and, on the synthesis of this RTL, finds 11,523 of the 11,749 flip-flops behind a gate (98.08%).
The unit gates stand in ``som_core`` and are counted one to a line. The flip-flops of the modules without a gate
(the BIST controller, the ADC capture, the synchronizers and those of ``som_core``) count in the total alone.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Module
     - Clock gates
     - Flip-flops
   * - ``u_core.u_gate_<unit>``
     - 8
     - 0
   * - ``u_core.u_fifo``
     - 8
     - 220
   * - ``u_core.u_channelizer``
     - 10
     - 590
   * - ``u_core.u_fft``
     - 115
     - 3,767
   * - ``u_core.u_power``
     - 4
     - 145
   * - ``u_core.u_spectral``
     - 9
     - 345
   * - ``u_core.u_labeler``
     - 170
     - 5,168
   * - ``u_core.u_events``
     - 3
     - 166
   * - ``u_core.u_output``
     - 20
     - 242
   * - ``u_core.u_regs``
     - 12
     - 264
   * - ``u_core.u_spi``
     - 1
     - 137
   * - ``u_core``, all modules
     - 360
     - 11,749

Floorplan
=========

The die is core-limited. The outline below is derived from the plan's estimate of the standard-cell area and
is redrawn from the first synthesis at the same starting utilization. Starting utilization is the standard-cell
and macro area over the core area.

Macro area
----------

.. list-table::
   :header-rows: 1
   :widths: 36 22 10 16 16

   * - Kit macro
     - Size (um)
     - Count
     - Area (um2)
     - Total (um2)
   * - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 5
     - 79,720
     - 398,599
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 1
     - 150,102
     - 150,102
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 1
     - 93,181
     - 93,181
   * - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - 2
     - 50,489
     - 100,978
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 1
     - 49,488
     - 49,488
   * - RM_IHPSG13_1P_512x16_c2_bm_bist
     - 236.80 x 191.34
     - 2
     - 45,309
     - 90,619
   * - total
     -
     - 12
     -
     - 882,968

Core and die
------------

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Quantity
     - Value
     - Derivation
   * - scan flip-flops
     - 0.86 mm2
     - about 12,500 at 68.9 um2 (``sg13g2_sdfrbp_1``)
   * - label table selection
     - 0.24 mm2
     - about 150 bits a cycle through 127 two-input selections each, at 12.7 um2 a selection
       (``sg13g2_mux4_1``, 38.1 um2, makes three)
   * - multipliers
     - 0.17 mm2
     - twelve 16 x 16 twiddle and four 12 x 16 filter products, 3,840 partial-product bits at about 44 um2,
       since the library has no full-adder cell
   * - remaining logic
     - 0.03 mm2
     - the rest of the plan's estimate
   * - standard cells
     - 1.30 mm2
     - the plan's estimate
   * - macros
     - 0.883 mm2
     - table above
   * - core
     - 4.12 mm2
     - (1.30 + 0.883) / 0.53, a square of 2.03 mm
   * - pad ring depth
     - 355 um a side
     - 70 um seal ring offset, 70 um bond pad, 180 um pad cell, 35 um to the core
   * - die
     - 2.74 mm square
     - 2.03 mm + 2 x 0.355 mm
   * - pad slots per side
     - 26
     - (2,740 - 2 x 140 - 2 x 180) um over the 80 um pad width, between the 180 um corner cells

The remaining logic is the least certain term. The butterfly adders, the spectral accumulators and compares,
the per-entry compare and select of the label table, the squarer of the power unit, the BIST comparators,
the clock gates and one hold buffer at each of the about 1,250 macro input pins take about 0.15 mm2 on their
own, so the estimate is low. Each further 0.1 mm2 of cells widens the core by about 46 um at 53%. The macro
columns and the pad sides below fit any outline from 2.03 mm upwards, so only the outline follows the
synthesized area.

The floorplan sizes the core from the cells and macros of the synthesized netlist at ``OPEN_LABELS`` 64, after
the scan flip-flop swap, the shared tie cells and the spare cells, at the 53% starting utilization, and places
it 355 um inside the die edge. In release 1.1 the standard cells took 1.32 mm2 and, with the macros, filled a
core of 2,038 by 2,037 um to 53.0%, in a die 2.749 mm square.

Pads
----

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 18 30

   * - Side
     - Signal pads
     - Supply pads
     - Slots
     - Spare slots
   * - west
     - 13
     - 4
     - 26
     - 9
   * - east
     - 13
     - 6
     - 26
     - 7
   * - north
     - 9
     - 6
     - 26
     - 11
   * - south
     - 1
     - 4
     - 26
     - 21

The east side, the fullest, needs 19 slots. Its 19 pads alone would allow a die of 2.16 mm, so the pads do not
set the die size. Spare slots take I/O fillers, and a supply pad next to another pad is separated from it by a
filler. The clock pad ``clk_core`` sits at the west end of the south side.

Macro placement
---------------

Macros are placed in R0 or MX only, so that their Metal2 pins on the bottom edge face the logic that they serve,
across channels of at least 50 um. The data flow runs from the west pads round the south to the east pads.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Macros
     - Place
   * - coefficients
     - north edge, west end, pins down
   * - filter history 0 to 2, FFT stage 1
     - column on the west edge below the coefficients, each over its own channel
   * - FFT stages 2 and 3
     - south edge west of the centre, facing each other across a 100 um channel (MX below, R0 above)
   * - event records
     - north edge, east end, pins down
   * - Welch, floor, max-hold, previous-row labels
     - column on the east edge below the event records

Each column, with a 50 um channel under each macro, is 1.13 mm tall, and the two north macros with their
columns take 1.57 mm of the north edge, which leaves 0.46 mm between them. The ADC capture and FIFO sit at the
west pads, the output port at the east pads, and the label table in the east half of the centre.

Spare cells
-----------

Spare cells let a functional fix after tape-out be made in the metal layers alone. The core holds 100 clusters,
each of the nine cells below in one row, 45.6 um wide. Three tie cells of the cluster hold every input low, so
the flip-flop's clock stays low and its reset asserted and it draws no clock power. The outputs are left open.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 36

   * - Kind
     - Kit cell
     - Area (um2)
     - Serves
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 7.3 each
     - gating and decoding terms
   * - ``inv``, ``inv4``
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 5.4, 10.9
     - inversion, and a stronger driver for a longer new wire
   * - ``buf``
     - ``sg13g2_buf_2``
     - 9.1
     - a delay or a repeater on a new wire
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 18.1
     - a selection or a hold of a register
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 9.1
     - an AND-OR term
   * - ``xor2``
     - ``sg13g2_xor2_1``
     - 14.5
     - a compare or a parity bit
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 68.9
     - one register bit with reset, the design's own flip-flop
   * - ``tie0`` to ``tie2``
     - ``sg13g2_tielo``
     - 7.3 each
     - the held inputs, up to eight on each

A cluster takes 172 um2 with its tie cells, and the hundred take 17,237 um2, 1.3% of the 1.32 mm2 of standard
cells at the floorplan and 1.2% of those of the routed layout of release 1.1, within the usual 1 to 2%. The
count follows the reach that a change needs. A cluster of nine cells makes a typical fix of a gate or two and a
register bit, and a hundred of them put one near every part of the logic.

The clusters are spread over an 8 by 8 grid of the core, bins of about 255 um. Every bin whose logic covers at
least 0.5% of it gets one, and the rest follow the logic area, so that the dense logic of the FFT stages, the
channelizer and the label table gets two or three a bin. Within a bin the clusters take the centres of its
logic, and where logic lies more than 250 um from every cluster, such as in the channels between the macro
columns, the cluster that stands closest to another one moves there. The places are taken from the first
global placement. The spares are then fixed, so that the main placement, the clock tree and the repair steps
place around them, and they are marked do-not-touch, so that buffer removal and repair leave them alone. No
scan chain takes an unused spare flip-flop, and the clock gating figure is taken on the synthesized netlist,
which has no spares. The core is sized with them at the same 53% starting utilization.

In the layout of this design all 100 clusters are unused, because the frame interrupt is built from ordinary
cells of the register file. The silicon of release 1.2 uses 19 spares of the clusters ``spare_044``,
``spare_045``, ``spare_046`` and ``spare_076``. They are two flip-flops, ``spare_045_flop`` for bit 7 of
``IRQ_MASK`` and ``spare_046_flop`` for ``STATUS.frame_started``, and 17 gates (3 AOI21, 3 inverters, 3 strong
inverters, 3 multiplexers, 2 NAND2, 2 XOR2 and 1 NOR2). The header strobe is made in ``spare_076``, 44 um from
the framer, and the rest in the three clusters around the register file. Every spare kept its name, and the
patch table at the release commit records what each one became. A metal fix of release 1.2 silicon leaves
these 19 alone and takes its spares from the other cells, as the Integration notes describe.

Clock distribution
------------------

The clock enters at the south-west corner, far from the macro columns. A trunk of sized buffers on Metal4 and
Metal5 with a double-width rule carries it to the core centre, where the unit clock gates stand together, and
the tree of each unit is built below its gate.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Stage
     - Budget
     - Basis
   * - ``clk_core`` pad
     - 0.40 ns
     - ``sg13g2_IOPadIn`` driving the trunk
   * - trunk
     - 0.90 ns
     - 2.06 mm of Manhattan wire from the pad at (0.36, 0.32) mm to the centre at (1.37, 1.37) mm, six buffered
       segments of about 0.15 ns
   * - root clock gate
     - 0.35 ns
     - ``sg13g2_slgcp_1`` and its output buffer
   * - unit tree
     - 1.50 ns
     - up to 2 mm of wire to the far macro corners, and five levels at a fan-out of eight below the gate
   * - total
     - 3.15 ns
     - 0.35 ns below the 3.5 ns limit

Skew is held within 0.6 ns across all sinks, the SRAM clock pins included. The sign-off command reports latency
and skew over the registers only, so the project's clock script measures insertion delay from the ``clk_core``
pad and skew over all sinks.

Power grid
----------

Signals route on Metal1 to Metal5. The grid has a core ring on TopMetal1 and TopMetal2 fed by the six core pad
pairs, TopMetal1 and TopMetal2 straps across the core, Metal5 straps that also cross the Metal4 supply pins of
each SRAM, and Metal1 rails. The ring's VDD and VSS lines are 10 um wide, 5 um from the core and 5 um apart, the
space that rule TM2.bR of the SG13G2 Layout Rules asks beside TopMetal2 lines wider than 5 um over runs of more
than 50 um, so the ring takes 30 of the 35 um between the core and the pads. The static drop limit is 2% per rail at 1.25 times full-load power. The level is
flat, so it takes the whole limit, which is stated as 1.6% at the full-load workload.

Budgets
=======

The port budgets of the Interface document leave the chip the margins below. Figures come from the kit's
Liberty at the slow corner with a 5% derate and 260 ps of setup uncertainty. Every budget counts from the clock's
edge at its own pad, as the board sees it, so the clock tree's latency is spent inside the chip.

The registers that take Q on the falling edge of ``adc_clk`` are clocked about 1.2 ns later than those that take
I on the rising edge at the slow corner, because the input pad passes a falling edge that much more slowly.
Both halves of the bus are timed from the pin, so the offset costs only margin, and the sign-off configuration
lists these registers as clocked apart.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - SRAM read, 512 words
     - 8.695 ns less 0.26 ns of uncertainty leaves 8.435 ns. The clock-to-data time of 6.42 ns with the derate
       takes 6.74 ns, which leaves about 1.7 ns for register setup (about 0.3 ns), skew and wire. No logic sits
       between ``A_DOUT`` and its register.
   * - SRAM inputs
     - 0.74 to 1.05 ns of hold at the slow corner, against 0.3 to 0.47 ns of register clock-to-output, met by one
       delay cell (about 0.65 ns) at each macro input pin.
   * - label find hop
     - A parent read over 128 entries, a broadcast compare at every entry and a next-pointer select fit one
       cycle in about 5 ns. That is 0.45 ns of register output, 0.6 ns of select fan-out, 1.6 to 2.1 ns for
       seven levels of 2:1 selection, 0.6 ns of broadcast to 128 entries, 0.65 ns for the 7-bit compare and
       0.6 ns for the select and setup. With the derate about 8 ns are available, and the statistics merge
       takes the next cycle.
   * - ADC input
     - Of each 10 ns half-cycle, 5.5 ns remain for the input pad (0.13 to 0.37 ns), the wire to the capture
       flip-flops at the west pads and their setup. With a minimum input delay of 0, the falling-edge
       registers need about 1.4 ns of hold delay at the fast corner, because the falling edge of ``adc_clk``
       takes 0.98 ns through its pad against 0.08 ns for a rising data edge, and the clock multiplexer and tree
       add 0.65 ns. In scan shift the rising-edge registers need about 1 ns, because ``clk_core`` reaches them
       1.1 ns after its pad. Each pad net therefore feeds one branch buffer for each clock edge, and the hold
       cells of one edge stand on its own branch, so that they never delay the other edge's setup.
   * - SPI output
     - The target launches on the rising edge, so 24 ns of the 40 ns cycle remain for the ``spi_sclk`` pad and
       tree, the register and the two-way pad, which takes about 4.3 ns with its load. Launching on the falling
       edge would leave 4 ns, less than the pad alone.
   * - SPI input
     - 24 ns of the 40 ns cycle remain after the 16 ns outside the chip. The minimum delay of 0 against the
       ``spi_sclk`` pad and tree needs delay cells at the inputs for hold.
   * - output port
     - Data and ``out_clk`` leave through identical pads from the same ``clk_half``, so against the 9.39 ns
       left by the 8 ns output delay the data path is longer than the clock path only by the register
       clock-to-output and the wire between the three boundary registers and the ``out_clk`` pad. The
       minimum output delay of 0 is met by that same difference at the fast corner, so the boundary registers
       are placed next to the ``out_clk`` pad.
   * - scan shift
     - 30 ns of the 40 ns scan clock remain at each port after the 10 ns tester budget.

Verification
============

The self-checking testbench has at most twelve runs, 40 s of simulation in all. Four runs have fixed names.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - Workload
   * - ``+test=busy_band``
     - full load and the power workload: noise in every channel, two steady tones, and two groups of 62 pulsed
       interferers, two channels wide, that fill the label table in turn. The run fails unless ``LABELS_USED``
       reaches ``OPEN_LABELS`` with all drop counters at 0, and it prints ``FIGURE labels_peak N``.
   * - ``+test=idle``
     - ADC clock stopped
   * - ``+test=spectrum_only``
     - detection and labeling off
   * - ``+test=throughput``
     - ADC clock faster than the core can take, so the FIFO never empties

The throughput run prints ``FIGURE spectrum_cycles N``, the core cycles from one spectrum start to the next,
which must be at most 1,024.

The run ``+test=repairs`` drives the three cases of the interface description's Earlier releases, the first in
four forms, each from a chip reset of its own.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - The run fails unless
   * - detection turned on in mid-row
     - with detection off since the restart, 60 lit FFT items in the seventh row and ``CTRL.detect_en`` set
       while the first of them is compared, 44 to 60 one-pixel records of that row leave, they are the tail of
       the lit items, and ``PIXEL_DROPS`` stays 0; the same with detection on at the restart, turned off at
       pair 1,100 while the labeler is idle, and 60 lit items in the sixth row; the same with detection on at
       the restart, a stop of 2,000 slots after about five spectra in which detection is turned off once the
       active window has ended, and 60 lit items in the fifth spectrum after the stop; and, with detection off
       since the restart, the same 60 items lit in five rows and ``CTRL.detect_en`` set while those of the first
       are compared, each lit item is one event of its bin down to the fifth row with a pixel in every row from
       the first (if compared after the switch) or the second, 44 to 60 of them from the first, and the records
       of other bins in those rows equal the model's
   * - ADC clock stops and ADC reset requests at the threshold
     - for nine stops whose first resumed write is swept across the 512th empty slot in half-cycle steps,
       and for six ADC reset requests released in the same band, the first valid spectrum after each equals
       the model's spectrum of either the stream continued without a restart or a restart from a pair taken
       after the gap with no pair missing
   * - core reset and BIST start at both phases of ``out_clk``
     - for ``CTRL`` writes of 0x0000000D and BIST starts carried out at ``clk_core`` edges at which ``out_clk``
       rises and at which it falls, ``out_data``, ``out_valid`` and ``out_frame`` change only at rising edges
       of ``out_clk``, and ``out_valid`` is low from the first rising edge of each reset

The testbench does not hold the value of ``ID``. Every run reads it at bring-up, prints it in decimal as
``FIGURE chip_id N`` and fails if a later read returns another value, and the four-state bench does the same.
Goals of the sign-off configuration on ``bench_min_chip_id`` and ``bench_max_chip_id`` hold the figure to the
value of the revision table (1,397,705,988 for 0x534F4D04), so the expected value belongs to the revision and
not to the testbench.

Port-trace comparison
---------------------

Revision 2.1 must drive every output pin, in every core cycle, as release 1.2 does for the same inputs, except
in the three cases that the interface description lists under Earlier releases. ``make trace-compare`` simulates
a reference chip beside the tree on the same stimulus. The reference is the RTL of commit 25f46a2, which has the
function of release 1.2, with its ``ID`` constant set to 0x534F4D04 and no other line changed, because an ``ID``
read would differ on ``spi_io`` otherwise. Both chips use the kit's cell, pad and SRAM models and run every run
of the testbench and a directed testbench. At both edges of ``clk_core`` every output pin and the drive of each
``spi_io`` pad (its value and output enable) must be equal, with no mask, in every run but ``+test=repairs``. That
run drives the three cases and must differ from the reference. A run passes only when it ends with a pass
verdict and a sample at each edge.

The directed testbench loads random coefficients, reads coefficients over SPI while the filter runs and stops
``adc_clk`` for short spells. It fails unless the reference shows each of these cases at least once:

* one sample followed by an empty slot,
* back-to-back samples at FFT input positions 255 and 256,
* back-to-back samples at positions 511, 0 and 1,
* an SPI coefficient read in the phase after a sample read.

SRAM output hold
----------------

``make check-sram-hold`` simulates the delay line memories of FFT stages 1 to 3 with the kit's SRAM models
through random reads, writes, BIST accesses, reset spells and clock stops. It fails if an output leaves the data
of the last read before the next read. The channelizer's history and coefficient memories are not in this check,
and the port-trace comparison runs them on the same models.

Core reset at the port
----------------------

``make check-clear-path`` times the core reset's clear of the port's boundary registers on the final layout,
with preset and clear arcs turned on, from ``CTRL.core_reset`` through the core reset's output to each of the ten
port pins. It runs the slow corner with the maximum and the fast corner with the minimum extraction of the
hand-off views, each in a session of its own, and fails on a missing pin, on negative setup or hold slack, or
when the worst reports pair other edges than the functional constraints' multicycle pair gives (17.39 ns for
setup, 0 for hold).

TopMetal2 beside wide lines
---------------------------

``make check-topmetal2`` holds the filled layout to rule TM2.bR of the SG13G2 Layout Rules (section 5.25): where
at least one of two TopMetal2 lines is wider than 5.0 um and their parallel run is more than 50.0 um, they keep
5.0 um apart. The kit's KLayout deck, which the sign-off's DRC runs, takes the rule as the separation of all
TopMetal2 from its parts wider than 5.0 um, and finds no marker between two wide lines. The check takes every
space under 5.0 um with a parallel run of more than 50.0 um and fails on each that borders a part wider than
5.0 um, outside inductor regions. ``make check-topmetal2-cases`` draws seven cases and requires the check to
report the narrow line beside a wide one, two wide lines 2 um apart over 60 um and a notch between two wide arms,
and no other.

Revisions
=========

``ID`` names the mask set, so a host can tell the silicon of one release from another. The table below has a
row for every release, and every later revision adds its own. The revision under work takes its ``ID`` from
this table, and the sign-off judges the value that the testbench reads, as the Verification section gives.

.. list-table::
   :header-rows: 1
   :widths: 10 14 50 26

   * - Release
     - ``ID``
     - What changed
     - Layers changed
   * - 1.0
     - 0x534F4D01
     - first release
     - all layers
   * - 1.1
     - 0x534F4D01
     - 100 spare cell clusters added to the floorplan, the die grown from 2,741 to 2,749 um square, the
       function unchanged
     - all layers
   * - 1.2
     - 0x534F4D02
     - the frame interrupt (``STATUS.frame_started`` and its enable in ``IRQ_MASK`` bit 7) made from 19 spare
       cells, and the new ``ID``
     - Via1 to Metal5 only, on the base layers of 1.1
   * - 2.0
     - 0x534F4D03
     - full-load power recovery: clock gates on the datapath, labeler and rarely loaded banks, held write buses
       and operand selects, every output cycle for cycle that of 1.2, and the new ``ID``
     - all layers
   * - 2.1
     - 0x534F4D04
     - repair of 2.0: the labeler takes the row in progress when detection turns on while it is idle, sees
       every change of ``detect_en`` and keeps its clock while work waits, the idle request discards pairs
       written before the capture reset, the core reset starts at a rising edge of ``clk_half``, the core
       ring's lines 5 um apart (rule TM2.bR), and the new ``ID``
     - all layers

Releases 1.0 and 1.1 read the same value, because release 1.1 changed the floorplan but no function, so a host
cannot tell them apart. From release 1.2 on, each mask set has a value of its own.

Release 1.2
-----------

Release 1.2 was made from the routed database of release 1.1 in the metal layers alone. Two spare flip-flops
and 17 spare gates, listed in the floorplan section, were wired to nets that the netlist of release 1.1 already
had. The flip-flops are clocked by the ``STATUS`` and ``IRQ_MASK`` clock gates of the register file and reset by
the chip reset, and they joined the two shortest scan chains. The 49 nets whose pins changed were routed again
on Metal2 and Metal3 while every other net was held in place as special wiring. The base layers, which are
every layer below Metal1 (wells, implants, Activ, GatPoly and Cont) with their fill, are therefore those of
release 1.1, and so are Metal1 and the top metals. The Integration notes give the mask list.

The release was judged by a sign-off configuration of its own with the same limits. Its frozen check started
from the final DEF of release 1.1 and allowed no cell added, removed, moved or resized and no more nets
rerouted than the patch has, and an XOR of the filled GDS against that of release 1.1 showed no base layer
changed. The patch, its patch table and that configuration are kept at the release commit, 79153c2.

This design
-----------

The design in this tree is revision 2.1. Its RTL carries the release 1.2 function but in the three cases of
the interface description's Earlier releases. ``frame_started`` and ``irq_mask_frame`` are ordinary flip-flops
of the register file, as the control section gives, and ``ID`` reads 0x534F4D04. Its layout is drawn afresh on
all layers from the RTL, on the floorplan, pad ring, power grid and clock plan of release 1.1, but for the core
ring's lines, which are 5 um apart where the earlier releases have 2 um, with all 100 spare clusters unused and
eight balanced scan chains. Neither release 2.0, whose release commit and layout
record the README gives, nor revision 2.1 has been made as silicon. Their cells, wiring and chains differ from
those of release 1.2 silicon, so their views serve no fix of that silicon. A revision released from this
design adds its row to the table above with a new ``ID``.
