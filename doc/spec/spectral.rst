Spectral update
===============

The spectral update unit (``spectral_update``, instance ``u_spectral``) takes one power item per channel slot
from the power stage and keeps three per-bin memories: the Welch sums, the max-hold codes and the noise floor
estimates. For every bin of a live spectrum it sends one detection item to the labeler, and on the spectra that
close or open a Welch period it produces the spectrum and max-hold frames for the output port. The frame
header is produced by the unit itself, so the byte stream that it hands to the output port is complete.

Each memory is a single-port macro that is read and written once per slot. The read of bin c and the write of
the bin before it alternate within the two cycles of the slot, and a bin comes back only 512 slots (1,024
cycles) later, so a read can never meet a pending write of the same bin. Read data goes from the macro output
straight into a register. No path in the unit has a multicycle exception.

Ports
-----

All ports are in the ``clk_core`` domain. Streams carry at most one item per slot, and their valid is high
only in a cycle with ``phase`` low.

==================== ===== ======================================================================
port                 dir   function
==================== ===== ======================================================================
``clk``              in    unit clock, behind the unit's coarse clock gate
``rst_n``            in    core reset, active low
``scan_en``          in    test enable of the unit's fine clock gate
``phase``            in    slot phase, low in the first cycle of each slot
``restart``          in    datapath restart, a one-cycle pulse with ``phase`` low
``welch_log2``       in    WELCH register, log2 of the Welch length N
``thresh``           in    THRESH register, detection offset in code steps
``floor_up``         in    FLOOR_STEP[15:0], floor step up, 8.8 code steps
``floor_down``       in    FLOOR_STEP[31:16], floor step down, 8.8 code steps
``detect_en``        in    CTRL.detect_en
``pwr_valid``        in    power item present
``pwr_value[30:0]``  in    power p of the bin
``pwr_code[7:0]``    in    log code of p
``pwr_index[8:0]``   in    bin c
``pwr_live``         in    the item belongs to a live spectrum
``pwr_last``         in    last item of the spectrum
``det_valid``        out   detection item present
``det_bit``          out   the bin is detected
``det_index[8:0]``   out   bin c
``det_row[15:0]``    out   row number of the spectrum
``det_last``         out   last item of the row
``fb_valid``         out   frame byte present
``fb_data[7:0]``     out   frame byte
``fb_start``         out   first byte of a frame (its type byte)
``row[15:0]``        out   row number of the latest live spectrum, read as ROW
``bist_*``           in    memory BIST bundle, macros in the order Welch, max-hold, floor
``bist_dout0..2``    out   read data of the Welch, max-hold and floor macros
==================== ===== ======================================================================

Memories
--------

All three memories are addressed by the FFT bin c.

============== ==================== ============================================================
instance       wrapper              word contents
============== ==================== ============================================================
``u_welch``    ``sram_512x32``      Welch sum W, 32 bits
``u_maxhold``  ``sram_512x16``      max-hold code M in bits 7:0, bits 15:8 written as zero
``u_floor``    ``sram_512x32``      floor F in bits 15:0 (8.8 code steps), bits 31:16 written as zero
============== ==================== ============================================================

Update of one bin
-----------------

Let N = 2^WELCH and let k be the index of the spectrum within its Welch period (0 to N-1). For each item of a
live spectrum the unit computes, from the power p and its code ``code = logc(p)``:

- q = p >> 7, the top 24 bits of the power.
- Welch: W' = q when k = 0, otherwise W' = W + q. Because q is below 2^24 and N is at most 256, the sum
  never overflows 32 bits.
- Max-hold: M' = code when k = 0, otherwise M' = max(M, code).
- Floor, with fi = F >> 8: on the first spectrum after a restart F' = code << 8. Otherwise F' = min(F + up,
  65535) when code > fi, and F' = max(F - down, 0) when it is not.
- Detection: det = 0 on the first spectrum after a restart. Otherwise det = detect_en and (code > fi +
  thresh), a 9-bit comparison without wrap.

The log code of a power value x is 0 for x = 0. Otherwise it is 8e + f, where e = floor(log2 x) and f is the
three bits just below the leading one, padded with zeros when e < 3.

The first-write rule keeps unknown or stale contents out of every result. The Welch and max-hold words are
not read at k = 0, except that the max-hold word is read when the max-hold frame is due. The floor word is not
read on the first spectrum after a restart. Contents are never reset, and after power-up or a memory BIST run
every word is written before it is first read.

