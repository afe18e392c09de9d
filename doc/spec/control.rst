Control
=======

The control unit takes the samples in from the ADC, configures the datapath and answers the host. It is
built from six modules. ``adc_capture`` and ``sample_fifo`` carry the samples from ``clk_adc`` into
``clk_core``. ``spi_target`` runs the quad SPI protocol in ``clk_spi``. ``control_regs`` holds the register
file and the core side of the SPI bridge, and its submodule ``restart_ctrl`` pops the samples and raises the
datapath restart. ``mbist_ctrl`` runs the memory self-test. ``som_core`` adds the test clock multiplexers, the
unit clock gates, the reset synchronizers, the ``phase`` divider and the ``out_hold`` synchronizer.

Sample capture and FIFO
-----------------------

``adc_capture`` registers I on the rising edge of ``clk_adc`` and Q on the falling edge, in a separate
register clocked by the falling edge. The pair is complete after the falling edge and is written into the
FIFO by the next rising edge, so a sample enters the FIFO one ADC cycle after its I word. After the ADC reset
is released, the first rising edge captures I and the second one writes the first pair.

``sample_fifo`` holds eight entries of 24 bits. Each entry has its own clock gate, opened only by a write to
that entry. The write and read pointers are 4-bit Gray codes, and each crosses to the other side through a
``sync_2ff``. The write pointer is stored in Gray code alone, because the ADC reset drops the write enable
asynchronously. An enable that changes at a clock edge then leaves the pointer where it was or one step on,
and never at a third value. A sample written in that edge is popped during the hold and discarded. A sample that meets a full FIFO is dropped, which happens only when ``adc_clk`` runs faster than
one sample a slot (57.5 MHz).

Sample pop and restart
----------------------

The slot decision is taken in the phase-1 cycle. A sample popped then is registered and presented as
``smp_valid``, ``smp_i`` and ``smp_q`` in the phase-0 cycle that follows, and ``dp_restart`` is registered in
the same way, so both are flip-flop outputs that are high only in phase 0. The datapath is *held* while the core
reset is asserted or requested (``CTRL.core_reset`` or a BIST run), while ``CTRL.coef_loaded`` is 0 and while
``CTRL.adc_reset`` is set.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - State in the phase-1 cycle
     - FIFO pop
     - Next phase-0 cycle
     - Restart request
   * - held
     - if not empty, discarded
     - no sample
     - set
   * - restart requested, not held
     - none
     - ``dp_restart``
     - cleared
   * - capture flush, not held
     - if not empty, discarded
     - no sample
     - unchanged
   * - running
     - if not empty
     - the sample
     - set at the 512th empty slot

The restart slot carries no sample, so the first sample after ``dp_restart`` is sample 0 of the new stream.
Because held samples are discarded, no spectrum is produced while the datapath is held. A restart request
is set by the chip reset and in every cycle of a hold, so each hold ends in exactly one restart. The
empty-slot count runs over slots without a delivered sample and is cleared by the next sample. Every restart
sets it to 512, the count at which the idle restart is raised, and it stops at its maximum, so the idle
restart is not repeated until a sample arrives.

During an ADC reset the FIFO write enable is low, and the FIFO drains within eight slots while the popped
samples are discarded. The command that clears ``CTRL.adc_reset`` lasts at least 14 nibble times (32 slots), which
is longer than the drain, so the first sample after the restart was taken after the ADC reset.

The idle request is raised in the phase-1 cycle of the slot in which the FIFO has been empty for 512 slots
in a row, and it sets the ADC reset request. The FIFO is then seen empty through the write pointer's
synchronizer, which lags by two cycles, so a pair written just before the capture registers are reset can
still arrive. The request therefore stays high for the four slots after it (the capture flush), and every
sample popped in them is discarded. A pair written before the reset asserts is seen within three cycles, and
no pair is written until two edges of ``adc_clk`` after the reset is released, so the flush discards exactly
the pairs written before the reset. The restart of the idle request keeps its own slot and is not delayed by
the flush.

SPI target
----------

``spi_target`` counts the nibbles of a command through the stages command, address, dummy and data. The
protocol, the edge numbers and the host timing are given in the SPI section of the interface specification. A
word crosses to ``clk_core`` as a request: the target loads the held address, write flag and data word and
toggles ``req_toggle``. The bridge answers with a held read word and a toggle of ``ack_toggle``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Rising edge
     - Action of the target
   * - last nibble of a write word
     - write request for the current address, the address increments
   * - last nibble of the address (read)
     - read request for that address
   * - 14, 22, 30 and so on (read)
     - the word of the last request is loaded into the output register, its first nibble is launched, the
       output enable is set, and a read request for the next address is issued

