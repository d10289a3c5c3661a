Run T8: clock gates on scan_en, whole sign-off with a record
============================================================

The flow of c0c676c, eight threads, run again from a clean build folder on
bfcf146 with the same result. The clock gates that synthesis infers take
``scan_en`` as test enable (design review L2) and the test_mode tree has
leaves of eight (L3). Run T7, with the same changes but a delay cell still in
front of six clock gates' test enables, was stopped at routing and decided
nothing else.

.. image:: t8/chest.png
   :width: 300

Flow figures (routed, the flow's own extraction): setup +11.4 ps at SS, hold
+7.2 ps at FF, clk insertion 288.9 ps and skew 27.1 ps at SS, pclk 112.8 ps
and 4.8 ps, 119,152 cells, SLVT 5.5 %, utilization 64.2 %, no overflow, no
router DRC marker, the flow's limit report empty. The scan stitch took 1,184
repeaters off ``scan_en``; the 274 inferred clock gates joined its tree, which
has 711 buffers in five levels; the test_mode tree has 3 buffers for 9 loads.

The whole sign-off, ``signoff run signoff/chest.toml -j 4 --record``, ran
alone on the routed GDS in 45 minutes, in both modes and at SS, TT and FF::

    PASS  gatesim      18 of 18 items passed, 2078 s
    FAIL  electrical   11 of 13 items passed, 1165 s
            fail slew/func/SS: 26 pins over; worst u_derotate/u_rom/near_cos[4]$_DFF_P_/SE 0.3396 ns (at most 0.32), u_derotate/phase[0]$_DFFE_PP_/SE 0.3391 ns (at most 0.32)
            fail slew/shift/SS: 26 pins over; (the same pins)
    FAIL  slack        34 of 36 items passed, 1168 s
            fail hold/func/FF: -0.002575 ns (at least 0), s_axis_tdata[6] to u_capture/slot0[6]$_DFFE_PP_/D; 11 of 40084 endpoints miss, by 0.01267 ns in all
            fail hold/shift/FF: -0.002575 ns (at least 0), s_axis_tdata[6] to u_capture/slot0[6]$_DFFE_PP_/D; 11 of 40091 endpoints miss, by 0.01267 ns in all
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row chest:record: remove the row
    SIGNOFF FAIL chest (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: setup_slack_ns=0.014853 hold_slack_ns=-0.002575 power_mw=78.314 cell_area_um2=18260 wire_length_um=7.2453e+05

The other figures of the report: IR drop 1.49 % (VSS, at the upper second
buffer macro of lane 0), clock skew 26.3 ps, port skew 14.4 ps, lines 99.6 %
and branches 99.6 % covered, mutants 96.7 % and control mutants 90 % caught.
The gate-level runs now pass, test=resets among them, so the L2 fix holds.
``record`` wrote ``runs/signoff.csv`` and asked for the row that said it had
never been written to go.

Diagnosis of slack. The worst hold path, at FF::

    0.1475   input external delay (reference pin u_lane[0].u_unit/u_engine/g_lane[1].u_first/line_re[3][15]$_DFF_P_/CLK)
    0.1598 v hold12007/Y (HB1xp67_ASAP7_75t_R)
    0.1853 v input6946/Y (HB1xp67_ASAP7_75t_R)
    0.1873 v u_capture/slot0[6]$_DFFE_PP_/D
    0.1807 ^ u_capture/slot0[6]$_DFFE_PP_/CLK, behind u_gate_capture and u_capture/clockgate$_27
    -0.0026  slack (VIOLATED)

The port budgets count from the register nearest the mean clock arrival.
Sign-off times one corner at a time and so takes the register nearest the
fast mean, 147.5 ps. The flow times both corners in one session and takes the
register nearest the mean at both together, whose fast arrival is 155.7 ps,
so every input path read 8 ps better in hold in the flow than at sign-off;
the capture registers sit behind two clock gates, 33 ps after that reference.
A session with the fast corner alone, on the flow's extraction, read this
path at +1.4 ps, still 4 ps better than sign-off. Fix: a hold ECO stage on
the routed database (``flow/eco.tcl``) that times both modes with the fast
corner alone and puts a delay cell in front of every data pin under 8 ps of
hold slack. Tried on this routed database, it placed 47 delay cells and
routed them with no router DRC marker in 18 s.

Diagnosis of electrical. All 26 pins hang on two scan enable leaves,
``scan_enable_0_591`` and ``scan_enable_0_570``, whose 32 loads span 75 and
62 um of half perimeter; every other leaf spans under 30 um, the median 4 um.
A leaf takes a run of the chain order, and where that order jumps across the
die a run of 32 can hold registers of three units (here ``u_apb``,
``u_readout`` and ``u_derotate``). Fix: a leaf also ends where its
bounding box would pass 30 um of half perimeter.
