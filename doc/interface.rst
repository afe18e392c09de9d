==================
som_chip interface
==================

The chip has 56 pads, 36 for signals, 12 for the core supply and 8 for the I/O supply. Samples enter on the
west side from the ADC, spectra and event records leave on the east side through the output port, and the host
configures and tests the chip over quad SPI on the north side. The core clock enters at the west end of the
south side.

Ports
=====

Budgets hold at the slow corner (1.08 V, 125 C) with on-chip variation, and hold is also met at the fast
corner, with the board loads given in the Integration notes.

.. list-table::
   :header-rows: 1
   :widths: 15 7 20 7 13 38

   * - Port
     - Dir
     - Pad cell
     - Side
     - Clock
     - Budget
   * - ``adc_data[11:0]``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``clk_adc``, both edges
     - input delay 4.5 ns of each 10 ns half-cycle, minimum 0. Bits 7 to 0 are the scan inputs in test mode.
   * - ``adc_clk``
     - in
     - ``sg13g2_IOPadIn``
     - west
     - ``clk_adc``
     - 50 MHz, asynchronous to ``clk_core``, may stop
   * - ``out_data[7:0]``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``clk_out``
     - output delay 8 ns of the 17.39 ns forwarded clock, minimum 0. Scan outputs in test mode.
   * - ``out_valid``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``clk_out``
     - as ``out_data``
   * - ``out_frame``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``clk_out``
     - as ``out_data``
   * - ``out_clk``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``clk_out``
     - ``clk_half`` forwarded, 57.5 MHz
   * - ``out_hold``
     - in
     - ``sg13g2_IOPadIn``
     - east
     - none
     - asynchronous level, synchronized into ``clk_core``
   * - ``out_irq``
     - out
     - ``sg13g2_IOPadOut16mA``
     - east
     - ``clk_core``
     - registered level, asynchronous for the host
   * - ``spi_sclk``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``clk_spi``
     - runs only while ``spi_cs_n`` is low
   * - ``spi_cs_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``clk_spi``
     - input delay 16 ns, minimum 0
   * - ``spi_io[3:0]``
     - inout
     - ``sg13g2_IOPadInOut16mA``
     - north
     - ``clk_spi``
     - input and output delay 16 ns of the 40 ns clock, minimum 0
   * - ``rst_n``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - asynchronous assertion, release synchronized in each domain
   * - ``test_mode``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - none
     - static, low in operation
   * - ``scan_en``
     - in
     - ``sg13g2_IOPadIn``
     - north
     - ``clk_scan``
     - static low in operation, 10 ns in shift mode
   * - ``clk_core``
     - in
     - ``sg13g2_IOPadIn``
     - south
     - ``clk_core``
     - 115 MHz in operation, 25 MHz (``clk_scan``) in shift mode

In shift mode each port has 10 ns of input and output delay against the 40 ns scan clock.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Side
     - Core supply pairs
     - I/O supply pairs
     - Instances
   * - west
     - 1
     - 1
     - ``u_pad_vdd_w0``, ``u_pad_vss_w0``, ``u_pad_iovdd_w``, ``u_pad_iovss_w``
   * - east
     - 2
     - 1
     - ``u_pad_vdd_e0``, ``u_pad_vdd_e1``, ``u_pad_vss_e0``, ``u_pad_vss_e1``, ``u_pad_iovdd_e``,
       ``u_pad_iovss_e``
   * - north
     - 2
     - 1
     - ``u_pad_vdd_n0``, ``u_pad_vdd_n1``, ``u_pad_vss_n0``, ``u_pad_vss_n1``, ``u_pad_iovdd_n``,
       ``u_pad_iovss_n``
   * - south
     - 1
     - 1
     - ``u_pad_vdd_s0``, ``u_pad_vss_s0``, ``u_pad_iovdd_s``, ``u_pad_iovss_s``

Core supply pads are ``sg13g2_IOPadVdd`` and ``sg13g2_IOPadVss``, and I/O supply pads are
``sg13g2_IOPadIOVdd`` and ``sg13g2_IOPadIOVss``. Signal pad instances are named ``u_pad_<port>``, and
``u_pad_<port>_<bit>`` for bus bits.

ADC input
=========

