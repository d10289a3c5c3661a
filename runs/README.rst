Runs
====

Each run that decided something has a record in this folder. Slack is at
the slow corner unless marked, hold at the fast corner. ``signoff.csv`` is
generated: the sign-off command writes it when run with ``--record`` (on run
T25 for release 1.4, a row set for each grade; release 1.3 kept its own at
commit dbfe903, releases 1.1 and 1.2 theirs at commit cb0a87d, whose
``chest-eco`` rows still stand in the file and are read by no configuration
here), and its record check compares
later runs with it. The ``power_*.rst`` tables in ``t19/``, ``t20/`` and ``t23/`` are generated
too, written unedited by ``make power-table`` (``scripts/power_table.py``) from
the sign-off folder of the run that the record names, and so are
``t25/power_table_1410.rst`` and ``t25/power_table_1500.rst``, one for each
grade. ``area_breakdown_1_0.rst`` counts release 1.0's netlist by part,
with the floors that the area recovery started from.

Cell counts are of standard cells, with the macros left out and taps, fill
and decap not counted, as sign-off counts synthesized cells. Synthesis's own
report adds the macros, so it reads seven more for runs T2 to T14 (111,254 at
the release 1.0 freeze) and ten more for run T1, and the records of runs T1 to T3
quote that count.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - cells
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - area um2
   * - T1
     - scratch tree
     - placement, ideal clocks
     - 177,800 synthesized
     - -129
     - -2.49
     - -10
     - not routed
     - not routed
     - 33,736 cells
   * - T2
     - 805865c
     - GDS, full sign-off
     - 110,456 synthesized, 120,265 routed
     - +5.6
     - 0
     - +8.6
     - 0
     - 0
     - 18,571 cells
   * - T3
     - 46fc978
     - GDS, sign-off by groups
     - 111,247 synthesized, 119,746 routed
     - +15.2
     - 0
     - +8.0
     - 0
     - 0
     - 18,279 cells
   * - T4
     - working tree on 96bdf87
     - GDS, sign-off electrical only
     - 111,247 synthesized, 119,489 routed
     - +9.1
     - 0
     - +9.3
     - 0
     - 0
     - 18,292 cells
   * - T5
     - working tree before de93507
     - GDS, no sign-off
     - 111,247 synthesized, 118,660 routed
     - +15.1
     - 0
     - +8.6
     - 0
     - 0
     - 18,192 cells
   * - T6
     - b3cb4a6
     - GDS, whole sign-off with record
     - 111,247 synthesized, 118,662 routed
     - +19.9 (sign-off)
     - 0
     - +5.2 (sign-off)
     - 0
     - 0
     - 18,226 cells
   * - T7
     - working tree before c0c676c
     - stopped at routing
     - not counted
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
   * - T8
     - c0c676c
     - GDS, whole sign-off with record
     - 111,247 synthesized, 119,152 routed
     - +14.9 (sign-off)
     - 0
     - -2.6 (sign-off)
     - 0
     - 0
     - 18,260 cells
   * - T9
     - b1a8b72
     - GDS, whole sign-off with record, SIGNOFF PASS
     - 111,247 synthesized, 119,283 routed
     - +18.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 18,244 cells
   * - T10
     - 231c608
     - GDS from a clean clone, whole sign-off at the release bars, record
       failed on one moved figure
     - 111,247 synthesized, 119,283 routed
     - +18.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 18,244 cells
   * - T11
     - eaabba4
     - GDS from a clean clone, record renewed for the exceptions check
     - 111,247 synthesized, 119,283 routed
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - 18,244 cells
   * - T12
     - ef6c63e
     - GDS from a clean clone, whole sign-off at the release bars, SIGNOFF
       PASS, release 1.0
     - 111,247 synthesized, 119,283 routed
     - +18.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0
     - 18,244 cells
   * - T13
     - fb023f4
     - recovered RTL freeze, GDS from a clean clone, whole sign-off, failed
       only on the list of pending items
     - 92,373 synthesized, 99,792 routed
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,926 cells
   * - T14
     - a513070
     - the same pass from a clean clone with the pending items listed by
       their keys, SIGNOFF OPEN, layout bit-identical to T13's
     - 92,373 synthesized, 99,792 routed
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,926 cells
   * - T15
     - b2d68f0, with the views of e43adcc in the working copy
     - the T13 layout rebuilt, renewed views, whole sign-off with record,
       SIGNOFF PASS
     - 92,373 synthesized, 99,792 routed
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,926 cells
   * - T16
     - e43adcc
     - release 1.1: GDS from a clean clone, whole sign-off with
       ``--release``, SIGNOFF PASS, 30 passed, lock and record included
     - 92,373 synthesized, 99,792 routed
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,926 cells
   * - T17
     - d913cbd
     - ECO of release 1.2 on release 1.1's routed database, first whole
       sign-off of its configuration with record, stopped by the kernel's
       out-of-memory kill 29 minutes in, beside a CI trial; parasitics failed
       on the new registers' nets (unescaped names)
     - 92,469 synthesized, 100,317 routed, 539 added by the ECO
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,975 cells
   * - T18
     - ed3c53c
     - the ECO with escaped register names, sign-off of the timing, layout
       and bench groups with record (``--only``), all 17 passed, 15 figures
       written
     - 92,469 synthesized, 100,317 routed, 539 added by the ECO
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,975 cells
   * - T19
     - 25cc2c4
     - release 1.2: release 1.1 and the ECO from a clean clone, both whole
       sign-offs with ``--release``, SIGNOFF PASS for both (30 and 31 passed), every project check passed on both layouts
     - 92,469 synthesized, 100,317 routed, 539 added by the ECO
     - +7.2 (sign-off)
     - 0
     - +9.9 (sign-off)
     - 0
     - 0
     - 15,975 cells
   * - T20
     - 0c9e487
     - release 1.3's first full pass: GDS and a whole sign-off, 57.9 mW;
       failed only the register comparison (a tone pipeline read as a
       memory), the views and the record
     - 92,869 synthesized, 101,163 routed
     - +19.5 (sign-off)
     - 0
     - +7.4 (sign-off)
     - 0
     - 0
     - 15,853 cells
   * - T20a, T20b
     - variants of 0c9e487
     - GDS and sign-off's power check alone, on the macro gates alone
       (62.5 mW) and with despread's split as well (60.2 mW)
     - not counted
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
   * - T21
     - b4781b3
     - whole sign-off with ``--record``, 57.4 mW; failed electrical (0.334
       ns of slew on two clock gates' test enables)
     - 92,869 synthesized, 100,714 routed
     - +11.1 (sign-off)
     - 0
     - +8.4 (sign-off)
     - 0
     - 0
     - 15,808 cells
   * - T22
     - 6cbdfc4
     - whole sign-off with ``--record`` and every project check, SIGNOFF
       OPEN (27 passed, the NDP goal open), 57.4 mW; record and views in
       33e88db
     - 92,869 synthesized, 100,561 routed
     - +11.9 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 15,796 cells
   * - T23
     - 33e88db
     - release 1.3 from a clean clone beside the locked files, whole
       sign-off with ``--release``: SIGNOFF FAIL, 29 passed, only the NDP
       goal failed (locked at 64.0 cycles); every project check passed; the
       layout of T22, byte for byte
     - 92,869 synthesized, 100,561 routed
     - +11.9 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 15,796 cells
   * - T24
     - dbfe903
     - release 1.3 from a clean clone beside the corrected locked limits,
       whole sign-off with ``--release``: SIGNOFF PASS, 30 passed; every
       project check passed; the layout of T22, byte for byte
     - 92,869 synthesized, 100,561 routed
     - +11.9 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 15,796 cells
   * - T25
     - c693f80 (views and record in 2403599)
     - release 1.4's layout, implemented at 666 ps: whole sign-off of
       ``chest_1500`` with ``--record`` (SIGNOFF PASS, 29 passed), then the
       record's checks of ``chest`` with ``--record``; project checks at both
       grades after commit 1ffff3c
     - 95,787 synthesized, 103,389 routed
     - +5.2 at 666 ps, +29.2 at 709 ps (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,055 cells
   * - T26
     - a51abf9
     - release 1.4 from a clean clone beside the locked files, whole
       sign-off of both grades with ``--release``: SIGNOFF PASS under
       ``chest_1500`` and ``chest``, 30 passed each; every project check
       passed at both grades; the layout of T25, byte for byte
     - 95,787 synthesized, 103,389 routed
     - +5.2 at 666 ps, +29.2 at 709 ps (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 16,055 cells
   * - T27
     - 5db96c1 (record in d89bf0c)
     - release 1.5's layout in the working build: the flow to GDS (first
       with the pins placed by their logic, 419 of them moved; then from
       the pin table), views, the record's checks of both configurations
       with ``--record`` (13 passed each)
     - 97,065 synthesized, 105,262 routed
     - +11.5 at 666 ps, +54.5 at 709 ps (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 16,542 cells
   * - T28
     - d89bf0c
     - release 1.5 from a clean clone beside the locked files, whole
       sign-off of both grades with ``--release``: SIGNOFF PASS under
       ``chest_1500`` and ``chest``, 30 passed each; every project check
       passed at both grades; the layout of T27, byte for byte
     - 97,065 synthesized, 105,262 routed
     - +11.5 at 666 ps, +54.5 at 709 ps (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - 16,542 cells
