Labeler
=======

The labeler groups detected pixels of the time-frequency plane into events. A row is one live spectrum, and
its 512 pixels are the detection bits of its bins. The labeler stores each row as it arrives, scans it one
pixel per slot in frequency order, joins each set pixel to its 8-neighbours in the same and the previous row
through a union-find table, and sends a 64-bit record to the event queue when an event ends. The module
``labeler`` holds the row register, the scan pipeline, the previous-row memory and the sweep. The module
``label_table`` holds ``OPEN_LABELS`` entries (module ``label_entry``), the find hop and the statistics reads.

Channels are numbered in frequency order, f = c XOR 256 for FFT bin c, so that a signal across the band
centre stays one event. Row numbers are the ``det_row`` values of the rows as received.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - gated core clock, core reset
   * - ``scan_en``
     - in
     - test enable of the fine clock gates
   * - ``phase``
     - in
     - slot phase from ``som_core``
   * - ``restart``
     - in
     - datapath restart pulse
   * - ``detect_en``
     - in
     - ``CTRL.detect_en``
   * - ``det_valid``, ``det_bit``, ``det_index[8:0]``, ``det_row[15:0]``, ``det_last``
     - in
     - detection stream, one item for each bin of a live spectrum in FFT output order
   * - ``ev_valid``, ``ev_record[63:0]``
     - out
     - record stream to the event queue, ``ev_valid`` in phase-0 cycles only
   * - ``pixel_dropped``
     - out
     - one-cycle pulse for each pixel dropped at a full table
   * - ``labels_used[7:0]``
     - out
     - valid table entries, roots and children
   * - ``idle``
     - out
     - the labeler may lose its clock while ``detect_en`` is low
   * - ``bist_*``
     - in, out
     - BIST port of ``u_prev_row``

Row register
------------

The row register has two halves of 512 bits, indexed by bin c. One half is filled from the detection stream
while the other is scanned. A row starts with the item of bin 0, which is the first item of a spectrum in FFT
output order. That item clears the half being filled and writes its own bit. Each later item writes its bit
until the item with ``det_last``, which completes the row. The row is then waiting for the scan, with the
``det_row`` of its last item as its number, and the next row fills the other half. Items outside a row are
ignored, a new bin-0 item abandons a row that has not completed, and a restart abandons the row being
received.

A bin-0 item whose half still waits for the scan or is being scanned is ignored with its whole row. This does
not happen in operation, because the scan of a row starts in the slot after its last item and takes 512 slots.

Scan schedule
-------------

The scan takes a waiting row in the phase-1 cycle of slot s, at the earliest in the slot of the row's last item
and at the earliest in the slot in which the previous scan reads its pixel 511. Pixel f is read from the row
register in slot s + 1 + f, so rows that arrive back to back are scanned back to back and row boundaries add
no slot. An empty row that follows a restart (see Restart) is taken in the same way, after the rows that were
complete at the restart.

Each pixel passes through a pipeline of fixed slots, and no stage ever stalls.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Slot
     - Phase
     - Action for pixel f
   * - s + 1 + f
     - 0
     - read the previous-row label at f
   * - s + 3 + f
     - 1
     - decode the neighbours, using the label of pixel f - 1 found in phase 0 of the same slot
   * - s + 4 + f
     - 0
     - find hop: parent reads, merge, new label, seen bits
   * - s + 4 + f
     - 1
     - write the label of pixel f to the previous-row memory, read the statistics of the roots
   * - s + 5 + f
     - 0
     - merge and write the statistics, make a wrap record

Consecutive pixels depend on each other only in the ways listed below. Each is met by the schedule itself,
so the scan has no stall and no forwarding register.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Dependency
     - How it is met
   * - left label of pixel f from the find of pixel f - 1
     - the find result is registered in phase 0 and used by the decode in phase 1 of the same slot
   * - parents changed by the merge of pixel f - 1
     - written at the end of that find, one cycle before the next find
   * - statistics of a root written for pixel f - 1 and read for pixel f
     - written in phase 0 of slot s + 4 + f and read in phase 1 of the same slot
   * - free entry for a new label
     - the lowest free entry is registered in every cycle, so the find of pixel f sees the allocation of
       pixel f - 1 and the frees of the sweep up to the slot before
   * - a wrap record and a sweep record in one slot
     - the sweep waits one slot (see Sweep)