The ADC presents a 12-bit two's complement I word for the rising edge of ``adc_clk`` and the Q word of the same
sample for the following falling edge. Each word is launched by the opposite edge and arrives within the input
delay of the port table. The sample enters an 8-entry FIFO into ``clk_core``. The core takes at most one sample in
each slot of two core cycles, 57.5 MS/s, so the FIFO does not overflow at 50 MS/s. With a faster ``adc_clk`` the
samples that meet a full FIFO are dropped. Samples are discarded while the ADC reset or the core reset is asserted.
``adc_clk`` may stop at any time. After 512 empty slots (8.9 us) the datapath restarts and the capture registers
are held in reset for nine core cycles. The words of the first two rising edges after that reset ends are
discarded, and the sample taken at the third rising edge is sample 0 of a new stream. After a shorter stop the
sample held across it is written at the first rising edge, and the stream goes on without a restart. Whether a
stop that ends within two slots of the 512th restarts the datapath is free, and after such a restart sample 0 is
taken at the sixth to ninth rising edge after the resume. A pair written before the capture registers were reset
never enters the new stream.

After ``CTRL.adc_reset`` is cleared, sample 0 is taken at one of the first thirteen rising edges of ``adc_clk``
after the write takes effect, and which one is free. It is the third or fourth unless the release falls within
six slots of the 512th empty slot after the last sample, where the idle request resets the capture registers
again. The edge counts of this section are those of a 50 MHz ``adc_clk``.

Output port
===========

Signals and timing
------------------

The port carries at most one byte in each period of ``out_clk``, 57.5 MB/s. ``out_data``, ``out_valid`` and
``out_frame`` are launched on the rising edge of ``clk_half``, and ``out_clk`` is ``clk_half`` forwarded through
an identical pad. The host captures them on the next rising edge of ``out_clk``. The outputs meet the output
delay of the port table against that edge, and they do not change before it, in a core reset as at any other
time.

A byte is transferred when ``out_valid`` is high at a rising edge of ``out_clk``. ``out_frame`` is high with the
first byte of a frame or record, and it is low in every other cycle. ``out_valid`` may be low between the bytes
of a frame, because spectrum bytes follow the samples. ``out_data`` keeps the last byte sent while ``out_valid``
is low, and a chip or core reset sets it to 0.

Frames
------

A frame is a 3-byte header followed by 512 data bytes, 515 bytes in all.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Content
   * - 0
     - type, 0x01 for a spectrum frame and 0x02 for a max-hold frame
   * - 1
     - row number bits 7 to 0
   * - 2
     - row number bits 15 to 8
   * - 3 + j
     - the value of bin bitrev9(j), for j = 0 to 511, where bitrev9 reverses the 9 bits of j

A spectrum frame is sent while the last spectrum of each Welch period is processed, and byte 3 + j is the log
code of the mean power of its bin over the period. A max-hold frame is sent while the first spectrum of the next
period is processed, and byte 3 + j is the largest log code of its bin in the period that has just ended. No
max-hold frame is sent before one full period has passed after a restart. The log code and the Welch
arithmetic are given in the power and spectral update sections of the specification. One code step is
0.376 dB.

A spectrum cut short by a restart, for example when ``adc_clk`` stops, is completed with empty bins. A frame
that it was sending then ends with bytes of 0x00, so frames are 515 bytes long unless a core reset cuts them.

The row number is a 16-bit count of the valid spectra since the core reset, which wraps. The first valid
spectrum after a core reset is row 0, and a restart without a core reset does not reset the count. The header
of a frame carries the row number of the spectrum during which the frame is sent.

Event records
-------------

A record is the type byte 0x03 followed by the 64-bit record in 8 bytes, least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - start row, the row of the first pixel of the event
   * - 47:32
     - end row, the row of the last pixel of the event
   * - 31:23
     - lowest channel of the event
   * - 22:14
     - highest channel of the event
   * - 13:0
     - pixel count, saturating at 16,383

Channels are numbered in frequency order, f = c XOR 256 for FFT bin c, so channel 0 is at -fs/2 and
channel 256 at the band centre. Pixels are joined into one event when they touch in 8-neighbour connectivity
(left, up-left, up and up-right in the scan). An event that lasts 65,535 rows (0.67 s at 50 MS/s) is closed as a
record, and the event goes on as a new record that starts in the next row. A record leaves after the sweep
that follows the first row without a pixel of the event. The detections of a spectrum cut by a restart are
discarded, so an event still open then ends with the last complete row. Records closed by one sweep, with the
records of long events closed meanwhile, leave in the order of their label table entries, which the labeler
section defines, and can be compared as a set. Records of different sweeps leave in the order of the sweeps.

