Run T2: first routed block and first full sign-off
==================================================

Commit 805865c, one lane, the whole flow from synthesis to GDS on eight
threads (synthesis 12 s, placement 21 s, clock tree 67 s, routing 58 s,
final 12 s), then `signoff run signoff/chest.toml` on the result.

.. image:: t2/chest.png
   :width: 300

.. list-table:: Flow figures (slow corner for setup, fast for hold)
   :header-rows: 1

   * - stage
     - cells
     - WNS ps
     - hold ps
     - clk insertion / skew ps
     - utilization
   * - synthesis
     - 110,463 (19,550 registers)
     -
     -
     -
     -
   * - placement
     - 115,945
     - +6.0
     - -5.1
     - ideal
     - 63.5 %
   * - clock tree
     - 119,235
     - +2.0
     - +11.9
     - 288 / 22
     - 65.1 %
   * - routing
     - 120,265
     - +5.6
     - +8.6
     - 277 / 25
     - 65.3 %

The outline came out at 154.3 x 249.5 um of core (1.6:1, 62.0 % at the
floorplan). Global routing had no overflow and the router left no DRC
marker. SLVT was 7.6 % of the cells, the despread loop had positive slack
and the scan shift simulation passed on all eight chains (19,550 flops).

By unit, synthesis gave despread 42,775, derotate 7,094, the lane 45,364,
phase 3,822, readout 3,238, APB registers 2,156, control 2,389 and capture
1,428 cells.

Sign-off
--------

24 checks passed, among them slack, clocks, equiv, rtl, gatesim, drc, lvs,
ir, power, coverage and mutants. Five failed::

    FAIL  structure    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_0, scan_lockup_1
    FAIL  crossings    fail unlisted/func: 1475 crossings with no [[crossing]] entry: presetn (asynchronous) to
                       u_reset_apb.stage[0] (pclk), rst_n (asynchronous) to u_reset_core.stage[0] (clk), ...
    FAIL  electrical   fail slew/func/SS: 11 pins over; worst _134733_/B2 0.3558 ns (at most 0.32),
                       u_despread/clockgate$_45/SE 0.3553 ns (at most 0.32)
    FAIL  sdc          fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
    ERROR record       runs/signoff.csv has no row for chest

    figures: setup_slack_ns=0.012018 hold_slack_ns=0.00841 power_mw=79.081 synth_cells=1.1046e+05

Diagnosis and fixes
-------------------

The lockup latches and the crossings were simply not listed yet. The 1,475
unlisted crossings were one cause: synthesis had merged the reset
synchronizers' test-mode bypass into the reset logic of every register, so
with test_mode held low the search still saw rst_n reach them all. The
bypass is now one kit cell that synthesis keeps, and only the first stage
sees the pin. The eleven slew misses all sit on the test_mode net, which is
constant in every timed mode and so was never buffered by repair; the scan
stitch now builds a buffer tree for it as it does for scan_en. The scan
ports had functional delays in the constraints but no budget in the
configuration, which now gives them the same half core period. Run T3
measures the result.