Previous-row memory
-------------------

The 512-word memory ``u_prev_row`` (``sram_512x16``) holds the label of each pixel of the last scanned row.
Bit 15 is set when the pixel has a label, and the low bits hold the label, which was a root when it was
written. Labels are read in phase 0 and written in phase 1, so the single port never sees two accesses in one
cycle, and the read of position f for a row comes at least 509 slots after the write of position f for the row
before.

A row with no set pixel writes nothing, and the next row then treats its previous row as empty. Reads are
made only for a row that has a set pixel and whose previous row had one. The memory is not reset, and it is
never read before it was written in the same run of rows.

Neighbours and merges
---------------------

The neighbours of pixel f are up-left (f - 1), up (f) and up-right (f + 1) in the previous row and left (f - 1)
in the same row. Up-left is absent at f = 0, up-right at f = 511 and left at f = 0. The three previous-row
neighbours are absent when the previous row is treated as empty. The left neighbour is the root found for
pixel f - 1. A set pixel takes the first action in the table whose condition holds.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Labels present
     - Action
   * - up
     - join the root of up
   * - up-right and left
     - merge the root of up-right into the root of left
   * - up-right and up-left
     - merge the root of up-right into the root of up-left
   * - up-right
     - join the root of up-right
   * - left
     - join left
   * - up-left
     - join the root of up-left
   * - none
     - take a new label

Up covers the other neighbours, because they touch it and were joined to it when their own pixels were
scanned, so a pixel makes at most one merge. A merge of two labels that already have the same root is a join.
In a merge the root of the left-side label survives and the root of up-right becomes its child.

Label table
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the entry is in use
   * - parent
     - log2 of ``OPEN_LABELS``, rounded up
     - the root of the entry, itself for a root
   * - seen
     - 2
     - one bit for each row parity, set by a pixel of a row of that parity
   * - start row
     - 16
     - row of the first pixel of the event
   * - lowest channel
     - 9
     - smallest f of the event
   * - highest channel
     - 9
     - largest f of the event
   * - pixel count
     - 14
     - pixels of the event, saturating at 16,383

The statistics are meaningful in roots only. The table is kept flat, so every parent is a root and a find is
one hop, a parent read over all entries. In the cycle of a merge of root B into root A, every valid entry
whose parent is B takes A as its parent, B included. Each entry has two fine clock gates, one for its control
fields enabled by a write to them and one for its statistics enabled by the statistics write.

Scanned rows alternate between parity 0 and 1, counting every row that the scan takes, the empty rows of a
restart included. A pixel sets the bit of its row's parity on every entry that its action reads and on their
roots: for a join the label read and its root, for a merge both labels and both roots, and for a new label
the new entry.

A new label is the lowest-numbered free entry. It is valid, its own parent, with only the bit of its row's
parity set. An entry freed by the sweep in phase 0 of a slot can be taken by a new label from the next slot
on. When no entry is free, the pixel is dropped. It gets no label, it is no left neighbour of the next pixel,
``pixel_dropped`` pulses once, and the open events are kept.

Statistics
----------

The statistics of a join or merge are read in the phase-1 cycle after the find, from registered root
indexes, and written in the following phase-0 cycle. The next pixel reads them one cycle later, so a
following merge or sweep always reads the written value and no forwarding is needed. The same slot holds
the find of the next pixel, whose parent updates are independent of the statistics.

A merge of root B into root A gives the start row of greater age, where the age of a start row s in row r is
(r - s) mod 65,536. It gives the lower of the lowest channels, the higher of the highest channels and the sum
of the counts, saturated at 16,383. The pixel then lowers the lowest channel to f or raises the highest channel
to f where needed and adds one to the count, saturating. A new label starts with start row r, lowest and
highest channel f and count 1. The result does not depend on the order of several merges into one root.

