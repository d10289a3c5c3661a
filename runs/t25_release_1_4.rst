Runs T25 and T26: speed grades of 1.41 and 1.5 GHz, release 1.4
================================================================

Release 1.4 is one layout of release 1.3's function, implemented at 666 ps
and signed off at two grades: 1.41 GHz (709 ps) under ``signoff/chest.toml``
and 1.5 GHz (666 ps) under ``signoff/chest_1500.toml``. The RTL, the
testbench and its cases, the outline, the pins and the macro placement are
release 1.3's; only the constraints the flow closes against, and so the
netlist and the layout, changed.

.. image:: t25/chest.png
   :width: 300

Constraints and configurations
------------------------------

The functional constraints are one file, ``flow/constraints/func_mode.sdc``,
in which the core period is the only figure of a grade: each grade's file
sets ``core_period_ps`` (709 or 666) and sources it. The clock, the port
budgets (each edge's share of the period rounded up to a picosecond: 320 and
285 ps at 709, 301 and 268 ps at 666), the scan ports' half period (354 and
333 ps) and the one-period bounds of the resets and crossings follow from it.
Both configurations include ``signoff/chest_block.toml``, so they judge the
same layout, netlist and views; the 1.5 GHz one reads ``design_1500.json``,
whose core clock is 0.666 ns, so its bench and its power workload run at 666
ps. The flow reads the 1.5 GHz constraints from synthesis to the views.

What the one lever gained
-------------------------

The plan ranked three levers: faster cells through synthesis and repair,
then placement and the clock tree, then retiming in the RTL. The first
closed the block. Synthesis and every repair stage now read the 666 ps
constraints, with release 1.3's settings otherwise (the SLVT price of
synthesis, the repair's area and power prices, the tree and routing
settings are unchanged), and no RTL changed. The second and third levers
were not tried, since nothing was left to close; no lane stage and no
despread stage was made, and nothing stands in the pending list.

The "before" column is release 1.3's layout (run T23's build) timed by
sign-off's slack check under ``signoff/chest_1500.toml`` at 666 ps
(``--only slack``); the "after" column is run T25's layout under the same
configuration, from its whole sign-off.