Order and flow control
----------------------

Records wait in the event queue and are sent only between frames. A frame is not interrupted. A record that
has started completes, and frame bytes produced meanwhile wait in the byte FIFO of the port and follow without
loss. While the synchronized ``out_hold`` is high, no record starts, and a frame whose type byte is produced is
dropped whole and counted in ``FRAME_DROPS``, because a frame cannot wait. A frame or record already started
completes, and so does a frame whose type byte was produced before the hold. A record that finds the event
queue full is dropped and counted in ``RECORD_DROPS``, and the queued records are kept.

SPI
===

Protocol
--------

The SPI target uses mode 0 in quad mode. A command starts when ``spi_cs_n`` falls and ends when it rises.
Nibbles are sampled on the rising edge of ``spi_sclk`` and carried most significant first, with bit 3 of each
nibble on ``spi_io[3]``. Register addresses are 16-bit word addresses of 32-bit registers. Rising edges are
counted from the first one after ``spi_cs_n`` falls.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - Field
     - Nibbles
     - Rising edges
     - Driven by
   * - command
     - 2
     - 1 to 2
     - host, 0x02 for a write and 0x0B for a read
   * - address
     - 4
     - 3 to 6
     - host
   * - write data
     - 8 a word
     - 7 to 14, 15 to 22, and so on
     - host
   * - read dummy
     - 8
     - 7 to 14
     - nobody
   * - read data
     - 8 a word
     - 15 to 22, 23 to 30, and so on
     - target, each nibble launched on the rising edge before the one that samples it

The address increments after each word. A write takes effect when the last nibble of its word has been
sampled, and a word left partial when ``spi_cs_n`` rises is dropped. A write that has been completed before
``spi_cs_n`` rises is carried out even if ``spi_cs_n`` rises at once. An unknown command is ignored until
``spi_cs_n`` rises. The target drives ``spi_io`` only from the rising edge 14 of a read until ``spi_cs_n``
rises, and the host must release ``spi_io`` after edge 6 of a read.

Each word crosses to ``clk_core`` with a request toggle and a held word. The eight dummy nibbles of a read
(320 ns at 25 MHz) cover the synchronizer delay, the register or coefficient read and the return of the word.
The word is requested at edge 6 and must be back in ``clk_spi`` two edges before edge 14, which it always is with
``clk_core`` at 115 MHz and ``spi_sclk`` at 25 MHz or slower. A word that has not returned in time reads as 0, so
``clk_core`` must run during SPI accesses. The next word of a read is fetched while the current one is shifted
out.

A write of any register but ``COEF`` is carried out at the fourth rising edge of ``clk_core`` after the rising
edge of ``spi_sclk`` that samples its last nibble, or at the fifth when that ``spi_sclk`` edge falls within the
setup and hold window of the synchronizer. The register holds the new value from the ``clk_core`` cycle that
this edge begins. A write that sets ``CTRL.core_reset`` or starts a BIST run asserts the core reset at this edge
when ``out_clk`` rises at it, and at the next ``clk_core`` edge otherwise, so every core reset starts at a rising
edge of ``out_clk``. The detector compares each bin in one cycle, so a write of ``THRESH`` or ``CTRL.detect_en``
takes effect between two bins of a spectrum, and writes of both that end at the same time take effect at the
same bin.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Parameter
     - Value
   * - ``spi_sclk`` period
     - 40 ns at least
   * - ``spi_sclk`` level while ``spi_cs_n`` is high
     - low
   * - host inputs (``spi_io``, ``spi_cs_n``), setup before the sampling rising edge
     - 24 ns
   * - host inputs, hold after the sampling rising edge
     - 0 ns
   * - target outputs, valid before the rising edge that follows their launch
     - 16 ns
   * - target outputs, hold after that edge
     - 0 ns
   * - ``spi_cs_n`` high between commands
     - 40 ns at least
   * - ``spi_cs_n`` high after ``rst_n`` rises, before the first command
     - 6 cycles of ``clk_core`` (52 ns) at least