An event lasts at most 65,535 rows, because a 16-bit start row cannot tell a longer age apart. When a join or
merge of a pixel in row r finds that either root has the start row r + 1 (mod 65,536), the event is closed in
place. Its statistics before this pixel, merged if the pixel merges, are sent as a record with end row
r - 1. The root stays open and restarts with start row r, channel range f to f and count 1.

Sweep
-----

After the find of pixel 511 of a row, a sweep walks the table, one entry in each phase-0 cycle, entry e in
the slot e + 1 after that find. It runs while the next row is scanned. For each valid entry:

* with both seen bits clear, the entry is freed, and if it is a root its record is sent with the end row
  set to the swept row's number minus one (mod 65,536),
* otherwise the bit of the swept row's parity is cleared.

A root that no pixel of the swept row touched cannot touch the next row, so it is closed. A child that no pixel
of the swept row read is freed, because the previous-row memory holds roots only and a child is referenced
only by the row after the one in which it was merged. The table therefore holds the open events and the
children of the last two rows, however long an event lasts. In a slot in which a wrap record is made, the sweep
waits one slot, so that at most one record is made in a slot. A sweep takes ``OPEN_LABELS`` slots and one
more for each wrap record, at most 384 slots, so it ends before the next row's sweep begins 512 slots after
its own.

Records
-------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:48
     - start row
   * - 47:32
     - end row
   * - 31:23
     - lowest channel f
   * - 22:14
     - highest channel f
   * - 13:0
     - pixel count, saturating at 16,383

A record made in phase 0 of a slot leaves as ``ev_valid`` in phase 0 of the next slot. Records leave in the
order in which they are made. The records of one sweep come in ascending entry order, and a wrap record comes
in the slot after the find of its pixel. Entry numbers depend on the slots of allocations and frees given
above, so a model that does not follow them should compare the records closed in one sweep, together with
the wrap records made meanwhile, as a set. Records of different sweeps come in the order of the sweeps.

Detection off and on
--------------------

The labeler takes ``det_bit`` as it comes. While ``detect_en`` is low the detector sends rows with every bit
clear, and their sweeps close every open event with its true end row within two rows. The labeler's state is
idle when no entry is valid, no row waits or is scanned, no sweep or restart row is pending, no record waits to
leave and the row being received has no set bit. ``idle`` is that state before the last edge, a register.
``work_waiting`` is high while the state after the last edge is not idle, or while a detected pixel waits at
the input. ``som_core`` runs the labeler's clock while the datapath is active with ``detect_en`` high, for the
edge after every change of ``detect_en``, and while ``idle`` is low or ``work_waiting`` is high (Clock gating
in the control section gives every term). The labeler therefore sees every change of ``detect_en``, whatever
the state of the datapath, and its clock does not stop while work that its last edge left waits, such as the
restart's empty row, a row that ended or a pixel taken. A stopped labeler misses only clear pixels, and its
previous-row memory then holds no label.

A stopped labeler may have missed the bin 0 that starts the row in progress, after a restart with detection off
or after detection was turned off while it was idle. When the labeler sees ``detect_en`` rise while ``idle`` is
high and no row is being received, it clears the row half being filled and receives the row in progress from the
item of that cycle on, as if it had taken its earlier bins, which are clear. Every bin compared after the switch
is therefore a pixel of that row.

The first row that the scan takes in or after the cycle in which the labeler sees ``detect_en`` rise treats
its previous row as empty, so no event joins across the time without detection.

Restart
-------

A restart abandons the row being received. The rows that were complete at the restart are scanned as usual.
The scan then takes one empty row, numbered one after the last scanned row, which writes nothing and reads
nothing. Its sweep closes every event still open with the end row of its last pixel, and the row after it
treats its previous row as empty. The empty row and its sweep take 516 + ``OPEN_LABELS`` slots, fewer than the
1,536 slots before the first live spectrum after a restart.

After a core reset the table is empty and the first row treats its previous row as empty, and the restart
that follows the reset scans an empty row that closes nothing.
