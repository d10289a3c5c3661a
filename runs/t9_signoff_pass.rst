Run T9: bounded scan enable leaves and the hold ECO, sign-off passes
====================================================================

The flow of b1a8b72, eight threads, from a clean build folder. Two changes
from run T8: a scan enable leaf also ends where its loads would span more
than 30 um of half perimeter (design review L4), and a hold ECO stage on the
routed database times both modes with the fast corner alone and pads every
data pin under 8 ps of hold slack (L5).

.. image:: t9/chest.png
   :width: 300

Flow figures (the final stage, both corners, the flow's own extraction):
setup +14.8 ps at SS, hold +9.3 ps at FF, 119,283 cells, SLVT 5.6 %,
utilization 64.2 %, no overflow, no router DRC marker in routing or in the
ECO. The stitch built 766 scan enable buffers in five levels (711 in T8).
The ECO stage found one net under 8 ps and placed one HB1 delay cell; its
own hold reading afterwards was +9.3 ps.

The whole sign-off, ``signoff run signoff/chest.toml -j 4 --record``, ran
alone on the routed GDS in 46 minutes, in both modes and at SS, TT and FF::

    PASS  equiv        6 of 6 items passed, 714 s
    PASS  bench        13 of 13 items passed, 1074 s
    PASS  power        4 of 4 items passed, 1344 s
    PASS  coverage     3 of 3 items passed, 1421 s
    PASS  electrical   13 of 13 items passed, 1484 s
    PASS  slack        36 of 36 items passed, 1486 s
    PASS  ir           2 of 2 items passed, 1767 s
    PASS  routing      6 of 6 items passed, 2058 s
    PASS  gatesim      18 of 18 items passed, 2314 s
    PASS  drc          3 of 3 items passed, 2535 s
    PASS  mutants      2 of 2 items passed, 2771 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS chest: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: setup_slack_ns=0.018135 hold_slack_ns=0.009636 power_mw=78.044 cell_area_um2=18244 wire_length_um=7.2456e+05

Report lines:

- slew at SS: worst ``u_gate_readout/u_cell/SE`` 0.2767 ns (at most 0.32),
  0 pins over in either mode
- IR drop: VDD 1.38 %, VSS 1.49 % (at most 3 %), at the lane's upper buffer
  macros
- clock skew 20.3 ps, port skew 10.4 ps, power 78.0 mW at TT on the workload
  run (47.7 mW of it the macros' stated power)
- lines 99.6 % and branches 99.6 % covered; mutants 96.7 %, control mutants
  90 % caught, survivors 24, 105 and 108 as in run T6

Worst paths at sign-off, functional mode:

- setup at SS, +18.1 ps: ``u_lane[0].u_unit/u_ctrl/time_in_vector[4]`` to
  ``u_lane[0].u_unit/u_ctrl/rotator_phase[39]``; the next three, +20.6 to
  +20.9 ps, end in the lane engine's combine stage (``fivefold_re/im``)
- hold at FF, +9.6 ps: ``u_despread/read_word[222]`` to
  ``u_despread/read_word[192]`` and ``read_word[256]`` to ``read_word[3]``,
  scan input paths between neighbours of a chain

Own checks on the same layout, run one after the other while and after
sign-off ran:

- ``make clock-report``: clk 291.4 ps insertion and 20.2 ps skew at SS,
  182.5 and 14.5 ps at FF; pclk 122.3 and 11.5 ps at SS; 18,874 clk sinks
  with 10 macro clock pins; passed
- ``make loop-report``: despread loop registers, worst setup +97.1 ps at SS,
  worst hold +34.5 ps at FF; passed
- ``make flat-timing``: one level, no partitions; functional mode +14.8 ps
  setup at SS and +9.3 ps hold at FF, shift mode +9.3 ps hold; passed
- ``make utilization``: 64.2 %, 1.601:1, corridor 21.60 um, 428 pins, 7
  macros; passed
- ``make vt-share``: SLVT 5.6 % of 119,290 cells; passed
- ``make ir-sources``: 15 M7 straps a rail, 195 VDD and 180 VSS landings at
  a 20 um pitch, equal to the sign-off configuration; passed
- ``make reset-xcheck``: 1,970 checks on the RTL; passed
- ``make scan-check``: 8 chains, 19,550 flops, 9,780 shift cycles; 8 passed
- ``make equiv``: the ECO's netlist equivalent to the RTL in 32 s
- ``make views``: GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDC
  files built