A read therefore fetches one word ahead, and the word after the last one shifted out is read but not sent.
The target issues a request only when the previous one has been acknowledged. The round trip takes at most
about 11 core cycles (96 ns), and the acknowledge needs two more rising edges of ``spi_sclk`` to pass its
synchronizer. That fits in the six nibble times between a request and the edge that uses its answer, with
``spi_sclk`` at 25 MHz and ``clk_core`` at 115 MHz. If the answer has not arrived at a load, the word is sent
as 0, and a write word that completes while the previous request is still open is dropped.

The output enable of the ``spi_io`` pads is a register set at the first load and cleared asynchronously when
``spi_cs_n`` rises. In test mode it is forced low, so the pads do not drive ``spi_io`` during scan.

Register file and bridge
------------------------

When the synchronized toggle differs from the last one taken, the bridge captures the held address, write flag
and word, and it decodes them in the following cycle. A register access is answered at the end of the decode
cycle. A coefficient access raises ``coef_req`` for one cycle and
is answered when the channelizer returns ``coef_ack``. The bridge takes one request at a time.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Register
     - Behaviour of a write
   * - ``CTRL``
     - Bits [3:0] are loaded. With ``bist_start`` set, ``core_reset`` is set and ``coef_loaded`` is cleared
       whatever the other bits say, and a BIST run starts in the next cycle. A write in a phase-1 cycle that
       sets ``core_reset`` from 0 sets it one cycle later (``core_reset_due``), so the core reset starts at a
       rising edge of ``clk_half``, at which the output port's boundary registers may change.
   * - ``WELCH``
     - The value is clamped to 3 to 8 before it is stored, and reads return the stored value.
   * - ``STATUS``
     - Each bit written with 1 is cleared. An event in the same cycle sets its bit again.
   * - other RW registers
     - Loaded as written. The datapath units use them from the next cycle, so a change that must apply to
       whole spectra is made during a core reset or while ``coef_loaded`` is 0.

The drop counters count the pulses of their unit and stop at 0xFFFF. They, ``STATUS`` and all RW registers are
cleared only by the chip reset. ``STATUS.bist_done`` and ``STATUS.bist_fail`` are set in the cycle in which the
BIST run ends, and ``out_irq`` follows a ``STATUS`` change after one cycle.

``STATUS.frame_started`` is set at the end of each cycle in which ``fb_valid`` and ``fb_start``
are both high, which is when the output port takes the type byte of a frame. This header term does not depend
on ``hold_sync``, so a frame that ``out_hold`` drops sets the bit too. The bit and bit 7 of ``IRQ_MASK`` are
flip-flops of their own, clocked by the ``STATUS`` and ``IRQ_MASK`` gates and reset by ``chip_rst_n`` like the
other bits of their registers, so a core reset or a BIST start leaves both as they are. The enable of the
``STATUS`` gate gains the header term, and ``out_irq`` is taken over all eight bits.

A coefficient access is refused while ``CTRL.core_reset`` is set, a BIST run is in progress, or the core reset
synchronizer has not yet released the datapath. A refused access is answered at once with 0. Each register of
the file sits behind its own clock gate, which opens only when the register is written, and the counters and
``STATUS`` behind gates that open on a count, a set or a clear.

Clock gating
------------

The enables of the unit gates in ``som_core`` come from ``control_regs``. The datapath is *active* while the
empty-slot count is below 1,056, or a restart is requested and not held, or ``dp_restart`` is high. Since a
restart sets the count to 512, the datapath stays active for 544 slots after every restart. The spectral
update unit completes a spectrum cut by the restart with up to 512 empty items, one a slot, and the last
frame bytes leave it within the 32 slots that remain. A gate that closed earlier would freeze a frame byte
on ``fb_valid`` into the next cycle and stop the frame halfway.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gate
     - Enabled while
   * - ``u_gate_fft``, ``u_gate_power``, ``u_gate_spectral``
     - the datapath is active, or a BIST run is starting or running
   * - ``u_gate_channelizer``
     - as above, or a coefficient access waits for ``coef_ack``
   * - ``u_gate_labeler``
     - the datapath is active with ``detect_en`` set, ``detect_en`` changed in the cycle before, a BIST run, the
       labeler is not idle or has work waiting, or ``ev_valid``, ``pixel_dropped`` or ``dp_restart`` is high
   * - ``u_gate_events``
     - the datapath is active with ``detect_en`` set, a BIST run, the labeler is not idle, the queue holds a
       record, or ``ev_valid`` or ``record_dropped`` is high
   * - ``u_gate_output``
     - the datapath is active, the queue holds a record, the output port is not idle, or ``frame_dropped``
       is high
   * - ``u_gate_mbist``
     - a BIST run is starting or running, or its finish pulse is high

The macros take their clock from the gate of their unit, so every gate with a macro is open during a BIST run.
A pulse that a unit sends to another gate, or to the register file, keeps its own gate open for the edge that
ends it. Without that, a pulse registered just before its gate closes would stay high and be counted again in
every cycle.

