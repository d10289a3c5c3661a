Run T3: sign-off fixes from T2
==============================

Commit 46fc978, the same flow on eight threads. The reset bypass became a
kept kit cell, the crossings, lockup latches and scan port budgets were
listed, and the scan stitch built a buffer tree on test_mode.

.. image:: t3/chest.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - synthesized cells
     - 110,463
     - 111,254
   * - routed cells
     - 120,265
     - 119,746
   * - setup WNS at SS, routed (flow)
     - +5.6 ps
     - +15.2 ps
   * - hold WNS at FF, routed (flow)
     - +8.6 ps
     - +8.0 ps
   * - clk insertion / skew at SS
     - 277 / 25 ps
     - 280 / 23 ps
   * - SLVT share
     - 7.6 %
     - 4.7 %
   * - overflow, router DRC
     - 0, 0
     - 0, 0

The full sign-off run on T3 was killed by the kernel for lack of memory
while CI ran beside it, so T3 was judged group by group with `--only`:
structure and crossings passed, and so did parasitics, slack, corners,
clocks, constrained, exceptions, sdc, power and ir (with the sources at
the SoC's M8 landings, 20 um apart). Electrical still failed::

    FAIL  electrical   fail slew/func/SS: 12 pins over; worst rebuffer153/A 0.3766 ns (at most 0.32)
    figures: setup_slack_ns=0.018116 hold_slack_ns=0.009211 power_mw=78.233

Diagnosis. The tree that the scan stitch builds on test_mode found only two
loads at the port, because buffers already stood between the port and the
clock gates' test enables, and repair then strung its own buffers there,
which it sizes last since the net is constant in every timed mode. The fix
is to take those buffers out before building the tree; it is not in this
run. The checks not rerun on T3 (bench, gatesim, equiv, rtl, drc, lvs,
routing, placement, macros, grid, coverage, mutants) passed on T2, and CI
reran bench, coverage, mutants and the equivalence proof on this commit.