Detection items are sent for every bin of a live spectrum in FFT output order, also while ``detect_en`` is
low, when ``det_bit`` is 0. ``det_last`` is set on the item of FFT output index 511. Items of spectra that are
not live update nothing and send nothing.

Rows and Welch periods
----------------------

A row is one live spectrum. ``det_row`` and ``row`` carry a 16-bit count of live spectra since the core
reset, wrapping, so the first live spectrum after a core reset is row 0. A restart without a core reset does
not change the count.

The first live spectrum after a restart has k = 0 and is the first spectrum of a period. WELCH is sampled at
the first item of every spectrum with k = 0 and holds for that whole period. A write to WELCH during a period
therefore takes effect with the next period. Values below 3 are taken as 3 and values above 8 as 8.

Frames
------

Two kinds of frame are produced. Each is a three-byte header followed by 512 data bytes.

===== ========================= ===========================================================
byte  content                   remark
===== ========================= ===========================================================
0     type                      0x01 spectrum frame, 0x02 max-hold frame
1     row[7:0]                  row of the spectrum during which the frame is produced
2     row[15:8]
3+j   data byte j               bin c = bitrev9(j), that is FFT output order
===== ========================= ===========================================================

Which spectrum produces a frame:

============================================ ================= ==========================================
spectrum                                     frame             data byte for bin c
============================================ ================= ==========================================
k = N-1                                      spectrum (0x01)   logc((W' >> WELCH) << 7), the period mean
k = 0 after a complete period                max-hold (0x02)   M before its update, the period maximum
k = 0 as the first spectrum after a restart  none
any other k                                  none
============================================ ================= ==========================================

The max-hold frame of a period is therefore produced during the first spectrum of the next period, and its
row field is that spectrum's row, one more than the row of the spectrum frame of the same period. No max-hold
frame is produced before one complete period has passed after a restart. Because N is at least 8, the two
frames of a period leave back to back and at least six spectra without a frame follow them.

The byte stream to the output port carries at most one byte per slot, header bytes included. The header of a
spectrum frame takes the three slots before its first data byte, which are free because the preceding spectrum
produces no frame. Max-hold data bytes are delayed by three slots more than spectrum data bytes, so that a
max-hold header follows the last byte of the spectrum frame without overlap even when items arrive in every
slot. A frame is always exactly 515 bytes.

Timing
------

In the table, cycle t is the ``phase`` low cycle in which the item of bin c arrives.

========= ======= =====================================================================
cycle     phase   action
========= ======= =====================================================================
t         0       item accepted, reads of bin c requested
t+1       1       macros drive the read data, registered at the end of the cycle
t+2       0       update computed, reads of the next bin requested
t+3       1       writes of bin c
t+4       0       ``det_valid`` for bin c, type byte of a spectrum frame when c opens one
t+10      0       data byte of a spectrum frame, type byte of a max-hold frame when c opens one
t+16      0       data byte of a max-hold frame
========= ======= =====================================================================

The header bytes of a frame are sent in the three slots before its first data byte.

Restart
-------

``restart`` marks the next live spectrum as the first one, sets k to 0 and clears any pending max-hold
frame. Live items are then refused until an item that is not live has been seen. The channelizer keeps its
live flag low for 1,536 samples after a restart, so the first live spectrum after it is taken from its first
bin, and the tail of a spectrum cut by the restart is never taken.

A live spectrum that the restart cuts is completed by the unit itself. From the slot after the restart it
sends one empty item per slot for the remaining bins: each has ``det_bit`` 0, the bin index in FFT output
order and ``det_last`` on the last one, and, if the spectrum produces a frame, a data byte of 0x00. Empty
items change no memory. The output port therefore always receives whole frames, and the labeler abandons the
cut row (see Labeler, Restart). The cut spectrum keeps the row number that it took at its first item, so the
first live spectrum after the restart is numbered one higher, and ``row`` reads the number of the cut spectrum
until then.

A core reset clears every register of the unit. A frame or row in progress is abandoned, since the output
port and the labeler are reset together with it.

Clock gating
------------

The unit runs behind its coarse gate in ``som_core``. The registers of the period state and the row counter
load only at restarts and at the first and last item of a spectrum, and sit behind one fine gate
(``u_state_gate``) whose test enable is ``scan_en``.

Checks in the RTL
-----------------

The RTL asserts that input items arrive only in a cycle with ``phase`` low, that a spectrum starts at bin 0, and
that the frame byte stream never has a header byte and a data byte, or two data bytes, in the same slot. The
memory wrappers assert that no macro is enabled without an access.