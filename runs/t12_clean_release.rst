Runs T10 to T12: whole sign-off from a clean checkout, and the release run
==========================================================================

Each run started from a fresh clone of the repository with no ``build/``
folder and ran ``make signoff`` alone on the machine, eight layout threads
and ``-j 4`` for sign-off. The flow's inputs did not change from run T9 but
for the shift constraints, whose hold exception from ``pclk`` now covers only
the D pins of ``clk`` flops (design review V1), so the layout came out
bit-identical to T9's, picture included.

.. image:: t12/chest.png
   :width: 300

Run T10 (commit 231c608, ``SIGNOFF_FLAGS=--release``) passed 28 checks in 53
minutes and failed one, the record::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 1864, recorded as 1865 (within 0.02)
    SIGNOFF FAIL chest (not signed off): 28 passed; failed: record

The narrowed exception leaves one more endpoint timed in the shift mode, the
scan input after ``scan_lockup_1``, so the figure moved by exactly the hop
that V1 asked to time. Every other recorded figure matched T9's. Sign-off
refuses ``--record`` together with ``--release``, so run T11 (commit eaabba4,
a fresh clone of its own) built the flow and renewed the moved figures alone
with ``signoff run signoff/chest.toml --only exceptions --record`` (3
figures written, 19 minutes), and commit ef6c63e holds the new
``runs/signoff.csv``.

Run T12 (commit ef6c63e, ``make signoff SIGNOFF_FLAGS=--release``) took 59
minutes for the flow, the views, the whole sign-off and the project checks,
and ended with SIGNOFF PASS at the release bars::

    PASS  rebuilt      3 of 3 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 1316 s
    PASS  electrical   13 of 13 items passed, 1473 s
    PASS  slack        36 of 36 items passed, 1477 s
    PASS  coverage     3 of 3 items passed, 1513 s
    PASS  bench        16 of 16 items passed, 1559 s
    PASS  ir           2 of 2 items passed, 2321 s
    PASS  gatesim      24 of 24 items passed, 2474 s
    PASS  drc          3 of 3 items passed, 2898 s
    PASS  mutants      2 of 2 items passed, 3078 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS chest: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check reads not applicable in a clone outside the project's home,
where the locked files are not beside it. ``signoff lock`` passed on the
working copy with the same ``signoff/chest.limits.toml``.

Report lines of T12:

- goals: die area 40,393 um2 (at most 40,393), width 158.81 um and height
  254.34 um, NDP 6,087 of 6,200 cycles, lane 1,117 of 1,200
- rebuilt: ``views/chest.lef`` equal, both Liberty models with 0 entries
  different from the views just built
- slew at SS: worst ``u_gate_readout/u_cell/SE`` 0.2767 ns (at most 0.32)
- IR drop: VDD 1.38 %, VSS 1.49 % (at most 3 %), clock skew 20.3 ps, port
  skew 10.4 ps, power 78.0 mW at TT, 47.7 mW of it the macros' stated power
- lines 99.6 % and branches 99.6 % covered; mutants 30 of 30 and control
  mutants 18 of 20 caught, survivors 105 and 108, both proven equivalent by
  ``make formal-lane-cycles`` and ``make formal-symbol-close``
- gatesim: 12 bench runs on the synthesized and the final netlist, 24 of 24

Worst paths at sign-off:

.. list-table::
   :header-rows: 1

   * - mode, check
     - slack
     - path
   * - func, setup at SS
     - +18.1 ps
     - ``u_lane[0].u_unit/u_ctrl/time_in_vector[4]`` to ``rotator_phase[39]``
   * - func, hold at FF
     - +9.6 ps
     - ``u_despread/read_word[222]`` to ``read_word[192]``, neighbours of a
       scan chain
   * - shift, setup at SS
     - +4,590.7 ps
     - ``scan_lockup_0`` to ``u_apb/csd[11]``
   * - shift, hold at FF
     - +9.6 ps
     - the same despread chain neighbours as in func
   * - shift, hold at FF, hop out of ``scan_lockup_1``
     - +4,963.8 ps
     - ``scan_lockup_1`` to the scan input of ``u_readout/m_axis_tdata[179]``

The project checks ran after sign-off on the same layout, and all passed:

- ``make clock-report``: clk 291.4 ps insertion and 20.2 ps skew at SS,
  182.5 and 14.5 ps at FF; pclk 122.3 and 11.5 ps at SS
- ``make clock-insertion``: clk mean 257.9 ps at SS and 161.8 ps at FF, pclk
  110.5 and 65.5 ps
- ``make loop-report``: worst setup +27.5 ps into the despread accumulators
  at SS, worst hold +34.5 ps at FF
- ``make flat-timing``: one level; func +14.8 ps setup at SS and +9.3 ps hold
  at FF, shift +9.3 ps hold at FF
- ``make lockup-hops``: hops into the latches +91.1 and +98.5 ps, out of them
  +5,135.5 and +4,963.3 ps, at FF alone
- ``make port-slack`` and ``make liberty-boundary``: every port group timed,
  worst block hold +14.4 ps (APB) and worst model hold +23.8 ps (APB) at FF
- ``make utilization``: 64.2 %, 1.601:1, 428 pins, 7 macros;
  ``make vt-share``: SLVT 5.6 %; ``make ir-sources``: equal to the
  configuration; ``make reset-xcheck``: 1,970 checks
- ``make scan-check``: 8 chains, 19,550 flops, 8 passed
- ``make formal-lane-cycles`` and ``make formal-symbol-close``: both proofs
  passed

.. list-table:: Against run T9
   :header-rows: 1

   * - figure
     - T9
     - T12
   * - setup WNS at SS, sign-off
     - +18.1 ps
     - +18.1 ps
   * - hold WNS at FF, sign-off
     - +9.6 ps
     - +9.6 ps
   * - hold of the hop out of ``scan_lockup_1`` at FF
     - not timed
     - +4,963.8 ps
   * - excepted endpoints
     - 1,865
     - 1,864
   * - bench runs
     - 9
     - 12
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
   * - lines and branches covered
     - 99.6 %, 99.6 %
     - 99.6 %, 99.6 %
   * - IR drop, power, slew
     - 1.49 %, 78.0 mW, 0.277 ns
     - 1.49 %, 78.0 mW, 0.277 ns

Not checked here: the sign-off DRC ran the deck on 84 of the die's 416
windows, as it draws them, and LVS traced metal and vias only, since the kit
has no LVS deck. The macros' power and the IR drop rest on their
typical-only views and are estimates.
