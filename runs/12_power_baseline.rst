Power baseline of revision 2.0
==============================

Revision 2.0 is to lower full-load power while every output stays bit-exact with release 1.2. This record takes
the busy-band standard-cell power of the tree's fresh layout apart by cause and ranks the changes that could
lower it. It recommends and changes nothing. Every figure comes from run 29, ``make signoff`` in a clean clone of
commit 96e38c7, and from ``make power-baseline`` run afterwards in the same clone on run 29's layout, activity
files and power report dump. The full tables are in ``runs/power/baseline.rst``.

.. code-block:: text

   make -j 2 -o <results>/6_final.def -o <results>/6_final.v -o build/layoutchecks/activity/busy_band.saif \
     -o build/layoutchecks/activity/idle.saif -o build/layoutchecks/activity/spectrum_only.saif power-baseline

   power baseline: layout step wrote placement.tsv, slack.tsv and layout.facts.tsv in build/power_baseline
   power baseline: PASS, tables in runs/power/baseline.rst

Here ``<results>`` is the clone's ``build/flow/results/ihp-sg13g2/som_chip/base`` as an absolute path. The
``-o`` options keep make from rebuilding the layout and the activity files, so only the four dump sessions (three
workloads and the layout) and the table script ran, in 3 minutes. The tables name commit ``96e38c7-dirty``,
because run 29's own checks had rewritten the committed power reports in the clone before this step.

Method
------

Power is that of the power report: OpenSTA's power of every instance with the typical libraries (1.20 V, 25 C)
on the slow-corner extraction, with the register clock pins measured in a second pass in which every other pin of
the registers is held still. The activity comes from gate-level simulations of run 29's final netlist (busy-band
369.1 us or 42,455 cycles, spectrum-only 276.1 us, idle 202.7 us). A register's clock edges are half the toggles
of its clock net and its changes are the toggles of its output, so the share of edges at which a register holds
its value is measured for every register. A gate's enable duty is its output edges over its input edges. The
simulation has no delays and so no glitches, which makes the power of combinational logic, the multipliers
included, a lower bound.

The savings are estimates. A register that a new gate stops saves its clock pin (31.7 fJ an edge) and its share
of the leaf buffer (14.2 fJ an edge) at each removed edge, and each new gate costs what a delay line word gate
costs at the same input clock (17.9 fJ an input edge). The new enables are not in the netlist. A takes the duty of
the unit's valid register, B the duty of the macro's read enable and C twice the sample rate. R and L take the
change rate of the busiest bit, so their savings are upper bounds. Where banks share an enable they would share a
gate, so the gate counts of A, R and L are upper bounds and their savings slightly low. D takes the multipliers'
power in the share of cycles without a sample, E the measured data-input power of the delay line words, and F a
clustering model of the clock leaves that counts no change above the leaves. Slacks are OpenSTA's setup slacks at
the slow corner on the flow's extraction. They rank paths and are not the sign-off's slacks.

Full load by cause
------------------

.. table:: Standard-cell power by cause, mW (run 29)

   ============================================================  =========  =============  =====  =======
   Cause                                                         Busy-band  Spectrum-only   Idle  Share %
   ============================================================  =========  =============  =====  =======
   Register clock pins, edges at which the output changes            1.739          1.699  0.005      3.6
   Register clock pins, edges at which the output holds             10.375          8.930  0.441     21.7
   Registers below fine gates, data inputs, outputs, leakage         3.097          2.838  0.008      6.5
   Other registers, data inputs, outputs, leakage                    8.533          8.456  0.022     17.8
   Clock network, trunks and ungated trees                           1.046          1.039  0.808      2.2
   Clock network, unit gates and their trees                         8.881          7.250  0.014     18.5
   Clock network, fine gates and their trees                         0.834          0.535  0.024      1.7
   Twiddle multipliers, stages 1 to 6                                3.597          3.561  0.002      7.5
   Twiddle constant products, stages 7 and 8                         0.704          0.717  0.000      1.5
   Channelizer multipliers                                           1.688          1.687  0.000      3.5
   Power unit squarer                                                0.160          0.150  0.000      0.3
   SRAM input logic and hold cells                                   0.536          0.505  0.065      1.1
   Other logic, FFT                                                  4.226          4.259  0.002      8.8
   Other logic, labeler                                              0.800          0.427  0.597      1.7
   Other logic, other units                                          1.680          1.657  0.219      3.5
   Standard cells                                                   47.896         43.710  2.207    100.0
   ============================================================  =========  =============  =====  =======

