Runs
====

One row for each run that reached a stage worth recording. Slacks are at the slow corner for setup and the
fast corner for hold, in nanoseconds. Area is standard-cell area without macros, fill or pads. A record of
each run that decided something follows the table.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 9 9 9 10 9 14

   * - Run
     - Netlist and change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - 1
     - first synthesis, ``OPEN_LABELS`` 128
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.36 mm2, 78,019 cells
   * - 2
     - run 1, placement without timing drive
     - placement
     - -3.94
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.73 mm2
   * - 3
     - run 1, timing-driven placement
     - placement
     - +0.70
     - 0
     - -0.71 (before repair)
     - 0.099 (placer)
     - n/a
     - 1.73 mm2
   * - 4
     - ``OPEN_LABELS`` 64
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.07 mm2, 63,644 cells
   * - 5
     - run 4, whole flow
     - filled GDS
     - +0.786
     - 0
     - +0.015
     - 1 edge
     - 0 (router)
     - 1.438 mm2
   * - 6
     - commit 8cb5f4b rebuilt from a clean folder
     - filled GDS, sign-off without bench and DRC
     - +0.616
     - 0
     - +0.006
     - n/a
     - 0 (router)
     - n/a
   * - 7
     - ADC idle reset, pad ports timed from their pins
     - filled GDS
     - +0.331
     - 0
     - -0.037
     - n/a
     - 0 (router)
     - n/a
   * - 8
     - run 7 with the routed hold round
     - filled GDS
     - +0.118
     - 0
     - +0.084
     - 2 edges
     - 0 (router)
     - 1.452 mm2
   * - 9
     - multiplier phase held while idle, tiled fill
     - filled GDS, whole sign-off
     - +0.319
     - 0
     - +0.092
     - 5 edges
     - 0
     - 1.455 mm2
   * - 10
     - run 9, whole sign-off again
     - SIGNOFF PASS
     - +0.319
     - 0
     - +0.092
     - 5 edges
     - 0
     - 1.455 mm2
   * - 11
     - run 10 RTL with zero inputs for unused twiddle products
     - filled GDS
     - +0.204
     - 0
     - +0.085
     - not kept
     - not run
     - 1.450 mm2
   * - 12
     - run 10 RTL with addressed delay lines in FFT stages 4 to 7
     - filled GDS
     - +0.169
     - 0
     - +0.090
     - 4 edges
     - not run
     - 1.497 mm2
   * - 13
     - both changes
     - filled GDS
     - +0.135
     - 0
     - +0.096
     - 25 edges
     - not run
     - 1.495 mm2
   * - 14
     - run 13 with each delay word a register, full-load workload
     - whole sign-off, goals failed
     - +0.203
     - 0
     - +0.091
     - 1 edge
     - 0
     - 1.502 mm2
   * - 15
     - shared tie cells, clean checkout of c77c48c, make signoff
     - filled GDS, own checks
     - +0.209
     - 0
     - +0.081
     - 14 edges
     - 0
     - 1.473 mm2
   * - 16
     - run 15, signoff run --release
     - SIGNOFF PASS
     - +0.209
     - 0
     - +0.081
     - 14 edges
     - 0
     - 1.473 mm2

   * - 17
     - run 15 with 100 spare cell clusters, files of 803e461
     - filled GDS, decks, views
     - +0.148
     - 0
     - +0.083
     - 8 edges
     - 0
     - 1.491 mm2
   * - 18
     - run 17 from a clean checkout of 803e461, make signoff
     - whole sign-off, one fault in error
     - +0.148
     - 0
     - +0.083
     - 8 edges
     - 0
     - 1.491 mm2
   * - 19
     - run 18, signoff run --release at 0db06ab
     - SIGNOFF PASS
     - +0.148
     - 0
     - +0.083
     - 8 edges
     - 0
     - 1.491 mm2
   * - 20
     - clean checkout of 0e15b90, signoff-inputs and faults
     - faults 12 of 12
     - n/a
     - n/a
     - n/a
     - 8 edges
     - n/a
     - 1.491 mm2
   * - 21
     - release 1.2 patch on run 17, routed on Metal2 to Metal5
     - frozen check
     - n/a
     - n/a
     - n/a
     - none
     - 0 router
     - 1.491 mm2
   * - 22
     - patch of 0931899 on Metal2 and Metal3, quick checks, record, decks
     - filled GDS, sign-off subsets
     - +0.148
     - 0
     - +0.083
     - none
     - 75 extra-rule
     - 1.491 mm2
   * - 23
     - make signoff, clean checkout of 0931899
     - SIGNOFF FAIL, drc
     - +0.148
     - 0
     - +0.083
     - none
     - 75
     - 1.491 mm2
   * - 24
     - patch of d7b557b, fill kept at 0.42 um, release run
     - release run stopped for memory; faults 13 of 13
     - +0.148
     - 0
     - +0.083
     - none
     - 0 main deck
     - 1.491 mm2
   * - 25
     - make signoff, clean checkout of edf9670 (files of d7b557b), alone
     - SIGNOFF PASS, 30 checks, faults 13 of 13
     - +0.148
     - 0
     - +0.083
     - none
     - 0
     - 1.491 mm2
   * - 26
     - release run on run 25, clone of 79153c2; decks on run 25's GDS
     - SIGNOFF PASS with the release bars, 31 checks
     - +0.148
     - 0
     - +0.083
     - none
     - 0, extra rules 0, antenna 0
     - 1.491 mm2
   * - 27
     - folded design of fbd6d24, first layout, slack and electrical
     - filled GDS, sign-off subset
     - +0.011
     - 0
     - +0.084
     - none
     - n/a
     - 1.493 mm2
   * - 28
     - make signoff, clean clone of 8b0e050, alone
     - SIGNOFF FAIL, two faults in error
     - +0.011
     - 0
     - +0.084
     - none
     - 0
     - 1.493 mm2
   * - 29
     - make signoff, clean clone of 96e38c7, alone
     - SIGNOFF PASS, 29 checks, faults 15 of 15
     - +0.011
     - 0
     - +0.084
     - none
     - 0
     - 1.493 mm2

