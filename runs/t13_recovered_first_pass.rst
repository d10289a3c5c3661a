Runs T13 and T14: first full pass of the recovered design
==========================================================

The recovered RTL (*chest area recovery*) is frozen at commit fb023f4. Run
T13 cloned that commit afresh and ran ``make signoff`` from an empty
``build/``, alone on the machine with eight layout threads and ``-j 4`` for
sign-off: synthesis, the floorplan at the new outline, scan, the clock trees,
routing with the hold ECO, GDS, the views and the whole sign-off in both
modes, 51 minutes in all. ``make checks`` then ran on the same layout, since
``make signoff`` stops at a failing verdict. Run T14 repeated the whole
``make signoff`` from a fresh clone of commit a513070, which corrects only the
list of pending items, and rebuilt the same layout.

.. image:: t13/chest.png
   :width: 300

Cells by unit
-------------

Synthesized standard cells, macros left out, from ``make synth`` of release
1.0 (commit cef2d82, as in run T12) and of the recovered freeze (run T13):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - recovered
     - change
   * - despread
     - 43,283
     - 38,263
     - -5,020
   * - derotation
     - 7,055
     - 198
     - -6,857
   * - despread and derotation, budget 42,000
     - 50,338
     - 38,461
     - -11,877
   * - denoise lane, budget 34,000
     - 45,814
     - 39,177
     - -6,637
   * - capture
     - 1,435
     - 1,430
     - -5
   * - common phase
     - 3,826
     - 3,835
     - +9
   * - buffer ports
     - 68
     - 67
     - -1
   * - readout
     - 3,269
     - 3,242
     - -27
   * - control, APB, synchronizers, clock gates, top
     - 6,497
     - 6,161
     - -336
   * - whole block, about 91,000 planned
     - 111,247
     - 92,373
     - -18,874
   * - registers
     - 19,550
     - 17,503
     - -2,047

The units outside despread, derotation and the lane did not change in the
RTL. They move by a few hundred cells because synthesis redraws the whole
block. ``make unit-breakdown`` on the recovered netlist gives the parts: the
ramp rotators are 21,790 cells, the accumulators 7,427 and the tone pipeline
3,838 in despread; derotation keeps 198 cells of control; the lane's W512
rotators are 10,444, their tables 2,153, the radix-2 stages 5,658, the
combine stages 6,753, the twiddles 7,769 and the 4-point stage 2,815.
Placement gave 96,391 cells and the routed block holds 99,792, taps, fill
and decap not counted.

Sign-off
--------

T13 (commit fb023f4) passed 26 checks and failed two::

    OPEN  rebuilt      0 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 277 s
    PASS  electrical   13 of 13 items passed, 1196 s
    PASS  slack        36 of 36 items passed, 1201 s
    PASS  bench        16 of 16 items passed, 1585 s
    PASS  coverage     3 of 3 items passed, 1890 s
    PASS  ir           2 of 2 items passed, 2192 s
    PASS  rtl          7 of 7 items passed, 2208 s
    PASS  gatesim      24 of 24 items passed, 2213 s
    PASS  drc          3 of 3 items passed, 2487 s
    PASS  mutants      2 of 2 items passed, 2669 s
    FAIL  goals        5 of 10 items passed, 0 s
    FAIL  record       10 of 17 items passed, 0 s
    SIGNOFF FAIL chest (not signed off): 26 passed; failed: goals, record; open: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Both failures were in the list of pending items, not in the design. The die
area goal passes at 36,246 um2 (at most 40,393), so its pending row had
nothing under it, which sign-off counts as a failure, and the width and
height fail their minimums under the items ``die_width_um/min`` and
``die_height_um/min``, which the rows did not name. The record holds release
1.0's figures and had no row. Commit a513070 lists the width, the height,
the record and the views by the keys sign-off reports, and a partial run on
T13's layout (``--only size,placement,bench,goals,rebuilt,record``) read all
three open and nothing failed.