Register clock pins take 12.11 mW, 10.38 mW of it at edges where the output holds. With the clock network they
take 22.88 mW, 48% of the standard cells, and the multipliers take 6.15 mW. Of the 3.10 mW on the data side of
the registers below fine gates, 2.18 mW are the delay line words of FFT stages 4 to 7. Each line's write bus
reaches every word's data input at every sample (0.18 to 0.22 toggles a bit and cycle), while one word a sample is
clocked.

Register clock pins and gates
-----------------------------

.. table:: Register clock pins and clock network by unit, busy-band, mW (run 29, top entries)

   =================  =========  =========  =============  ==========  ================  =============
   Unit               Registers  Edges per  Edges without  Clock pins  Of which without  Clock network
                                 cycle      change %                   change
   =================  =========  =========  =============  ==========  ================  =============
   FFT                     3734      0.461           80.5       5.964             4.846          4.518
   Labeler                 5168      0.079           98.3       1.641             1.618          1.967
   Channelizer              586      0.951           77.8       1.979             1.581          1.384
   Spectral update          342      0.857           93.0       1.177             1.108          0.895
   Power calculation        145      0.951           88.6       0.552             0.499          0.333
   All units              11815      0.281           84.1      12.114            10.375         10.760
   =================  =========  =========  =============  ==========  ================  =============

.. table:: Clock gates, enable duty against the changes of their registers, busy-band (run 29, top entries)

   ============================  =====  =========  =============  ===================  =============
   Gate                          Gates  Registers  Enable duty %  Register changes an  Clock pins mW
                                                                   input edge %
   ============================  =====  =========  =============  ===================  =============
   ``u_gate_fft``                    1       1718           95.1                 17.6          5.687
   ``u_gate_channelizer``            1        586           95.1                 21.1          1.979
   ``u_gate_labeler``                1        425           95.3                  1.5          1.616
   ``u_gate_spectral``               1        309           95.1                  6.6          1.182
   ``u_gate_power``                  1        145           95.1                 10.9          0.552
   FFT stage 4 to 7 word gates      60       1920    1.3 to 10.3           0.5 to 3.8          0.158
   FFT stage 8 and 9 line gates      2         96           41.2         15.0 to 17.1          0.119
   ============================  =====  =========  =============  ===================  =============

The unit gates are open in 95% of the cycles, while the registers right below them change at 1.5% (labeler) to
21% (channelizer) of the edges. The datapath registers below them see every edge of their unit (0.951 a cycle)
and load at most once a sample (0.392 samples a cycle in this window). Most hold an RTL enable, which synthesis
keeps as a selection before the data input. The fine gates work as intended, and the label table gates open in at
most 0.1% of the cycles. Every datapath enable is a valid pulse in one phase of the slot, so a gate on that enable
is phase-aware by itself. The banks that lose the most at edges without change are ``product_b`` (0.553 mW) and
``product_a`` (0.444 mW) of the general twiddle stages, ``write_data`` of FFT stages 1 to 3 (0.480 mW),
``delayed_word`` of the same stages (0.408 mW) and the twiddle factors ``factor_re`` and ``factor_im`` (0.308 and
0.307 mW).

Products
--------

.. table:: Twiddle and channelizer products, busy-band (run 29)

   ================  ====  =============  ============  ========  ==============  ==============  =============
   Product           Bits  Clock pins mW  Identity %    Unused %  Operand         Coefficient     Multiplier mW
                                                                  toggles         toggles
   ================  ====  =============  ============  ========  ==============  ==============  =============
   Twiddle 1 to 6     384          1.333  44.6 to 60.5      17.6  0.163 to 0.167  0.069 to 0.101          3.598
   Twiddle 7 and 8     42          0.128                    17.6  0.163 to 0.169                          0.704
   Channelizer taps   112          0.334                    17.6           0.188           0.079          1.688
   Power squarer       32          0.135                     0.0           0.166                          0.160
   ================  ====  =============  ============  ========  ==============  ==============  =============