.. list-table::
   :header-rows: 1

   * - at 666 ps, func, SS
     - release 1.3's layout
     - release 1.4's layout (T25)
   * - worst setup slack
     - -31.1 ps, lane W32 twiddle ``octant_two_1`` to ``sine_product_2[34]``
     - +5.2 ps, ``s_axis_tdata[37]`` to ``u_capture/slot1[37]``
   * - endpoints below 0 ps, TNS
     - 1,079, -12.56 ns
     - 0, 0 ns
   * - endpoints under 43 ps (of those sign-off lists)
     - 3,433
     - 1,031
   * - lane, worst and failing endpoints
     - -31.1 ps, 514
     - +15.0 ps (combine ``eighth_re[0]`` to ``rounded_re[17]``), 0
   * - despread
     - -27.3 ps (ramp rotator ``cos_digits[15]`` to ``cut[65]``), 490
     - +18.4 ps (ramp rotator ``total_digits[12]`` to ``cut[26]``), 0
   * - phase unit
     - -28.2 ps (``correlation_im[3]`` to ``cordic_y[35]``), 61
     - +17.2 ps (``a_x[3]`` to ``b_part3[18]``), 0
   * - buffer macros
     - -12.8 ps (despread ``write_chain_0[0]`` to ``wd_in[12]``), 13
     - +61.2 ps, 0
   * - hold at FF
     - not read
     - +8.3 ps
   * - SLVT share, routed (vt-share)
     - 5.7 %
     - 9.0 %
   * - LVT share, routed
     - 32.7 %
     - 42.8 %
   * - cells synthesized, routed
     - 92,869, 100,561
     - 95,787, 103,389
   * - placement, setup at SS (ideal clocks, estimated wires)
     - -39.5 ps at 709 ps (run T23)
     - +3.7 ps at 666 ps
   * - after the tree, after global route and repair (the flow's own timer)
     - +2.1, +7.2 ps at 709 ps (run T23)
     - +9.3, +3.2 ps at 666 ps, no overflow

The placement met 666 ps with ideal clocks and the global route had no
overflow, so detailed routing started from a placement well inside the
plan's bound of 5 % of the period. A first pass of the same sources at four
layout threads, beside run T24, gave the same stage figures as T25 at eight.

Where the SLVT cells went, by unit of the routed netlist (``make`` writes the
same count into ``build/eco/units.txt``; gates with made-up names count with
the first named cell that they drive, and the flow's buffers with ``top``):

.. list-table::
   :header-rows: 1

   * - unit
     - cells, release 1.3
     - SLVT, release 1.3
     - cells, release 1.4
     - SLVT, release 1.4
   * - lane (``u_lane[0].u_unit``)
     - 33,533
     - 1,771
     - 32,725
     - 2,860
   * - despread
     - 35,863
     - 1,168
     - 35,440
     - 2,169
   * - phase unit
     - 3,332
     - 206
     - 3,367
     - 397
   * - capture, readout, control, APB, buffer, derotation
     - 9,486
     - 136
     - 9,410
     - 163
   * - flow buffers and unnamed gates (``top``)
     - 18,320
     - 2,399
     - 22,416
     - 3,732
   * - clock gates and synchronizers
     - 27
     - 7
     - 31
     - 7
   * - all
     - 100,561
     - 5,687 (5.7 %)
     - 103,389
     - 9,328 (9.0 %)

Worst paths of both modes at both grades
----------------------------------------

From run T25's sign-off folders (``timing/MODE/CORNER/sta.tsv``): the whole
run under ``chest_1500`` and the record run under ``chest``. Run T26, the
release run, read the same figures (section Run T26).

.. list-table::
   :header-rows: 1

   * - check
     - 1.41 GHz (709 ps)
     - 1.5 GHz (666 ps)
     - path
   * - setup, func, SS
     - +29.2 ps
     - +5.2 ps
     - ``s_axis_tdata[37]`` to ``u_capture/slot1[37]``, at both: the west
       edge's input budget leaves 368 and 344 ps inside
   * - setup inside the block, func, SS
     - +58.0 ps
     - +15.0 ps
     - lane combine ``eighth_re[0]`` to ``rounded_re[17]``, at both
   * - hold, func, FF
     - +8.3 ps
     - +8.3 ps
     - ``u_lane[0].u_unit/u_store/staged_data_n[86]`` to the register
       file's ``wdata_in[22]``
   * - output setup, func, SS
     - +98.4 ps
     - +72.4 ps
     - ``u_readout/m_axis_tdata[11]`` to ``m_axis_tdata[11]``
   * - output hold, func, FF
     - +54.0 ps
     - +54.0 ps
     - a lane rotator register to ``scan_out[4]``
   * - setup, shift, SS
     - +4,656.5 ps
     - +4,656.5 ps
     - ``scan_lockup_0/Q`` to ``u_apb/sign_words[411]`` (SI)
   * - hold, shift, FF
     - +8.3 ps
     - +8.3 ps
     - the func path above

The west-edge inputs bind at both grades. Their paths run from the pin
through the port buffer to the capture registers, which take each beat into
one of two slots, and the budgets count from the mean clock arrival, so the
same path reads 24 ps better at 709 ps, where 24 ps more of the period is
left inside.

Power at both grades
--------------------

The workload runs at each grade's own period, so the same energy per cycle
gives more power at 666 ps. ``make power-table`` wrote ``t25/power_table_1410.rst``
and ``t25/power_table_1500.rst`` from the two sign-off folders.

.. list-table::
   :header-rows: 1

   * - part, mW at TT
     - 1.41 GHz (709 ps)
     - 1.5 GHz (666 ps)
   * - macro analysis power (limits, fixed)
     - 22.00
     - 22.00
   * - macro Liberty power
     - 8.80
     - 9.27
   * - registers
     - 12.22
     - 12.93
   * - clock tree and clock gates
     - 4.52
     - 4.78
   * - other logic
     - 10.37
     - 10.98
   * - total (sign-off's ``power_mw``)
     - 57.90, goal at most 64.0
     - 59.97, goal at most 66.7

Scaled by the periods, 22.0 + (57.90 - 22.0) x 709 / 666 = 60.22 mW, against
59.97 mW measured at 666 ps: the two figures are the same energy per cycle to
within 0.4 %, and the 666 ps figure is not the 709 ps one. Leakage, 1.06 mW
at 666 ps, does not scale with the clock, which accounts for 0.07 mW of the
difference. Release 1.3 read 57.37 mW at 709 ps; release 1.4 costs 0.53 mW
more there, from its 2,828 more routed cells and its faster cells. The
1.41 GHz goal binds, with 6.1 mW in hand, and the 1.5 GHz goal has 6.7 mW.

Project checks on T25's layout, and two faults they found
---------------------------------------------------------

``make checks`` on T25's layout first failed: ``make port-slack`` read the
west edge at -1.0 ps at SS at 666 ps, where sign-off reads +5.2 ps on the same
path. The project's timer session read the constraints before the parasitics,
and the constraints pick the register that the port budgets count from (the
one nearest the mean clock arrival) when they are read, so on a tree without
wires they picked a register whose arrival with its wires lies off the mean.
Sign-off extracts first and reads the constraints after. The session now does
the same (commit 1ffff3c), and so do the views, whose Liberty models and
hand-off constraints count from that register too; the views were written
again and committed (a51abf9). With that, the west edge reads +2.7 ps at 666
ps and +26.7 ps at 709 ps in ``make port-slack``, 2.5 ps under sign-off's
figures at both grades, as the two extractions differ.

The same session showed a fault in ``make grade-checks``: it gave the 1.41 GHz
constraints as ``FUNC_SDC``, which the flow's stage keys hold, so the targets
behind the checks rebuilt the whole block at 709 ps before checking it. The
checks now take their grade from ``CHECK_SDC`` and the views from
``VIEW_SDC``, and the flow's keys stay the implementation grade's. The block
was then rebuilt at 666 ps, and its final DEF equals the one that T25's
sign-off read, byte for byte. The flow's own stages still read the
constraints before the wires (README, open items).

The project checks then passed at both grades on T25's layout:

::

   clk    slow     16834         10        285.7       237.2       263.6     26.3
   clk    fast     16834         10        182.0       147.1       168.4     21.2
   clock report passed: insertion delay at most 380 ps and skew at most 60 ps
   666 ps: slow   setup  into         15.3  u_despread/read_word[90] -> u_despread/acc_q[3][1][0][15]
   666 ps: slow   setup  loop         58.9  u_despread/acc_q[0][1][1][2] -> u_despread/acc_q[0][1][1][13]
   709 ps: slow   setup  into         58.3  (the same paths)
   709 ps: slow   setup  loop        101.9
   loop report passed: no negative setup or hold slack at the loop registers
   macro gates passed: 10 clock pins, each behind its own gate within 10.0 um, every enable meets setup
   lockup hops passed: 2 lockup latches, every hop timed for hold at fast and met
   666 ps: s_axis setup 2.7 (model) 2.7 (block), scan setup 55.6 / 56.1, rst_n 134.2 / 155.2
   709 ps: s_axis setup 26.7 / 26.7, scan setup 77.6 / 78.1, rst_n 177.2 / 198.2
   liberty boundary passed at SS and FF at both grades: no interface more than 2.0 ps better than the block
   die 150.498 x 240.840 um (1.600:1), core 34574 um2, utilization 65.3 %, corridor 21.60 um, 428 pins, 7 macros
   SLVT share passed: 9.0 % of 103396 cells, at most 32 %
   reset X check passed: 1970 checks on the RTL of design.json
   scan shift check: 8 chains, 17511 flops, 8760 shift cycles
   formal-lane-cycles: PASS, formal-symbol-close: PASS
   extra-bench: 3 of 3 runs passed (at 0.709 ns, make grade-checks; at 0.666 ns in run T26)

The loop report read +21.9 ps into the accumulators and +60.1 ps around the
loop at T25's placement at 666 ps (``make loop-report-place``; +25.3 and +70.5
at 709 ps), against the plan's estimate of -25 ps into the loop on release
1.3's layout at 666 ps. The resets' setup reads 21 ps better in the block
than in the model at both grades, as in every release since 1.1, since the
model's check arc cannot hold the latency-free bound (integration notes,
section Model against block).

Run T26
-------

Run T26 is the release run of release 1.4. It cloned commit a51abf9 afresh
beside the locked files, started from an empty ``build/`` and ran ``make
signoff SIGNOFF_FLAGS=--release``: the flow to GDS at 666 ps with its hold
ECO, the views, the whole sign-off under ``chest_1500`` and then ``chest``,
``make checks extra-bench`` at 1.5 GHz and ``make grade-checks`` at 1.41
GHz, in 103 minutes, with nothing else running. Its routed DEF equals T25's
byte for byte, its views equal the committed ones (rebuilt, 6 of 6), and
every figure of T25 above came out the same.

::

   PASS  rebuilt      6 of 6 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 1387 s
   PASS  power        4 of 4 items passed, 1447 s
   PASS  ir           2 of 2 items passed, 1954 s
   PASS  mutants      2 of 2 items passed, 2918 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ndp_cycles=6087 bench_lane_cycles=1117 synth_cells=95787 die_area_um2=36246 core_area_um2=34574 cell_area_um2=16055 wire_length_um=6.5192e+05 power_mw=59.965 period_ns=0.666 setup_slack_ns=0.005165 hold_slack_ns=0.008304 timed_endpoints=72686 exceptions=11 excepted_endpoints=1866 max_delays_ns=0.666
   SIGNOFF PASS chest_1500: 30 passed; not applicable: frozen, antenna, levels, faults
   ...
   figures: bench_ndp_cycles=6087 bench_lane_cycles=1117 synth_cells=95787 die_area_um2=36246 core_area_um2=34574 cell_area_um2=16055 wire_length_um=6.5192e+05 power_mw=57.903 period_ns=0.709 setup_slack_ns=0.029165 hold_slack_ns=0.008304 timed_endpoints=72686 exceptions=11 excepted_endpoints=1866 max_delays_ns=0.709
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

IR drop read 1.03 % of VDD and 0.98 % of VSS at 666 ps, and 1.00 % and 0.97 %
at 709 ps. Coverage by the design's twelve runs was 99.6 % of lines and
99.3 % of branches at both grades. Mutants caught 29 of 30 and 18 of 20 at
both grades; the survivors are release 1.3's, 25 (the lane rotator gate held
open, which the lane unit bench catches), and 105 and 108 (proven equivalent
by ``make formal-lane-cycles`` and ``make formal-symbol-close``, which passed
in T26's ``make checks``).

The project checks in T26 read the figures of the section above at both
grades: clock report 285.7 ps insertion and 26.3 ps skew at SS, loop report
+15.3 ps into the loop and +58.9 ps around it at 666 ps (+58.3 and +101.9 at
709 ps), macro gates, lockup hops, flat timing and port slack passed, the
Liberty boundary at most 0.0 ps better than the block at both grades (worst
-0.5 ps, scan setup), utilization 65.3 %, SLVT 9.0 % of 103,396 cells, reset X
check 1,970 checks, scan shift through 8 chains of 17,511 flops, both formal
proofs, and the extra bench 3 of 3 at 0.666 and at 0.709 ns.

What was not checked
--------------------

The 1.41 GHz record (``chest`` rows of ``signoff.csv``) comes from a run of
the checks that give the record's figures (``--only
bench,size,placement,routing,power,slack,constrained,exceptions,sdc``), not
from a whole sign-off; T26's whole sign-off at the release bars then read the
same figures. Placement, clock tree and RTL retiming, the plan's second and
third levers, were not tried. The power of each grade rests on the macros'
typical-only models and is an estimate. The flow's own stages read the
constraints before the wires (README, open items), which leaves the west
inputs with about 60 ps more hold padding than sign-off needs.