``signoff.csv`` holds the figures of the last whole sign-off run, written by ``signoff run --record``.
   * - 30
     - power check of run 29's build with the bench's window
     - sign-off power, 48.690 mW of standard cells
     - +0.011
     - 0
     - +0.084
     - none
     - n/a
     - 1.493 mm2
   * - 31
     - 2.0 RTL group 1 (1d5014b), gates on enable banks, base flow
     - filled GDS, power 40.37 mW
     - -0.389
     - -0.476
     - +0.097
     - none
     - n/a
     - n/a
   * - 32
     - group 2 (8f612ac), data-side holds, base flow
     - filled GDS, power 37.13 mW
     - 0
     - 0
     - +0.095
     - none
     - n/a
     - n/a
   * - 33
     - group 3 (0529b5d), read registers, base flow
     - filled GDS, power 36.34 mW
     - 0
     - 0
     - +0.099
     - none
     - n/a
     - n/a
   * - 34
     - 2.0 RTL with the 2.0 flow (24c892f)
     - filled GDS, antenna check failed on three ADC pad nets
     - 0
     - 0
     - +0.098
     - none
     - n/a
     - n/a
   * - 35
     - run 34 with the pad nets released for antenna repair (88407ae)
     - filled GDS, sign-off subset of 10 checks passed, power 35.57 mW
     - +0.818
     - 0
     - +0.095
     - none
     - n/a
     - 1.456 mm2
   * - 36
     - make signoff, fresh clone of c2644dc, alone
     - SIGNOFF FAIL, 28 checks; faults 14 of 15, one in error on the own scan check (mended in 220a049; faults 15 of 15 after it)
     - +0.818
     - 0
     - +0.095
     - none
     - 0, LVS 30 of 30
     - 1.456 mm2
   * - 37
     - make signoff, fresh clone of 12f8eb8, alone
     - SIGNOFF PASS, 29 checks, faults 15 of 15; final DEF that of runs 35 and 36
     - +0.818
     - 0
     - +0.095
     - none
     - 0, LVS 30 of 30
     - 1.456 mm2
   * - 38
     - release run of 6c785bb on run 37's build
     - SIGNOFF PASS, 30 checks, record 22 of 22; release 2.0
     - +0.818
     - 0
     - +0.095
     - none
     - 0, LVS 30 of 30; stricter antenna deck 0
     - 1.456 mm2
   * - 39
     - the kit's extra DRC rules on run 37's filled GDS
     - PASS, drc 3 of 3, 10,089 s, beside run 38
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 counted (746 Pad.fR inside the kit's pad cells)
     - n/a
   * - 40
     - revision 2.1 RTL: labeler row resumed, capture flush, core reset at a rising edge of clk_half
     - filled GDS; sign-off slack passed, electrical failed (one macro output pin at 74.25 fF)
     - +0.579
     - 0
     - +0.090
     - 5 edges
     - 0 (router)
     - n/a
   * - 41
     - run 40 with macro output nets repaired in the routed ECO
     - filled GDS; sign-off slack and electrical passed
     - +0.579
     - 0
     - +0.090
     - 5 edges
     - 0 (router)
     - n/a
   * - 42
     - make signoff, fresh clone of 079571e (run 41's layout)
     - stopped after coverage; antenna failed on one ADC pad net
     - +0.579
     - 0
     - +0.090
     - 5 edges
     - 0 (router)
     - n/a
   * - 43
     - ADC pad nets released through the detailed router's antenna repair
     - filled GDS; sign-off slack, electrical and antenna passed
     - +0.579
     - 0
     - +0.090
     - 5 edges
     - 0 (router)
     - n/a
   * - 44
     - make signoff, fresh clone of a3de43a, revision 2.1
     - SIGNOFF PASS, 29 checks, faults 15 of 15; make exit 2 on the spectrum-only power alone
     - +0.579
     - 0
     - +0.090
     - 5 edges
     - 0, LVS 30 of 30
     - 1.460 mm2
   * - 45
     - labeler sees detection turned off while idle, the core reset's clear in the constraints
     - filled GDS; sign-off slack, electrical and antenna passed, clear path passed
     - +0.819
     - 0
     - +0.085
     - 2 edges
     - 0 (router)
     - n/a
   * - 46
     - make signoff, fresh clone of af1161b
     - stopped during the activity files after CI failed the bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 47
     - make signoff, fresh clone of a1ca429, revision 2.1
     - SIGNOFF OPEN, 28 checks passed, exceptions open (tool); faults 15 of 15; make exit 2
     - +0.819
     - 0
     - +0.085
     - 2 edges
     - 0, LVS 30 of 30
     - 1.459 mm2
   * - 48
     - labeler clocked after every change of detect_en and while work waits
     - filled GDS; sign-off slack, electrical and antenna passed, exceptions open (tool), clear path passed
     - +0.644
     - 0
     - +0.087
     - 7 edges
     - 0 (router)
     - n/a
   * - 49
     - make signoff, fresh clone of 02740e2, revision 2.1
     - SIGNOFF OPEN, 29 checks passed, exceptions open (tool); faults 15 of 15; make exit 2
     - +0.644
     - 0
     - +0.087
     - 7 edges
     - 0, LVS 30 of 30
     - 1.462 mm2
   * - 50
     - core ring lines 5 um apart (rule TM2.bR)
     - filled GDS; sign-off slack, electrical and antenna passed; TM2.bR check passed
     - +0.697
     - 0
     - +0.089
     - 7 edges
     - 0 (router)
     - n/a
   * - 51
     - make signoff, fresh clone of cf4939a, revision 2.1
     - SIGNOFF OPEN, 29 checks passed, exceptions open (tool); faults 16 of 16; make exit 2
     - +0.697
     - 0
     - +0.089
     - 7 edges
     - 0, LVS 30 of 30
     - 1.465 mm2

Records
-------

- ``01_open_labels.rst``: the label table size against the planned cell count
- ``02_placement.rst``: timing-driven placement
- ``03_first_route.rst``: the first route to a filled GDS
- ``04_pin_timing_and_hold_round.rst``: runs 6 to 8, port budgets from the pins and the routed hold round
- ``05_idle_power_and_fill.rst``: runs 9 and 10, idle power after traffic, the tiled fill and the whole sign-off
- ``06_power_attribution.rst``: the power of run 9 by unit, FFT stage and clock network
- ``07_spectrum_path_power.rst``: runs 11 to 14, the two power changes, full load and the outline
- ``08_release.rst``: runs 15 and 16, the release build from a clean checkout and the release run
- ``09_release_1_1.rst``: runs 17 to 20, the spare cells, release 1.1 and the decks on its GDS
- ``10_release_1_2.rst``: runs 21 to 26, the metal-only revision, its start, patch, mask list, sign-off and
  release
- ``11_revision_2_0_base.rst``: runs 27 to 29, the fold of release 1.2, its proof, the record of the 1.2 layout
  and the fresh layout's sign-off
- ``12_power_baseline.rst``: the full-load power of run 29 by cause and the candidate changes of revision 2.0
- ``13_release_2_0.rst``: runs 30 to 39, the judge of bit-exactness, the candidates of release 2.0 measured
  on layouts, the ADC capture branches, the wider clock leaves, the clean sign-off of the 2.0 tree, its
  release run, record, views and decks
- ``14_revision_2_1.rst``: runs 40 to 51, the three repairs of revision 2.1 and their tests, the macro output
  ECO, the antenna repair of an ADC pad net, the labeler's second and third mends, the core reset's clear in the
  constraints, the core ring's space and the sign-off of the revision
