Runs T20 to T23: power recovery and release 1.3
================================================

Release 1.3 folds release 1.2's full-scale flag into the sources and brings
the power at TT over the sustained workload from 80.0 mW to 57.4 mW, against
the new goal of at most 64.0 mW. Three changes do it: a clock gate on each
macro clock pin, a second despread clock for the parts that derotation does
not borrow, and a gate on the lane's four W512 rotators. The outline, the pins
and the macro placement are release 1.1's, and no cycle count moved.

.. image:: t23/chest.png
   :width: 300

Power by part
-------------

We measured each change on its own. Run T19's sign-off of release 1.2 is the
start. Runs T20a and T20b are copies of run T20's sources with the later
changes taken out, each built to GDS and judged by sign-off's power check
alone. Run T22 has all three. The figures are in mW, from ``make
power-table`` on each run's sign-off folder. The full tables, with the duty
of every clock gate and macro enable, are ``t19/power_table.rst``,
``t20/power_macro_gates.rst``, ``t20/power_despread_split.rst`` and
``t23/power_table.rst``, as the script wrote them.

.. list-table::
   :header-rows: 1

   * - part
     - release 1.2 (T19)
     - macro gates (T20a)
     - and despread split (T20b)
     - and rotator gate (T22)
   * - macro analysis power (limits)
     - 22.00
     - 22.00
     - 22.00
     - 22.00
   * - macro Liberty power
     - 25.53
     - 8.88
     - 8.81
     - 8.81
   * - registers
     - 15.12
     - 14.25
     - 13.24
     - 12.12
   * - of them despread
     - 3.31
     - 3.12
     - 2.08
     - 2.10
   * - of them the lane
     - 9.91
     - 9.25
     - 9.27
     - 8.13
   * - clock gates
     - 0.24
     - 0.29
     - 0.29
     - 0.30
   * - clock tree buffers
     - 4.64
     - 4.68
     - 4.25
     - 4.23
   * - other cells, not split by unit
     - 12.45
     - 12.44
     - 11.57
     - 9.91
   * - total (sign-off's power_mw)
     - 79.99
     - 62.54
     - 60.15
     - 57.37

The macro gates save 17.45 mW, of which 16.65 mW is the macros' own Liberty
power, as review P1 estimated (16.7 mW). The macros' clock pins are now
clocked 2.01 times a ``clk`` cycle in all, against 6.42. The lane's registers
also read 0.66 mW less in run T20a, which we did not trace to a cause.
Despread's split saves 2.39 mW, 1.04 mW of it in despread's registers and the
rest in the tree below the new gate and in cells that the flat netlist does
not assign to a unit. The rotator gate saves 2.78 mW, 1.14 mW of it in the
lane's registers and 1.66 mW in other cells. Between runs T20 and T22 the
placement moved, so T20's own total (57.87 mW) differs from T22's by 0.5 mW.

Duty of the gates over the workload (T22):

.. list-table::
   :header-rows: 1

   * - gate
     - ENA duty
   * - ``u_gate_buffer``
     - 91.7 %
   * - ``u_lane[0].u_gate``
     - 45.8 %
   * - ``u_lane[0].u_unit/u_gate_rotators``
     - 22.5 %
   * - ``u_gate_capture``
     - 32.8 %
   * - ``u_gate_phase``
     - 27.6 %
   * - ``u_gate_despread``
     - 21.6 %
   * - ``u_gate_despread_streams``
     - 9.4 %
   * - ``u_gate_readout``
     - 9.2 %
   * - buffer macros 0 to 3 (chip enable)
     - 27.3, 23.9, 12.0, 12.0 %
   * - lane store 128x64 (read, write)
     - 31.4, 31.4 %
   * - lane store 64x64, each (read, write)
     - 15.7, 15.7 %

The core control unit's registers were left on the free-running clock. They
take 1.01 mW in every run, and synthesis already gates their enabled banks.
The rest, the input stage that consumes beats outside an NDP, the sequencer,
the handshakes and the NDP counter, must see every cycle. The window mask's
four registers stay on the lane clock, because they must read 1 outside F2.

Run T20
-------

The first full pass (commit 0c9e487) routed with no overflow and no router
violation. Its sign-off met timing (setup +19.5 ps at SS, hold +7.4 ps at FF)
and the power goal (57.9 mW), and failed only three checks. The register
comparison stopped, because with stages of one array written from processes
on two clocks, sign-off's RTL reading took despread's tone pipeline for a
memory with two write clocks and could not map it. Each stream's stages now
sit in arrays of their own (commit eb6cf66). The views and the record still
held release 1.2's. The mutant check left two new survivors, 9 and 25, which
got unit tests of their own (commit 4ad95fe).

Run T20 was the first full pass to meet timing, so the RTL of release 1.3 was
frozen at it. The one RTL change after it, the despread arrays, had its
reason in run T20's register comparison and changes no function.

::

   ERROR rtl          0 of 1 items passed, 182 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   PASS  power        4 of 4 items passed, 1961 s
   figures: ... power_mw=57.867 ... setup_slack_ns=0.01948 hold_slack_ns=0.007356

Run T21
-------

Run T21 (commit b4781b3) wrote the record with ``--record`` and failed the
electrical check on two clock gates' test enables.

::

   FAIL  electrical   11 of 13 items passed, 1338 s
           fail slew/func/SS: 3 pins over; worst u_gate_despread_streams/u_cell/SE 0.3339 ns (at most 0.32)

The tree builder moves clock gates toward their sinks, and the test_mode leaf
that the scan stitch had built at placement for eight gates then spread over
90 by 130 um. The tree stage now gives each gate that stands more than 20 um
from its leaf buffer a buffer of its own beside it (commit dd74df6), which
took eight gates. The register comparison passed, and only mutant 25
survived in that draw besides 105 and 108.

Run T22
-------

Run T22 (commit 6cbdfc4, a clone away from the locked files, so the lock
check read N/A) rebuilt the block from the flow's first stage, ran the whole
sign-off with ``--record`` and every project check. Sign-off gave SIGNOFF
OPEN: 27 passed, and only the NDP goal failed, which stands in
``signoff/pending`` because the locked limits hold it at 64.0 cycles. Commit
33e88db holds its record and views.

::

   OPEN  goals        7 of 8 items passed, 0 s
           fail bench_ndp_cycles: 6087 (at most 64) [open: ...]
   figures: ... synth_cells=92869 ... power_mw=57.367 ... setup_slack_ns=0.011867 hold_slack_ns=0.007786
   SIGNOFF OPEN chest (not signed off): 27 passed; open: goals; not applicable: lock, frozen, antenna, levels, faults, record

Worst paths of both modes, sign-off:

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
   * - setup, func, SS
     - +11.9 ps
     - ``g_twiddle[2].u_twiddle/g_even.octant_two_1`` to
       ``sine_product_2[34]`` in the lane's W32 twiddle multiplier
   * - hold, func, FF
     - +7.8 ps
     - ``u_despread/read_word[230]`` to ``u_despread/late_word[102]`` (SI)
   * - setup, shift, SS
     - +4,642.8 ps
     - ``scan_lockup_0/Q`` to ``u_apb/sign_words[219]`` (SI)
   * - hold, shift, FF
     - +7.8 ps
     - the func path above
   * - output setup, func, SS
     - +93.2 ps
     - ``u_despread/read_word[162]`` to ``scan_out[1]``
   * - output hold, func, FF
     - +64.6 ps
     - ``u_apb/prdata[26]`` to ``prdata[26]``

Project checks on the same layout:

::

   clock  corner   sinks macro_pins insertion_ps earliest_ps   latest_ps  skew_ps
   clk    slow     16834         10        283.0       232.0       260.3     28.3
   clk    fast     16834         10        179.4       143.4       165.1     21.7
   pclk   slow       689          0        101.3        87.5        92.2      4.7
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
   scan shift check: 8 chains, 17511 flops, 8760 shift cycles
   formal-lane-cycles: PASS
   formal-symbol-close: PASS
   extra-bench: 3 of 3 runs passed

The macro gates stand 3.6 to 5.5 um from their clock pins, with 128.5 to
454.5 ps of setup slack on their enables at SS, and the clock report counts
all ten macro clock pins. The loop report read +43.1 ps into the
accumulators and +88.4 ps around the loop at run T20's placement, and +18.5
and +68.6, +17.7 and +63.1, +18.3 and +61.1 ps on the routed layouts of runs
T20, T21 and T22, against release 1.1's +17.1 and +60.9 ps.

Run T23
-------

Run T23 is the release run. It cloned commit 33e88db afresh beside the
locked files, started from an empty ``build/`` and ran ``make signoff
SIGNOFF_FLAGS=--release``: the flow to GDS with its hold ECO, the views and
the whole sign-off at the release bars, in 47 minutes. Its layout is run
T22's, the DEF byte for byte, and so are its figures, the record among them
(17 of 17). Only coverage differs, since a release counts the design's
twelve runs alone (99.6 % of lines and 99.3 % of branches). The lock passed
against the locked files.

Sign-off gave SIGNOFF FAIL with 29 checks passed and one failed, the NDP goal
that the locked limits hold at 64.0 cycles. A release allows no pending row,
so that row, which keeps a normal run at SIGNOFF OPEN, fails it here. Every
other goal passed, the power goal among them. Since make stops on the
verdict, ``make checks extra-bench`` then ran by hand in the same clone on the
same layout, and every check passed with the figures of run T22.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  mutants      2 of 2 items passed, 2473 s
           note: survivor 25 (all): rtl/clock_gate.sv:9: u_lane[0].u_unit.u_gate_rotators.enable stuck at 1 ...
   FAIL  goals        7 of 8 items passed, 0 s
           fail bench_ndp_cycles: 6087 (at most 64) [open: ...]
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ndp_cycles=6087 bench_lane_cycles=1117 synth_cells=92869 ... power_mw=57.367 ... setup_slack_ns=0.011867 hold_slack_ns=0.007786
   SIGNOFF FAIL chest (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Release 1.3 is therefore not signed off. The block meets every target that
the requirements state, and the one miss is the locked goal's value.

What was not checked
--------------------

Sign-off's mutant check counts only the testbench, so mutant 25 (the rotator
gate held open) stays a survivor there although the lane unit bench catches
it. The three extra-bench runs are not counted at a release and run in
``make extra-bench``. The power of runs T20a and T20b comes from sign-off's
power check alone, not from a whole sign-off of those variants. The macro
figures rest on typical-only models and are estimates.