Run T14 (commit a513070, a fresh clone) took 49 minutes for the same
``make signoff``, rebuilt a layout bit-identical to T13's and ended open,
with every other check passed as in T13::

    OPEN  rebuilt      0 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 2445 s
    OPEN  goals        5 of 7 items passed, 0 s
    OPEN  record       10 of 17 items passed, 0 s
    SIGNOFF OPEN chest (not signed off): 26 passed; open: rebuilt, goals, record; not applicable: lock, frozen, antenna, levels, faults

Its figures equal T13's, and ``make checks`` then passed on its layout, so
every figure below holds for both runs. The lock check reads not applicable
in a clone outside the project's home; ``signoff lock`` passed on the
working copy.

Report lines of T13:

- goals: die 150.498 x 240.840 um, 36,246 um2 (the recovered freeze's
  outline, below release 1.0's goals of 158.81 x 254.33 um), NDP 6,087 of
  6,200 cycles, lane 1,117 of 1,200
- record: synth_cells 92,373 against 111,250, timed endpoints 72,630 against
  80,794, power 79.99 against 78.04 mW, cell, core and die area and wire
  length all smaller; setup and hold slack within the record's tolerance
- slew at SS: worst ``u_gate_despread/u_cell/SE`` 0.231 ns (at most 0.32)
- IR drop: VDD 1.50 %, VSS 1.53 % (at most 3 %), both at the lane store
  macros; clock skew 23.4 ps, port skew 14.9 ps at SS
- power 79.99 mW at TT on the workload, 47.5 mW of it the macros' stated
  power (an estimate), against release 1.0's 78.0 mW. The despread clock
  now also runs while derotation works (review C5)
- lines 99.6 % and branches 99.4 % covered; mutants 30 of 30 and control
  mutants 18 of 20 caught, survivors 105 and 108 as in release 1.0, both
  proven equivalent by ``make formal-lane-cycles`` and ``make
  formal-symbol-close``
- gatesim: 12 bench runs on the synthesized and the final netlist, 24 of 24
- rtl: 17,270 of 17,561 registers' next states proved equal to the RTL; the
  other 291, the rounded outputs of the lane's combine stages that now form
  23170 x in one stage, rest on 64 random runs of 20,000 cycles with no
  difference. The project's own equivalence proof (``make equiv``, run on
  the same layout) compares the whole routed netlist with the RTL with its
  registers free and passed

Worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack
     - path
   * - func, setup at SS
     - +7.2 ps
     - ``u_lane[0].u_unit/u_engine/g_lane[1].u_combine/eighth_im[6]`` to
       ``rounded_im[11]``, the 23170 x of the combine stage
   * - func, hold at FF
     - +9.9 ps
     - ``g_lane[2].u_combine/out_im[11]`` to the scan input of ``out_im[12]``
   * - shift, setup at SS
     - +4,636.8 ps
     - ``scan_lockup_0`` to ``u_apb/sign_words[317]``
   * - shift, hold at FF
     - +9.9 ps
     - the same combine chain neighbours as in func
   * - shift, hold at FF, hop out of ``scan_lockup_1``
     - +4,969.9 ps
     - ``scan_lockup_1`` to the scan input of ``u_despread/acc_q[1][0][0][16]``

The paths that the review marked (C1 to C3) all meet: none is among the
worst, so each has at least 7.2 ps of setup slack at SS. At placement the
worst path was derotation's new sample select into stream 0's first ramp
rotator, ``u_derotate/working[1]`` to ``g_ramp[0].g_chain[0].u_ramp/sum_1``,
at -34.0 ps with estimated wires, within 5 % of the period. Clock tree
repair and routing closed it.

Project checks
--------------

All passed on T13's layout:

- ``make clock-report``: clk 276.7 ps insertion and 24.5 ps skew at SS,
  175.3 and 20.5 ps at FF; pclk 104.1 and 6.9 ps at SS
