Runs T15 and T16: record and release of release 1.1
===================================================

Release 1.1 is the recovered design (RTL frozen at commit fb023f4) with the
locked limits at its outline, Liberty models that read each interface as the
block's own timing does, and its views and record renewed.

Run T15 ran ``make signoff SIGNOFF_FLAGS=--record`` in the working copy of
commit b2d68f0, after ``make release-views`` had copied the renewed views into
``views/`` and the list of pending items had been emptied (both then
committed as e43adcc). Its flow stages were already built, with the layout of
runs T13 and T14. It ended with SIGNOFF PASS, 29 passed and 5 not applicable
(record: 15 figures written), and ``make checks`` passed, in 49 minutes.

Run T16 is the release run. It cloned commit e43adcc afresh into a folder
beside the project's home, so that sign-off's lock check finds the locked
files next to it and compares them, started from an empty ``build/``, and ran
``make signoff SIGNOFF_FLAGS=--release``, alone on
the machine with eight layout threads and ``-j 4`` for sign-off: synthesis,
floorplan, scan, the clock trees, routing with the hold ECO, GDS, the views,
the whole sign-off in both modes at the release bars, and then ``make
checks``, every project check on the same layout, 55 minutes in all.

A first attempt at the same commit had cloned into a folder elsewhere, where
the lock check reads not applicable. It was stopped 31 minutes in, with
every sign-off check run until then passed, and run T16 started again from a
fresh clone.

.. image:: t16/chest.png
   :width: 300

Sign-off
--------

The verdict lines of ``signoff run signoff/chest.toml -j 4 --release``, as printed:

::

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 52 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  placement    4 of 4 items passed, 72 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  crossings    7 of 7 items passed, 210 s
   PASS  lvs          7 of 7 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 672 s
   PASS  macros       15 of 15 items passed, 1008 s
   PASS  power        4 of 4 items passed, 1203 s
   PASS  parasitics   3 of 3 items passed, 1278 s
   PASS  electrical   13 of 13 items passed, 1278 s
   PASS  slack        36 of 36 items passed, 1281 s
   PASS  corners      11 of 11 items passed, 1281 s
   PASS  routing      6 of 6 items passed, 1528 s
   PASS  rtl          7 of 7 items passed, 1757 s
   PASS  bench        16 of 16 items passed, 1766 s
   PASS  ir           2 of 2 items passed, 1836 s
   PASS  coverage     3 of 3 items passed, 1942 s
   PASS  exceptions   3 of 3 items passed, 2009 s
   PASS  constrained  19 of 19 items passed, 2010 s
   PASS  clocks       16 of 16 items passed, 2010 s
   PASS  sdc          23 of 23 items passed, 2011 s
   PASS  gatesim      24 of 24 items passed, 2382 s
   PASS  drc          3 of 3 items passed, 2606 s
   PASS  mutants      2 of 2 items passed, 2775 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths
-----------

Worst path of each mode from sign-off's slack check:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - mode and check
     - slack
     - path
   * - functional, setup at SS
     - +7.2 ps
     - ``u_lane[0].u_unit/u_engine/g_lane[1].u_combine/eighth_im[6]$_DFF_P_/QN`` to ``u_lane[0].u_unit/u_engine/g_lane[1].u_combine/rounded_im[11]$_DFF_P_/D``
   * - functional, hold at FF
     - +9.9 ps
     - ``u_lane[0].u_unit/u_engine/g_lane[2].u_combine/out_im[11]$_DFF_P_/QN`` to ``u_lane[0].u_unit/u_engine/g_lane[2].u_combine/out_im[12]$_DFF_P_/SI``
   * - functional, output setup at SS
     - +98.7 ps
     - ``u_readout/m_axis_tdata[20]$_DFFE_PP_/QN`` to ``m_axis_tdata[20]``
   * - functional, output hold at FF
     - +64.2 ps
     - ``u_apb/prdata[31]$_SDFF_PP0_/QN`` to ``prdata[31]``
   * - shift, setup at SS
     - +4,636.8 ps
     - ``scan_lockup_0/Q`` to ``u_apb/sign_words[317]$_SDFFE_PP0P_/SI``
   * - shift, hold at FF
     - +9.9 ps
     - ``u_lane[0].u_unit/u_engine/g_lane[2].u_combine/out_im[11]$_DFF_P_/QN`` to ``u_lane[0].u_unit/u_engine/g_lane[2].u_combine/out_im[12]$_DFF_P_/SI``


Project checks
--------------

The last lines of ``make checks`` on the same layout:

::

   clock report passed: insertion delay at most 380 ps and skew at most 60 ps
   loop report passed: no negative setup or hold slack at the loop registers
   flat timing passed: no negative slack at slow, fast over 36506 endpoints
   flat timing passed: no negative slack at slow, fast over 36503 endpoints
   lockup hops passed: 2 lockup latches, every hop timed for hold at fast and met
   port slack passed at slow: every port group timed, no negative slack
   port slack passed at fast: every port group timed, no negative slack
   liberty boundary passed at SS: every port of every interface timed, no negative slack, no interface more than 2.0 ps better in setup than the block
   liberty boundary passed at FF: every port of every interface timed, no negative slack, no interface more than 2.0 ps better in hold than the block
   die 150.498 x 240.840 um (1.600:1), core 34574 um2, utilization 65.0 %, corridor 21.60 um, 428 pins, 7 macros
   floorplan check passed
   SLVT share passed: 10.6 % of 99799 cells, at most 32 %
   # VDD: 14 M7 straps, 168 landings at a 20 um pitch
   # VSS: 14 M7 straps, 168 landings at a 20 um pitch
   reset X check passed: 1970 checks on the RTL of design.json
   scan shift check: 8 chains, 17503 flops, 8756 shift cycles
   8 passed, 0 failed
   formal-lane-cycles: PASS
   formal-symbol-close: PASS

Their figures: ``make clock-report`` clk 276.7 ps insertion and 24.5 ps skew
at SS, 175.3 ps and 20.5 ps at FF, pclk 104.1 ps and 6.9 ps at SS; ``make
clock-insertion`` clk mean 239.7 ps at SS and 150.2 ps at FF over 16,823
registers; loop report +17.1 ps setup into the accumulators at SS; flat
timing +2.1 ps setup at SS in the functional mode and +10.3 ps hold at FF in
both modes, on the project's own extraction; lockup hops +58.3 ps into and +4,969.9 ps out of
``scan_lockup_1`` at FF; port slack, the block's figures in the table below;
the scan shift check flushed all eight chains through 8,756 shift cycles; and
both mutant proofs passed by k-induction.

Liberty models against the block
--------------------------------

``make liberty-boundary`` of run T16, each interface's worst slack in the
model beside the block's own from ``make port-slack`` (ps). The check judges
setup at SS and hold at FF, and fails above 2 ps better.

.. list-table::
   :header-rows: 1
   :widths: 20 13 13 13 13 28

   * - interface
     - model, setup SS
     - block, setup SS
     - model, hold FF
     - block, hold FF
     - model better by
   * - ``s_axis``
     - +25.0
     - +25.7
     - +17.3
     - +17.3
     - -0.7, 0.0
   * - ``m_axis``
     - +48.4
     - +48.5
     - +28.3
     - +28.3
     - -0.1, 0.0
   * - APB and ``irq``
     - +1,579.6
     - +1,579.6
     - +14.4
     - +14.4
     - 0.0, 0.0
   * - scan, functional mode
     - +94.7
     - +95.1
     - +18.0
     - +18.0
     - -0.4, 0.0
   * - ``rst_n``
     - +164.0
     - +185.0
     -
     -
     - -21.0
   * - ``presetn``
     - +447.3
     - +468.4
     -
     -
     - -21.1

The views step trimmed 243 port edges of the SS model and 240 of the FF
model, half of them by less than 0.05 ps, the largest by 3.00 ps and 2.55 ps,
both at ``s_axis_tlast`` in hold. Release 1.0's committed models, judged by
the same check against this block, read up to 57.1 ps better in setup at SS
and 34.1 ps in hold at FF, and fail it. The resets read 21 ps worse in the
model because the wrapper charges the clock uncertainty, which the block's
max delay does not.

Against runs T12 and T13
------------------------

Release 1.0 (run T12), the recovered design's first pass (run T13, whose
views and record were still release 1.0's) and release 1.1 (run T16). The
layout of runs T13 to T16 is the same.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - T12, release 1.0
     - T13
     - T16, release 1.1
   * - verdict
     - SIGNOFF PASS, lock not applicable
     - SIGNOFF FAIL on goals and record only
     - SIGNOFF PASS, 30 passed, lock and record included
   * - synthesized cells
     - 111,247
     - 92,373
     - 92,373
   * - routed cells
     - 119,283
     - 99,792
     - 99,792
   * - die
     - 158.814 x 254.340 um, 40,393 um2
     - 150.498 x 240.840 um, 36,246 um2
     - 150.498 x 240.840 um, 36,246 um2
   * - utilization, routed
     - 64.2 %
     - 65.0 %
     - 65.0 %
   * - setup, SS, both modes
     - +18.1 ps
     - +7.2 ps
     - +7.2 ps
   * - hold, FF, both modes
     - +9.6 ps
     - +9.9 ps
     - +9.9 ps
   * - IR drop, VDD and VSS
     - 1.38 %, 1.49 %
     - 1.50 %, 1.53 %
     - 1.50 %, 1.53 %
   * - clk insertion and skew at SS (clock report)
     - 291.4 ps, 20.2 ps
     - 276.7 ps, 24.5 ps
     - 276.7 ps, 24.5 ps
   * - power at TT, macros
     - 78.0 mW, 47.7 mW
     - 80.0 mW, 47.5 mW
     - 80.0 mW, 47.5 mW
   * - NDP and lane cycles
     - 6,087 and 1,117
     - 6,087 and 1,117
     - 6,087 and 1,117
   * - Liberty models, most better than the block, setup SS and hold FF
     - 39 ps and 27 ps (its own block, run T12)
     - 43 ps and 29 ps (``make liberty-boundary`` at commit 2142488, this layout)
     - -0.1 ps and 0.0 ps (worse or equal at every interface)