The input figures are those of a host that launches each nibble from a rising edge of ``spi_sclk`` within 16 ns.
At 25 MHz a host that changes its outputs on the falling edge leaves less than 20 ns of setup and does not meet
them.

Register map
============

Registers are 32 bits wide. Bits not listed read 0 and ignore writes, unmapped addresses read 0 and ignore
writes, and the reset value is set by the chip reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - [31:0] the mask set, 0x534F4D04
   * - 0x0001
     - ``CTRL``
     - RW
     - [0] core_reset (0), [1] adc_reset (0), [2] detect_en (1), [3] coef_loaded (0), [4] bist_start (reads 0)
   * - 0x0002
     - ``WELCH``
     - RW
     - [3:0] log2 of the Welch length N, 3 to 8 (3)
   * - 0x0003
     - ``FFT_SCALE``
     - RW
     - [8:0] bit s-1 set halves the outputs of FFT stage s (0x1FF)
   * - 0x0004
     - ``THRESH``
     - RW
     - [7:0] detection offset above the floor, in code steps (16)
   * - 0x0005
     - ``FLOOR_STEP``
     - RW
     - [15:0] up step, [31:16] down step, both in 8.8 code steps (0x0010_0010)
   * - 0x0006
     - ``STATUS``
     - R/W1C
     - [0] frame_dropped, [1] record_dropped, [2] pixel_dropped, [3] bist_done, [4] bist_fail,
       [5] access_refused, [6] event_pending (read only), [7] frame_started (0)
   * - 0x0007
     - ``IRQ_MASK``
     - RW
     - [7:0] one enable for each ``STATUS`` bit (0)
   * - 0x0008
     - ``FRAME_DROPS``
     - RO
     - [15:0] frames dropped by ``out_hold``, saturating (0)
   * - 0x0009
     - ``RECORD_DROPS``
     - RO
     - [15:0] records dropped at a full queue, saturating (0)
   * - 0x000A
     - ``PIXEL_DROPS``
     - RO
     - [15:0] pixels dropped at a full label table, saturating (0)
   * - 0x000B
     - ``QUEUE_LEVEL``
     - RO
     - [8:0] records in the event queue
   * - 0x000C
     - ``LABELS_USED``
     - RO
     - [7:0] label table entries in use
   * - 0x000D
     - ``ROW``
     - RO
     - [15:0] current row number
   * - 0x0010 to 0x001B
     - ``BIST_RESULT`` m
     - RO
     - [31] pass (0 until the run is done), [30] done, [8:0] first failing address of macro m
   * - 0x1000 to 0x13FF
     - ``COEF``
     - RW
     - word 0x1000 + 2b is {h1, h0} and word 0x1000 + 2b + 1 is {h3, h2} of branch b

A WELCH value outside 3 to 8 is taken as the nearer limit. Writing 1 to ``CTRL.bist_start`` starts a memory
BIST run, sets ``CTRL.core_reset`` and clears ``CTRL.coef_loaded``. The macro index m of ``BIST_RESULT`` is given
in the memory table of the specification. A ``STATUS`` bit is set by its event and cleared by writing 1 to it,
and an event in the same cycle as the clear leaves the bit set. ``event_pending`` is high while the event queue
holds a record. ``frame_started`` is set when the type byte of a spectrum or max-hold frame is produced, whether
the frame is then sent or dropped because of ``out_hold``, and event records do not set it. ``out_irq`` is the
registered OR of the ``STATUS`` bits enabled in ``IRQ_MASK``. With bit 7 enabled it rises when
``frame_started`` is set and stays high until the host clears the bit, so the host can be interrupted once a
frame. ``STATUS`` and ``IRQ_MASK`` are reset by the chip reset only. A core reset or a BIST start leaves their
bits as they are, except ``event_pending``, which follows the queue.

A coefficient branch is written as a pair. The write of the low word is staged in one register shared by all
branches, and the write of the high word commits that register and the high word to its branch at once. A
high-word write therefore commits the low word last staged for any branch. While the core reset is asserted, a
coefficient access is refused. A refused write is dropped, a refused read returns 0, and
``STATUS.access_refused`` is set. The other registers are accessible in a core reset. While
``CTRL.coef_loaded`` is 0, no spectrum is valid.

``ID`` names the mask set, and its value for each release is given in the revision table of the specification.
A host reads it after the chip reset to find which register map applies.