A sample with twiddle index 0 holds the general multipliers' inputs at zero, and 44.6% (stage 1) to 60.5%
(stage 6) of the samples are such identity samples. A product is used in the two cycles of a slot that carries a
sample. In the other 17.6% of the clocked cycles the slot phase still swaps the operands, so the twiddle and
channelizer multipliers compute products that nothing uses. The squarer selects its operand with the valid and
stays still. The product registers have no enable and take every edge of the unit clock, at which 53% (channelizer)
to 80% (``product_b``) of them hold their value.

Clock tree
----------

.. table:: ``clk_core`` tree by level from the pad, busy-band (run 29, levels grouped)

   ========  ===============================  =====  =====  =====
   Levels    Buffers, inverters, clock muxes  Gates  Sinks  mW
   ========  ===============================  =====  =====  =====
   1 to 10                               212     14    379  0.719
   11 to 14                              312    181         2.763
   15                                    650     73    361  1.967
   16                                   2913      5  10192  4.362
   17                                    204           805  0.935
   ========  ===============================  =====  =====  =====

.. table:: Clock leaves as built and reclustered by the model, busy-band (run 29)

   =============  =====  ==============  =======  =======  ================================
   Leaves         Count  Sinks per leaf  Wire pF  Leaf mW  Saving against the model at 60 um
   =============  =====  ==============  =======  =======  ================================
   As built        3305            3.61    18.64    6.066
   Model, 60 um    2787            4.28    15.77    5.402                             0.000
   Model, 100 um   2037            5.85    18.04    4.855                             0.547
   Model, 150 um   1723            6.92    19.55    4.709                             0.693
   =============  =====  ==============  =======  =======  ================================

Level 16 holds the leaves of the unit gates and takes 4.36 mW. The leaves hold 3.6 sinks on average against the
fan-out limit of 8, because the tree builder's 60 um cluster diameter binds. The model clusters the sinks of each
tree by position and prices wire at 0.135 fF/um, the built leaves' extracted figure. At 60 um it already finds 518
fewer leaves than were built, so a wider diameter is judged against the model's own 60 um result.

SRAM side and pads
------------------