The flip-flops of the control unit left on an ungated clock are the capture registers, the FIFO pointers, the
SPI shift and command registers, the bridge state, the sample and restart registers, ``out_irq``, the
synchronizers and ``phase``. ``spi_sclk`` runs only during a command, and ``adc_clk`` stops in the idle
workload.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Reset
     - Synchronizer
     - Registers of the control unit
   * - ``chip_rst_n``
     - ``u_chip_reset_sync``
     - register file, bridge, sample pop and restart, BIST controller, ``phase``, FIFO read pointer, SPI
       request, held word and acknowledge synchronizer
   * - ``core_rst_n``
     - ``u_core_reset_sync``
     - none, it resets the datapath units
   * - ``adc_chip_rst_n``
     - ``u_adc_chip_reset_sync``
     - FIFO write pointer
   * - ``adc_rst_n``
     - ``u_adc_reset_sync``
     - capture registers, which hold the FIFO write enable low
   * - ``spi_rst_n``
     - none
     - SPI stage, nibble count, address, shift and output registers, output enable

The core reset request is ``CTRL.core_reset`` or a BIST run. The ADC reset request is the register
``adc_reset_request``, set from ``CTRL.adc_reset`` or from the idle request, which follows 512 consecutive empty
FIFO slots and lasts for nine cycles.
Each request is combined with ``rst_n`` in front of its synchronizer, which asserts the reset at once and
releases it after two edges of the domain clock. The ADC reset therefore also asserts while ``adc_clk`` is
stopped and is released by the first two edges when it runs again.

``spi_rst_n`` is high only while ``spi_cs_n`` is low and a register in ``clk_core`` has seen the
synchronized ``spi_cs_n`` high since the chip reset. A transfer that is in progress when the chip reset is
released is therefore ignored up to its end, and the first command after it is taken whole. In test mode the
multiplexer ``u_spi_reset_mux`` gives ``rst_n`` instead, and the core and ADC reset requests are masked, so
every reset follows ``rst_n``.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Signal
     - Synchronizer
     - Rule
   * - FIFO write pointer
     - ``u_fifo.u_wr_sync``
     - Gray code; an entry is read only after the pointer that covers it has crossed
   * - FIFO read pointer
     - ``u_fifo.u_rd_sync``
     - Gray code
   * - FIFO entries
     - none
     - stable from the write until the entry is popped
   * - ``req_toggle``
     - ``u_regs.u_req_sync``
     - one toggle a request
   * - ``req_addr``, ``req_write``, ``req_wdata``
     - none
     - stable from the toggle until the acknowledge, captured once by the bridge
   * - ``ack_toggle``
     - ``u_spi.u_ack_sync``
     - one toggle an answer
   * - ``spi_ack_rdata``
     - none
     - stable from the acknowledge until the next request, loaded only when the acknowledge has been seen
   * - ``spi_cs_n``
     - ``u_cs_sync``
     - releases the SPI reset once after the chip reset
   * - ``adc_reset_request``
     - ``u_adc_reset_sync``
     - reset assertion only, release synchronized
   * - ``out_hold``
     - ``u_hold_sync``
     - level

Memory BIST
-----------

A write of ``CTRL.bist_start`` pulses ``bist_start`` for one cycle. ``mbist_ctrl`` then drives the BIST port of
all twelve macros through ``bist_en``, one enable per macro, and shared write and read strobes, address and
data bit. An address is presented for one cycle, and an element with two operations reads and then writes
each address in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 15 25 15 15

   * - Element
     - Order
     - Operations
     - Data read
     - Cycles
   * - 0
     - up
     - write 0
     - none
     - 512
   * - 1
     - up
     - read, write 1
     - 0
     - 1,024
   * - 2
     - up
     - read, write 0
     - 1
     - 1,024
   * - 3
     - down
     - read, write 1
     - 0
     - 1,024
   * - 4
     - down
     - read, write 0
     - 1
     - 1,024
   * - 5
     - up
     - read
     - 0
     - 512

The address runs over 0 to 511. The enable of a macro is high only for addresses below its depth, so the
64-word macros take part in addresses 0 to 63 and the 256-word macros in 0 to 255. The read data of every
macro goes straight into a register of the controller at the end of the cycle after the read, and it is
compared with the expected pattern in the cycle after that. The first mismatch of a macro clears its pass flag
and stores the address of the read. When the last comparison is done, the controller lowers ``bist_en`` and
pulses its finish signal. From the start pulse to the finish pulse a run takes 5,125 cycles
(44.6 us).

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Result
     - Meaning
   * - ``BIST_RESULT`` m [30] done
     - the last run has finished
   * - ``BIST_RESULT`` m [31] pass
     - done and no mismatch in macro m
   * - ``BIST_RESULT`` m [8:0]
     - address of the first mismatch in macro m, 0 without one
   * - ``STATUS.bist_done``
     - set when a run ends
   * - ``STATUS.bist_fail``
     - set when a run ends with a mismatch in any macro

The results are held until the next start and cleared by it. A start during a run begins a new run. The core
reset is held through the run and afterwards until the host clears ``CTRL.core_reset``.
