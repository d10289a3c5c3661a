Run T6: trees rooted at the port, first whole sign-off with a record
====================================================================

Commit b3cb4a6 (the flow of de93507), eight threads. The scan enable and
test_mode trees have a BUFx12f root at their port and BUFx8 branches of
eight, and repair leaves them alone. The outline is the one fixed at RTL
freeze.

.. image:: t6/chest.png
   :width: 300

Flow figures (routed, the flow's own extraction): setup +15.5 ps at SS, hold
+6.3 ps at FF, clk insertion 283.2 ps and skew 21.8 ps at SS, 118,662 cells,
SLVT 5.3 %, utilization 64.1 %, no overflow, no router DRC marker. The
flow's limit report of the routed database was empty.

The whole sign-off, ``signoff run signoff/chest.toml -j 4 --record``, ran
alone on the routed GDS in about 46 minutes, in both modes and at SS, TT and
FF::

    FAIL  electrical   11 of 13 items passed, 1214 s
            fail slew/func/SS: 39 pins over; worst u_gate_readout/u_cell/SE 0.3437 ns (at most 0.32), u_gate_phase/u_cell/SE 0.3436 ns (at most 0.32)
            fail slew/shift/SS: 39 pins over; worst u_gate_readout/u_cell/SE 0.3437 ns (at most 0.32), u_gate_phase/u_cell/SE 0.3436 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 1220 s
    FAIL  gatesim      17 of 18 items passed, 2203 s
            fail final/test=resets,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: resets: interrupt 38 clk cycles after a format error, sweeps over 100 cycles
    SIGNOFF FAIL chest (not signed off): 26 passed; failed: gatesim, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.019912 hold_slack_ns=0.005245 power_mw=78.677 ir_drop_pct=1.48 clock_skew_ns=0.0207

``record`` failed only because ``runs/signoff.csv`` did not exist before this
run, which wrote it.

Diagnosis of electrical. The 39 pins are the test enables of the clock gates
on the test_mode tree. The leaves took 32 gates each, and the gates lie
spread over the die, one or two beside each register bank, so a leaf net
spanned a region; the flow's own estimate of those nets showed no miss, the
extracted wires did. Fix: leaves of eight on the test_mode tree.

Diagnosis of gatesim. The failing NDP is the one that the reset test runs in
test mode (``test_mode`` high, ``scan_en`` low): its first output beat is
wrong and changes while stalled. The synthesized netlist passed the same
test, and the RTL passed 48 seeds with zero and with random initial state.
The placed netlist and the netlist after the clock tree, run through the
same gate-level check with only this test, failed in the same way, so the
fault came before the tree. The scan swap had given the 274 clock gates that
synthesis infers ``test_mode`` on their test enable. Those gates stand for
their registers' enables, so in test mode every register behind them loaded
on every clock. The equivalence proofs hold ``test_mode`` at 0 and cannot see
this. Fix: those gates take ``scan_en``, which opens them while the chains
shift and leaves the function of test mode equal to the functional mode; the
source's own clock gates keep ``test_mode``.

Own checks on T6: ``make views`` built the GDS, LEF, Liberty at SS and FF,
netlist, SPEF and both SDC files (the SS model gives 383 ps from ``clk`` to
``m_axis_tvalid`` at the smallest load, the FF model 216 ps).
