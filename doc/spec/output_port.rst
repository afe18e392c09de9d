Output port
===========

The output port (``output_port``, instance ``u_output``) merges the frames of the spectral update unit and the
event records of the event queue into one byte stream and drives the east-side port. It sends at most one
byte per ``clk_half`` cycle, which is one byte per channel slot, or 57.5 MB/s. Frames never wait, so frame
bytes that arrive while a record is on the port are held in a small byte FIFO. Records are sent only between
frames.

The three boundary registers (``out_data``, ``out_valid`` and ``out_frame``) are clocked by ``clk_half``. All
other registers are clocked by ``clk_core``, and every path between the two clocks is synchronous and timed.

Ports
-----

==================== ===== =========== =========================================================
port                 dir   clock       function
==================== ===== =========== =========================================================
``clk``              in                ``clk_core`` behind the unit's coarse clock gate
``clk_half``         in                divided clock for the boundary registers
``rst_n``            in                core reset, active low
``scan_en``          in                test enable of the fine clock gates
``phase``            in    clk_core    slot phase, low in the first cycle of each slot
``hold_sync``        in    clk_core    ``out_hold`` after its synchronizer
``fb_valid``         in    clk_core    frame byte present, only with ``phase`` low
``fb_data[7:0]``     in    clk_core    frame byte
``fb_start``         in    clk_core    first byte of a frame
``rec_valid``        in    clk_core    the event queue holds a record
``rec_data[63:0]``   in    clk_core    record at the head of the event queue
``rec_pop``          out   clk_core    one-cycle pulse, the head record has been taken
``frame_dropped``    out   clk_core    one-cycle pulse for each frame dropped on hold
``idle``             out   clk_core    nothing is stored or on its way to the boundary registers
``out_data[7:0]``    out   clk_half    port byte
``out_valid``        out   clk_half    ``out_data`` carries a byte
``out_frame``        out   clk_half    first byte of a frame or record
==================== ===== =========== =========================================================

Byte stream
-----------

The port carries frames and records. ``out_valid`` marks each byte, and ``out_frame`` marks the type byte
that begins a frame or a record. Bytes of one frame may be separated by idle cycles, but nothing is ever sent
inside a frame or record except its own bytes. The frame format is given in the section Spectral update,
Frames. A record is nine bytes:

========== =============================================================
byte       content
========== =============================================================
0          type 0x03
n, 1 to 8  record bits 8n-1 down to 8n-8, least significant byte first
========== =============================================================

Once per slot the port chooses the next byte in this order:

1. The next byte of a record in progress.
2. The byte at the head of the FIFO, if there is one. Frame bytes therefore go out in the order in which they
   arrived, and a frame in progress always completes.
3. The type byte of a new record, if the FIFO is empty, no frame is in progress, the event queue holds a
   record and ``hold_sync`` is low. The record is copied from ``rec_data`` in the same cycle and ``rec_pop``
   follows one cycle later.

A frame is in progress from its type byte until its 515th byte has been sent. The port counts the bytes of a
frame, and a record can only start after the count has run out and the FIFO is empty.

Hold
----

``hold_sync`` stops new frames and new records, and never cuts one that has started.

- A frame whose type byte reaches the port while ``hold_sync`` is high is dropped whole. None of its 515 bytes
  enter the FIFO, and ``frame_dropped`` pulses once.
- A frame whose type byte reaches the port while ``hold_sync`` is low is sent whole, even if ``hold_sync``
  rises while its type byte waits in the FIFO behind a record.
- A record waits in the event queue while ``hold_sync`` is high. A record in progress completes.

The times at which type bytes arrive are given in the section Spectral update, Timing.

Byte FIFO
---------

The FIFO holds 16 bytes. Each entry has its own fine clock gate, so an entry is clocked only when it is
written.

The fill of the FIFO is bounded by the following rules:

- At most one byte is written per slot, because the spectral update unit sends header and data bytes in
  separate slots.
- While no record is in progress, one byte is read in every slot in which the FIFO holds a byte.
- A record starts only when the FIFO is empty and no frame is in progress, and it occupies the port for nine
  slots.

During a record at most nine bytes are written and none read, so the fill reaches at most 9. After the record
one byte is read for every byte written, so the fill cannot grow further, and it falls by one in each slot
without a write. Since the FIFO must be empty before the next record starts, 9 bytes is the largest fill in
any sequence of inputs. The depth of 16 leaves a margin of seven entries.

The heaviest load is a sample in every slot. The spectrum frame of a period and the max-hold frame that follows
it then arrive as 1,030 bytes in 1,030 consecutive slots, because the max-hold header follows the last spectrum
byte directly. The port sends one byte per slot, so the fill stays at most 9 if a record was on the port when
the spectrum frame began, and at most 1 otherwise. No record can start between the two frames. At least six
spectra of 512 slots without a frame follow, in which the FIFO empties and the waiting records are sent. Over a
period of N spectra the frames take 1,030 of the 512N slots, leaving the rest for records.

The RTL asserts that no byte is ever written into a full FIFO.

Timing
------

The port selection is made once per slot and registered at the end of the slot's ``phase`` high cycle. The
boundary registers copy it on the next rising edge of ``clk_half``, which ends the following ``phase`` low
cycle, so nothing that feeds them changes on the edge at which they capture. A frame byte that arrives in slot
s is on the port from the rising ``clk_half`` edge at the end of slot s+1 at the earliest.

The boundary registers launch on the rising edge of ``clk_half``. ``out_clk`` is ``clk_half`` forwarded
through a pad of the same type as the data pads, and the host captures ``out_data``, ``out_valid`` and
``out_frame`` on the next rising edge of ``out_clk``, one period of 17.39 ns later. With the output delay of
8 ns, 9.39 ns remain for the path from the ``clk_half`` edge through the boundary register and the pad.

``out_data`` keeps its last value in cycles without a byte, so the pads toggle only when bytes are sent.

The unit clock may stop only while ``idle`` is high, that is while the FIFO is empty, no frame or record is in
progress, ``rec_pop`` is low and the registered selection holds no byte. The boundary registers run on the
ungated ``clk_half``, so a selection frozen with a byte in it would be sent again in every slot.

Reset
-----

The core reset clears the FIFO, the frame and record counters and the boundary registers, so ``out_valid`` is low
while it is asserted. The register file starts the core reset only at a ``clk_core`` edge at which ``clk_half``
rises, so the asynchronous clear of the boundary registers follows a launch edge, and the outputs change only in
the period that the host captures at the next rising edge of ``out_clk``. The path from that edge through the clear
pins to the pads must end within the 9.39 ns left by the output delay. The functional constraints give it these
two core periods for setup and the launch edge for hold, and a timer sees it only with preset and clear arcs
turned on. A frame or record in progress when the reset is asserted stops short, and the host sees the next
``out_frame`` begin a new frame or record. The first frame byte or record after the reset is taken in the first
slot in which it is offered.