The standard-cell side of the twelve macros takes 3.11 mW at busy-band: 1.50 mW in 815 read data registers,
1.08 mW in 263 address, data and enable registers, 0.42 mW of input logic and 0.12 mW in 561 hold cells. Read
data registers with an enable of their own (the spectral update's) count with their unit. The
address pins toggle 0.18 to 0.26 times a bit and cycle (0.39 at the coefficient memory) against 0.39 to 0.78
accesses a cycle, so holding addresses between accesses would save little. The macros take 18.51 mW, from the
kit's typical macro models, an estimate. The pads take 10.57 of 76.98 mW at busy-band (13.7%), 7.11 mW of it in the
``out_clk`` pad, 12.4% at spectrum-only and 76.7% at idle.

Candidates
----------

The ratio is spectrum-only over busy-band standard-cell power after the change, against 91.3% before it. Each
saving is taken with each workload's own activity. The slack is the worst setup slack now on the paths that the
change touches: from the enables, into the word registers or the product registers, on the read paths, or through
``product_b``.

.. table:: Candidates for revision 2.0 ranked by full-load saving, mW (run 29)

   ===  ====================================  ======  ========  ======  =======  ======================  ===============  ========  =========
   Key  Change                                Saving  Saving    Busy    Ratio    Cells                   Slack ns         Risk      Bit-exact
                                              busy    spectrum  after   after %
   ===  ====================================  ======  ========  ======  =======  ======================  ===============  ========  =========
   A    gates on datapath enable banks         4.043     4.202  43.854     90.1  +101 gates, 1,515 bits  +1.341 enables   moderate  yes
   L    gates on rare detection banks          1.842     0.087  46.054     94.7  +25 gates, 348 bits     not traced       low       yes
   E    delay line write bus held              1.491     1.544  46.405     90.9  +448 AND gates          +1.048 words     low       yes
   B    read registers after reads only        1.057     1.097  46.839     91.0  +8 gates, 328 bits      +0.953 reads     moderate  yes
   D    operand select held when empty         1.052     1.131  46.844     90.9  about +2 a multiplier   +0.507 select    high      yes
   F    clock leaves within 100 um             0.547     0.367  47.349     91.5  750 leaves fewer        skew, insertion  moderate  yes
   R    gates on other rare banks              0.533     0.611  47.363     91.0  +6 gates, 90 bits       not traced       low       yes
   C2   product_b held over identity           0.531     0.543  47.365     91.1  about +198              +1.667 through   low       yes
   C    products clocked when used             0.507     0.564  47.389     91.0  +10 gates, 628 bits     +1.341 enables   low       yes
   all  every candidate above                 11.272     9.884  36.624     92.4                                                     yes
   X1   radix-2^2 order, out of 2.0            2.465     2.466  45.431     90.8  fewer                                              no
   X2   multiply by -j as a swap, out of 2.0   0.176     0.179  47.720     91.2  fewer                                              no
   ===  ====================================  ======  ========  ======  =======  ======================  ===============  ========  =========

- A gates the enable banks of the FFT, channelizer, power and spectral units on their own valid. It also removes
  about one logic cell a bit, the enable selection. Each gate stands a tree of its own below the unit gate, so it
  must meet its setup earlier by that tree's insertion.
- L gates the labeler and event queue banks that load at row ends or per event. It lowers full load only, which
  raises the ratio.
- E puts an AND gate on each bit of the write bus of FFT stages 4 to 6 for each group of four words, enabled from
  the line's pointer, so that only the group being written sees the bus. It adds one level before the word
  registers.
- B clocks ``delayed_word`` of FFT stages 1 to 3, the channelizer's taps and coefficient words only in the cycle
  after a read of their macro. It relies on the macro holding its output between reads, which a simulation with
  the kit's model must show, because equivalence compares the macros at their pins.
- D holds the multipliers' operand select in slots without a sample. The select ``arith_phase`` starts the
  worst path between registers in this layout (into ``product_a`` of twiddle stage 2, +0.507 ns), so the held
  select must stay a register of the same fan-out.
- F widens the tree builder's cluster diameter, a layout change alone that must hold insertion delay and skew
  (2.832 ns and 0.272 ns in run 29). The 750 leaves are counted against the model at 60 um.
- R gates the SPI coefficient staging and a few spectral and frame registers. C2 holds ``product_b`` over identity
  samples while the combine adds zero, so the rounding sees the same operands. C clocks the product and pair sum
  registers only in the two cycles of a slot that carries a sample.

The row of all candidates multiplies the duties of C and C2, which share registers, and scales F by the leaf
power that the gates leave. It takes full load from 47.90 to 36.62 mW. No bit-exact candidate takes the
spectrum-only ratio below 90.1% (A), and all of them together give 92.4%, because each lowers power that both
workloads spend. The spectrum-only limit stays in ``signoff/pending``, as run 29's own checks show:

.. code-block:: text

   power: FAIL spectrum_only takes 91.3% of the busy-band power, limit 70%

X1 and X2 move rounding points and are out of revision 2.0. Their figures are rough: half the power of the
general stages' multipliers and product registers for a radix-2^2 order, and a quarter of the constant stages'
multipliers for a multiply by -j done as a swap.

The totals of run 29 differ little from those of the release 1.2 layout of run 25:

.. table:: Standard-cell power, release 1.2 layout against the fresh layout, mW

   =================  ================  ==============
   Workload           Run 25 (1.2)      Run 29 (fresh)
   =================  ================  ==============
   Busy-band                     47.74          47.896
   Spectrum-only                 43.45          43.710
   Idle                           2.33           2.207
   Spectrum-only %                91.0            91.3
   =================  ================  ==============

Not measured
------------

- The enable of a bank is not traced in the netlist, where synthesis merged the enable selection into the data
  logic. A takes the duty of the unit's valid register, and R and L the busiest bit's change rate.
- No new gate or tree exists yet. They are priced from the word gates, and a gated bank's leaf buffers are taken
  to follow its registers.
- Glitch power, since the simulation has no delays. The multiplier figures and the saving of D are lower bounds.
- The activity files hold totals over each window and no joint statistics, so the identity share and the sample
  rate are taken as independent, and the empty-slot switching of D is a share of the total.
- The busy-band window carries 0.392 samples a cycle with the datapath clock enabled in 95.1% of the cycles. At
  the full input rate of 0.435 samples a cycle, C and D would save less.
- Cell counts are estimates. No candidate was synthesized, laid out or simulated.
- The idle workload appears in the cause table only. Its candidate savings were not taken.
