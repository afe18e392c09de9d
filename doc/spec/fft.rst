FFT
===

The FFT is a 512-point radix-2 decimation-in-frequency transform built as a single-path delay feedback
pipeline of nine stages. Stage ``s`` holds a delay line of ``L = 2^(9-s)`` samples: 256 in ``u_delay1``,
128 in ``u_delay2`` (two samples a word), 64 in ``u_delay3`` (one sample a word, upper half unused) and 63
in flip-flops for stages 4 to 9. Every stage but the last is followed by a twiddle multiplier. Stages 1 to 6
use a general complex multiplier of two 16 x 16 bit products, shared over the two cycles of the slot.
Stages 7 and 8 use only the factors of index 0, 64, 128 and 192 and multiply by the constants 23170 and
32767 instead. The pipeline advances by one sample for each ``ch_valid`` and stands still in empty slots.

Ports
-----

========================= ====== ===============================================================
Port                      Dir    Description
========================= ====== ===============================================================
``clk``, ``rst_n``        in     Core clock and core reset
``phase``                 in     Slot phase
``restart``               in     Datapath restart, phase 0
``scan_en``               in     Test enable of the delay line clock gates
``scale[8:0]``            in     Bit ``s-1`` halves the butterfly outputs of stage ``s``
``ch_valid``              in     Input sample present, phase 0 only
``ch_i``, ``ch_q``        in     16-bit input, frame position ``n'`` = ``ch_branch``
``ch_branch[8:0]``        in     Position of the sample in its frame
``ch_live``               in     Liveness of the sample
``bin_valid``             out    Output present, phase 0 only
``bin_i``, ``bin_q``      out    16-bit output
``bin_index[8:0]``        out    Bin ``c = bitrev9(m)`` of output item ``m``
``bin_live``              out    1 for every item of a frame whose 512 inputs were live
``bin_last``              out    1 on item ``m = 511``
``bist_*``                       Memory test port of ``u_delay1``, ``u_delay2``, ``u_delay3``
========================= ====== ===============================================================

Numerics
--------

The frame is ``x[n']`` for ``n' = 0`` to 511. For stage ``s = 1`` to 9, ``L = 2^(9-s)``, every group ``g``
and ``j = 0`` to ``L-1``::

   a = x[g*2L + j]              b = x[g*2L + j + L]
   sum = a + b                  diff = a - b                 (17 bits, each component)
   if scale[s-1]:  sum = (sum + 1) >>> 1,  diff = (diff + 1) >>> 1
   sum = sat16(sum)             diff = sat16(diff)
   x[g*2L + j] = sum            x[g*2L + j + L] = tw(diff, j * 2^(s-1))

``tw(v, 0) = v``. For ``k`` from 1 to 255::

   wr = floor(32767 * cos(2*pi*k/512) + 0.5)
   wi = floor(-32767 * sin(2*pi*k/512) + 0.5)
   re = sat16((vr*wr - vi*wi + 16384) >>> 15)
   im = sat16((vr*wi + vi*wr + 16384) >>> 15)

With scaling the butterfly outputs never saturate. Without it they do at full scale, and the twiddle
outputs can saturate in either case because ``|w|`` reaches 32767 on both axes. The final array leaves in
index order ``m = 0`` to 511, and item ``m`` is bin ``c = bitrev9(m)``.

================= ====== ==================================================================
Value             Bits   Format
================= ====== ==================================================================
Sample            32     ``[15:0]`` real, ``[31:16]`` imaginary, two's complement
Delay word 1      32     one sample
Delay word 2      64     samples of even position in ``[31:0]``, odd in ``[63:32]``
Delay word 3      64     one sample in ``[31:0]``, ``[63:32]`` written as zero
Twiddle factor    32     ``[15:0]`` wr, ``[31:16]`` wi
================= ====== ==================================================================

The factors come from ``rtl/twiddle_rom.sv``, which ``python3 scripts/gen_twiddle.py`` writes and
``python3 scripts/gen_twiddle.py --check`` compares. The script fails when a value lies within 1e-6 of a
rounding tie. Index 0 bypasses the multiplier, since the factor 32767 would not return the sample itself. For
index 0 the multiplier inputs are held at zero, and in stages 7 and 8 each constant product takes its operand
only in its own quadrants, so that products whose result is not used do not switch.

Stage schedule
--------------

A sample reaches stage ``s`` in the phase 0 cycle ``T`` and its data is read in ``T+1``.

===== ===== ==================================================================================
Cycle Phase Action
===== ===== ==================================================================================
T     0     Frame position registered
T+1   1     Butterfly on the sample and the delay line output, twiddle factor looked up,
            result registered, delay line read for the next sample
T+2   0     Feedback value written to the delay line, real products
T+3   1     Imaginary products, real part rounded and saturated
T+4   0     Imaginary part rounded and saturated, the sample reaches stage ``s+1``
===== ===== ==================================================================================

In the first half of each block of ``2L`` (position below ``L``) the delay line output leaves the stage and
the new sample is stored. In the second half the butterfly combines them, the sum leaves and the difference
is stored. The twiddle index is ``j * 2^(s-1)`` for an item taken from the delay line and 0 for a sum.

Each stage takes 4 cycles and the last stage 2, so the cycle latency is 34 cycles (17 slots). Besides that,
the single-path structure delays the data by 511 samples: item ``m`` of a frame leaves with the input of
frame position ``m - 1`` of the next frame (item 0 with position 511 of its own frame), 17 slots later.
The last bins of a frame therefore wait until the next frame arrives.

Delay line memories
-------------------

A memory stage reads the word of the next sample in phase 1 (T+1) and writes the feedback value of the
current sample in the following phase 0 (T+2), so each macro sees at most one read and one write per slot.
Read data is registered every cycle straight from the macro output, and the macro holds it until the next
read. The write of a sample lands at its own address one cycle after the read of the next address, and
an address is read again only ``L`` samples later, so no read can meet a pending write and no forwarding
is needed. ``u_delay2`` is read after every odd sample (the word of the next pair) and written after every
odd sample with the staged even value.

Stages 4 to 7 keep their delay lines in addressed words of flip-flops. A pointer counts butterfly cycles
modulo ``L``, and in each butterfly cycle the word at the pointer is read and the feedback value is written
into the same word, behind that word's own clock gate. The word read was written ``L`` butterfly cycles
earlier, as in a shift register, but only one word is clocked per sample. Stages 8 and 9 (``L`` of 2 and 1)
shift their delay lines on a clock gated by the butterfly cycle.

Frame alignment, restart and live
---------------------------------

A sample with ``ch_branch = 0`` marks the frame start, and the mark travels with it through the pipeline.
Each stage takes the marked sample as position 0 of its block, and the output counter takes it as item 1.
The frame position of every stage therefore follows ``ch_branch``, and after a restart the first frame
starts at ``n' = 0`` with the channelizer's sample 0.

Only the input of position 511 carries liveness into the pipeline, and it reaches the output as item 0 of
its frame. ``bin_live`` is that value for items 0 to 511 of the frame. Because ``ch_live`` of position 511
implies the 511 samples before it were live and contiguous, this is the liveness of the whole frame.

A restart clears ``bin_live``, the liveness in flight in every stage and the frame in progress at the
output. Items that the output presents in the cycle of the restart pulse keep their value. The frame cut
short leaves its remaining bins with ``bin_live`` low, and the next live frame starts at ``bin_index`` 0.