Earlier releases
----------------

This document describes revision 2.1. Releases 1.2 and 2.0 have the same function at every register and pin,
cycle for cycle, and differ from revision 2.1 only in ``ID`` and in the three cases below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - Releases 1.2 and 2.0
     - Revision 2.1
   * - ``CTRL.detect_en`` set in mid-row while detection has been off and the labeler idle since before the
       row's first bin
     - The row in progress is ignored up to the next bin 0.
     - Every bin compared after the switch is a pixel of that row.
   * - ``adc_clk`` resumes, or ``CTRL.adc_reset`` is released, within about one slot of the 512th empty slot
     - A pair written just before the capture reset can become sample 0 of the restarted stream, and the next
       sample follows after the reset.
     - Pairs written before the capture reset are discarded.
   * - a write that sets ``CTRL.core_reset`` or starts a BIST run, carried out at a ``clk_core`` edge at which
       ``out_clk`` falls
     - ``out_data``, ``out_valid`` and ``out_frame`` change at that edge.
     - The core reset starts at the next ``clk_core`` edge, at which ``out_clk`` rises.

Releases 1.0 and 1.1 have the same function as release 1.2 and read the same ``ID``, but lack the frame
interrupt and differ from release 1.2 in the fields below. Everything else in this document applies to all five.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Field
     - Releases 1.0 and 1.1
     - Release 1.2
   * - ``ID``
     - 0x534F4D01
     - 0x534F4D02
   * - ``STATUS`` [7]
     - reads 0, writes ignored
     - ``frame_started``, R/W1C (0)
   * - ``IRQ_MASK`` [7]
     - reads 0, writes ignored
     - enable of ``frame_started`` (0)

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Seen at the ports
   * - chip
     - All registers take their reset values, ``out_valid``, ``out_frame`` and ``out_irq`` are low, and SPI
       accepts a command only after ``spi_cs_n`` has been high as given in the SPI timing.
   * - core
     - The reset starts at a rising edge of ``out_clk``. ``out_valid`` is low from the first cycle of the reset,
       so a frame or record in progress is cut short and the queued records are lost. Registers stay accessible
       over SPI, and coefficient accesses are refused. After the release the first frame follows the restart
       rules, with row numbers from 0.
   * - ADC
     - Samples are discarded. Spectra that include the gap are not valid, and the datapath restarts when the
       request ends. Row numbers continue.
   * - SPI
     - ``spi_cs_n`` high ends a command. A word already completed is still carried out.

Meeting requests
================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - SPI coefficient write and the filter read of the same branch in one slot
     - The read gets the old word. The new word is used from the next sample of that branch.
   * - SPI coefficient access and filter reads of other branches
     - The access is served in the phase-1 cycle of a slot, so neither waits for the other.
   * - two or more merges into one root in consecutive pixels
     - The event keeps the start row of greater age ((current row - start row) mod 65,536), the lowest and
       highest channel over both, and the saturated sum of the counts. The result does not depend on the order
       of the merges.
   * - a record closed while the event queue is full
     - The new record is dropped and counted, and ``STATUS.record_dropped`` is set. A record taken from a full
       queue in the cycle of the arrival does not make room for it.
   * - ``out_hold`` raised during a frame
     - The frame completes. Each later frame whose header is produced while the hold lasts is dropped whole and
       counted. Records wait, and a record in progress completes.
   * - a record ready and a frame starting
     - A record already started completes first, and the frame bytes wait in the port FIFO. Otherwise the frame
       goes first and the record waits until the frame ends.
   * - SPI access during a core reset
     - Registers are read and written normally. Coefficient accesses are refused as given in the register map.
   * - BIST start during traffic
     - The core reset is asserted as for a write of ``CTRL.core_reset``, with the effect given under Resets at
       the ports. The coefficients
       are invalidated, the results are held until the next start, and the core reset stays until the host
       clears it.
   * - BIST start while a run is in progress
     - The run starts again from its first step, and the results of the interrupted run are cleared.
   * - chip reset released during an SPI transfer
     - The transfer is ignored. The SPI target stays in reset until ``spi_cs_n`` has been seen high.
   * - a pixel that needs a new label with the table full
     - The pixel is dropped and counted in ``PIXEL_DROPS``, and the events already open are kept.