- ``make clock-insertion``: clk mean 239.7 ps at SS and 150.2 ps at FF, pclk
  93.3 and 55.1 ps
- ``make loop-report``: 576 accumulator registers, worst setup +17.1 ps into
  them and +60.9 ps around the loop at SS, worst hold +30.3 ps at FF
- ``make flat-timing``: one level; func +2.1 ps setup at SS and +10.3 ps hold
  at FF, shift +10.3 ps hold at FF
- ``make lockup-hops``: hops into the latches +62.2 and +58.3 ps, out of them
  +5,122.1 and +4,969.9 ps, at FF alone
- ``make port-slack``: worst setup +25.7 ps (s_axis) at SS, worst hold +14.4
  ps (APB) at FF
- ``make liberty-boundary`` on the views just built: every port timed, worst
  setup +68.0 ps (s_axis) at SS and worst hold +23.5 ps (APB) at FF. The
  models read 29 to 43 ps better than the block's own figures at the stream
  ports, as in release 1.0
- ``make utilization``: 65.0 % routed, 1.600:1, 428 pins, 7 macros;
  ``make vt-share``: SLVT 10.6 %; ``make ir-sources``: equal to the
  configuration; ``make reset-xcheck``: 1,970 checks
- ``make scan-check``: 8 chains, 17,503 flops, 8 passed
- ``make formal-lane-cycles`` and ``make formal-symbol-close``: both proofs
  passed, since neither the lane sequencer nor the phase unit changed

.. list-table:: Against run T12 (release 1.0)
   :header-rows: 1

   * - figure
     - T12
     - T13
   * - synthesized standard cells
     - 111,247
     - 92,373
   * - routed standard cells
     - 119,283
     - 99,792
   * - die
     - 158.814 x 254.340 um, 40,393 um2
     - 150.498 x 240.840 um, 36,246 um2
   * - utilization, floorplan and routed
     - 61.9 %, 64.2 %
     - 62.0 %, 65.0 %
   * - setup WNS at SS, sign-off
     - +18.1 ps
     - +7.2 ps
   * - hold WNS at FF, sign-off
     - +9.6 ps
     - +9.9 ps
   * - clk insertion and skew at SS (clock report)
     - 291.4 ps, 20.2 ps
     - 276.7 ps, 24.5 ps
   * - IR drop, worst rail
     - 1.49 %
     - 1.53 %
   * - power at TT, workload
     - 78.0 mW
     - 80.0 mW
   * - slew, worst
     - 0.277 ns
     - 0.231 ns
   * - SLVT share
     - 5.6 %
     - 10.6 %
   * - NDP and lane cycles
     - 6,087 and 1,117
     - 6,087 and 1,117
   * - mutants caught, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - lines and branches covered
     - 99.6 %, 99.6 %
     - 99.6 %, 99.4 %

The layout of a smaller block
-----------------------------

The floorplan derives every position from the outline: the corner-turn
array with its corridor, a central channel of 24 % of the core width for the
port selects and despread, and the lane stores beside the west bank. The
smaller core therefore keeps the same data flow with narrower columns. At
first the stores landed 0.102 um off the 0.144 um period of the M3 to M5
tracks, against release 1.0's 0.066 um, and the router left 240 violations
at their M4 pins, so the floorplan now moves them to release 1.0's offset.
With that the routing has no violation and no overflow.

Open, and not checked here: the lane is 5,177 cells above its budget and
the block 1,373 above its plan (review C4). The SLVT share rose to 10.6 %
from T12's 5.6 %, still well under 32 %. The
outline goals, the committed views and the record stay release 1.0's until
the recovered design is released. The sign-off DRC ran the deck on 80 of the
die's 400 windows, as it draws them, and LVS traced metal and vias only,
since the kit has no LVS deck. The macros' power and the IR drop rest on
their typical-only views and are estimates.
