Run T24: release 1.3 signed off against the corrected NDP goal
=============================================================

Run T23 left release 1.3 unsigned only because the locked limits held the
NDP goal ``bench_ndp_cycles`` at 64.0 cycles. The locked limits now hold the
specification's bound, at most 6,200 cycles. Commit dbfe903 copies them
with a comparison of content (the corrected line has the same length as the
old one, so a copy by size and date would have kept the old file), adds the
1.5 GHz grade's limits, which no configuration of release 1.3 includes, and
removes ``signoff/pending``, whose only row was that goal. Nothing in the
design changed.

Run T24 cloned dbfe903 afresh beside the locked files, started from an empty
``build/`` and ran ``make signoff SIGNOFF_FLAGS=--release``: the flow to GDS
with its hold ECO, the hand-off views, the whole sign-off at the release bars,
then ``make checks extra-bench``, in 60 minutes with other runs beside it. Its
routed DEF equals run T22's byte for byte, so the record of run T22 in
``runs/signoff.csv`` stands, and every figure equals the README's release 1.3
column. The layout picture is ``t23/chest.png``.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1217 s
   PASS  power        4 of 4 items passed, 2120 s
   PASS  ir           2 of 2 items passed, 2484 s
   PASS  mutants      2 of 2 items passed, 3016 s
   PASS  goals        8 of 8 items passed, 0 s
           bench_ndp_cycles: 6087 (at most 6200)
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ndp_cycles=6087 bench_lane_cycles=1117 synth_cells=92869 die_area_um2=36246 core_area_um2=34574 cell_area_um2=15796 wire_length_um=6.4837e+05 power_mw=57.367 period_ns=0.709 setup_slack_ns=0.011867 hold_slack_ns=0.007786 timed_endpoints=72686 exceptions=11 excepted_endpoints=1866 max_delays_ns=0.709
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

The goal line is the item of ``goals`` in the run's ``report.json``, which
the printed summary shows only for failed items. The other goals read 1,117
lane cycles (at most 1,200), 57.367 mW (at most 64), and the die at 36,246
um2, 150.5 by 240.84 um. Mutants 25, 105 and 108 survived, as in run T23
(the README's open items).

``make checks extra-bench`` then passed on the same layout:

::

   clk    slow     16834         10        283.0       232.0       260.3     28.3
   clk    fast     16834         10        179.4       143.4       165.1     21.7
   clock report passed: insertion delay at most 380 ps and skew at most 60 ps
   slow   setup  into         18.3  u_despread/read_word[314]$_DFFE_PP_/QN -> u_despread/acc_q[3][0][1][17]$_DFF_P_/D
   slow   setup  loop         61.1  u_despread/acc_q[0][1][1][0]$_DFF_P_/QN -> u_despread/acc_q[0][1][1][14]$_DFF_P_/D
   loop report passed: no negative setup or hold slack at the loop registers
   macro gates passed: 10 clock pins, each behind its own gate within 10.0 um, every enable meets setup
   lockup hops passed: 2 lockup latches, every hop timed for hold at fast and met
   liberty boundary passed at SS: ... no interface more than 2.0 ps better in setup than the block
   liberty boundary passed at FF: ... no interface more than 2.0 ps better in hold than the block
   SLVT share passed: 5.7 % of 100568 cells, at most 32 %
   reset X check passed: 1970 checks on the RTL of design.json
   8 passed, 0 failed
   extra-bench: 3 of 3 runs passed

Release 1.3 is therefore signed off at commit dbfe903, whose design files
are those of commit 33e88db.
