chest design review
===================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and fixed as below. A second review of the fixed
plan gave the cases S1 to S6. Rows A1 to A3 are the architecture changes made
after the first trial synthesis, each with the measured size that forced it.
Rows L1 to L5 are faults that the layout runs and their sign-off found in
the flow's scan, tree and timing scripts. Row D1 comes from a review of the
specification as built, and rows V1 to V5 from the review of run T9. Rows E1
to E5 come from the review of the area recovery's budgets, and rows C1 to C7
from the review of its RTL changes, in which a reviewer who had no part in
them worked the schedules, macro ownership, hazards, resets, timing, budgets
and arithmetic through the changed RTL with their own harness and model. Rows
G1 to G4 come from the review of the plan for the full-scale flag, the ECO
that makes release 1.2, and rows P1 to P3 from the review of the plan for the
power recovery of release 1.3. The review of the 1.5 GHz speed grade and the
faults mended in release 1.5 have sections of their own at the end.
Bench runs are named by their plusargs, model tests are functions in
``tests/test_model.py``, unit benches are folders in ``tests/unit/``, and
trial synthesis and placement are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Pilot tones carry only row 0 of P, so despread cannot separate the
       streams there. With LTF count 4 and a flat channel of 1 on every
       stream, a pilot despreads to [4, 0, 0, 0] instead of [1, 1, 1, 1].
     - high
     - After the ramp, every pilot of every stream and chain is replaced by
       the rounded mean of tones p - 1 and p + 1.
     - test=pilots (flat channel, and a different channel on each stream with
       every pilot compared), ``test_r1_flat_channel_four_streams``,
       ``test_pilot_fill_rule``
   * - R2
     - The transform to taps used the forward kernel, so tap index m held
       delay -m. With LTF count 1, taps at delays 0 and 3 and the window
       [0, 16), delay 3 lands at index 509 and is removed.
     - medium
     - Tones to taps with the inverse kernel, back with the forward kernel.
     - test=twotap, ``test_r2_two_taps_short_window``,
       ``test_taps_are_delays``
   * - R3
     - The NDP sum counted the denoise once. Each of two lanes takes two
       stream pairs, 1,900 cycles, so an NDP takes about 2,980 cycles, not
       2,030, and three lanes gain nothing.
     - medium
     - Budget corrected, and the specification says that three lanes do not
       shorten an NDP.
     - test=workload (FIGURE ndp_cycles and lane_cycles), compared with the
       budget in the specification
   * - R4
     - A register behind a clock gate never sees its synchronous reset. With
       ``m_axis_tready`` low, ``m_axis_tvalid`` high and a 20 ns core reset,
       the output bank gets no edge and ``m_axis_tvalid`` stays high.
     - high
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - test=resets (core reset during long backpressure and in every phase),
       four-state reset simulation with ``m_axis_tready`` low
       (``scripts/reset_xcheck.py``)
   * - R5
     - The input could not re-align after an error or a reset. With LTF
       count 2 while the FFT sends four symbols, the next start sees index 2
       and fails, and so does every later one.
     - high
     - A beat with index 0 after ``tlast`` or reset starts an NDP. Other beats
       are discarded and counted until one does.
     - test=format (extra symbols, wrong index, early and missing ``tlast``),
       test=resets (core reset in mid-capture), each followed by a good NDP
       and a check of DISCARDS
   * - R6
     - A core reset alone during the start or done handshake left the APB
       side with no outcome, and whether the start survived depended on the
       ``pclk`` edge that sampled the acknowledge.
     - high
     - The core reset is synchronized into ``pclk``. A busy NDP, including a
       start in flight, ends with ERROR core reset, DONE, PENDING and the
       interrupt (completed by S4).
     - test=resets (core reset swept over every cycle of both handshakes,
       APB access in the first cycle after the reset), ``tests/unit/ctrl``
   * - R7
     - The size limit of 160,000 cells lets the check pass up to 240,000
       synthesized cells, above the 110,000 that sign-off fits here.
     - medium
     - None. The limit is a ceiling at twice the estimate, since synthesis
       settings alone move the count by half. LANES = 2 is kept only up to
       110,000 synthesized cells, and the count is reported against 80,000.
     - run T1 (count per unit), run T2 (whole block)
   * - R8
     - Insertion delay (380 ps) and skew (60 ps) are not in the limits, so a
       uniformly late tree passes every port budget.
     - medium
     - None in the limits, because sign-off's clock figures leave out the
       macro clock pins. A project script measures both over every register
       and macro clock pin, and each stays pending until met.
     - ``scripts/clock_report.tcl`` on every routed run, seen to fail once on
       a bad tree
   * - R9
     - The cell budgets were below what the rates need. 16 complex rotators in
       despread and at least 9 complex multipliers and 116 samples of storage
       a lane give about 90,000 cells at best and 145,000 with a plain
       mapping.
     - high
     - Despread 32,000 and 26,000 a lane, with three-multiplier products,
       constant W16 and W32 multipliers and shared W512 rotators. LANES = 2
       unless over 110,000, and the outline from the measured size.
     - run T1, and rows A1 to A3 for what followed
   * - R10
     - A 10 um corridor holds 364 M4 and M6 tracks against 470 wires west and
       up to 786 east, and the lane buses had no stated path across the
       macro columns.
     - medium
     - Corridor of at least 20 um, packing and beat assembly in the channel,
       lane buses across the macro columns on M6 (between the M6 straps since
       S2).
     - ``scripts/check_floorplan.py`` in CI on every placement, routing in
       run T2
   * - S1
     - The known LTF value of each tone was never removed, so on every tone
       whose value is -1 the channel entered the transform with the wrong sign
       and the window cut the channel itself.
     - high
     - A programmable LTF sign table, applied at capture. The bench stimulus
       is generated from a transmitted NDP through a known channel.
     - ``test_sign_removal_and_capture_layout``,
       ``test_wrong_sign_table_gives_large_error``, every bench case
   * - S2
     - With no M6 straps over the buffer macros, the lower macros drew their
       supply through M5 alone from 84 um away and could not meet 3 % IR drop.
     - medium
     - M6 straps across the macro columns at a regular pitch, with the lane
       buses routed between them.
     - static IR analysis of the sign-off run, with sources from
       ``scripts/ir_sources.py``: ir passed on runs T3 and T6 (1.48 % on
       run T6)
   * - S3
     - After an APB reset alone, BUSY read 0 while the old NDP still ran, so a
       new START could be accepted during it.
     - high
     - The core's busy level is synchronized into ``pclk`` and ORed into
       BUSY, and ``pready`` stays low for four ``pclk`` cycles after
       ``presetn`` is released.
     - test=resets, ``tests/unit/ctrl``
   * - S4
     - A start that met a core reset was dropped without any completion, so
       software waited for a done that never came.
     - high
     - Every accepted start that a core reset drops ends with ERROR core
       reset, done pending and the interrupt. START is refused while the APB
       side sees the core in reset.
     - test=resets, test=apb, ``tests/unit/ctrl``
   * - S5
     - With asynchronous assertion, a reset could reach the registers of one
       domain on different edges and leave them in inconsistent states.
     - high
     - Assertion and release both synchronous in each domain, through three
       stages, with a minimum length of 20 ns.
     - test=resets, four-state reset simulation (``scripts/reset_xcheck.py``)
   * - S6
     - After a truncated NDP, the beat that disagreed was the first beat of
       the next good NDP, and discarding it lost that NDP as well.
     - medium
     - A disagreeing beat that itself starts an NDP stays in the input stage
       and starts the next armed capture.
     - test=format
   * - L1
     - The slew misses at SS that run T3 put on the test_mode tree were on the
       scan enable tree: repair had turned it into 1,272 repeaters and power
       recovery had shrunk the stitch's buffers to delay cells, since the net
       is constant in every timed mode.
     - medium
     - The stitch takes repair's repeaters off both enables, builds each tree
       with a root at the port and branches of eight, and marks the trees
       do-not-touch.
     - sign-off electrical, runs T4 to T8
   * - L2
     - The scan swap gave the 274 clock gates that synthesis infers
       ``test_mode`` as test enable, so in test mode their registers loaded
       on every clock and the function changed. The equivalence proofs hold
       ``test_mode`` at 0 and could not see it.
     - high
     - Those gates take ``scan_en``; the source's own gates keep
       ``test_mode``.
     - sign-off gatesim of the routed netlist, test=resets (its NDP in test
       mode), run T6 failing and run T8
   * - L3
     - The test_mode tree's leaves of 32 clock gates spread over the die gave
       0.344 ns of slew at SS on extracted wires, where the flow's estimate
       showed none.
     - medium
     - Leaves of eight on the test_mode tree.
     - sign-off electrical, run T8
   * - L4
     - Two scan enable leaves took runs of the chain order that jumped across
       the die and spanned 75 and 62 um, and gave up to 0.340 ns of slew at
       SS at 26 scan enables (run T8).
     - medium
     - A leaf also ends where its loads would span more than 30 um of half
       perimeter.
     - sign-off electrical, run T9
   * - L5
     - The layout stages time both corners in one session, where the port
       budgets follow a register 8 ps later at FF than the one that sign-off,
       one corner at a time, takes; 11 input paths missed hold at sign-off by
       up to 2.6 ps (run T8) while the flow read them as met.
     - medium
     - A hold ECO stage on the routed database times both modes with the fast
       corner alone and pads every data pin under 8 ps of hold slack.
     - sign-off slack, run T9
   * - A1
     - Run T1 gave 72,643 cells for despread against the 32,000 planned, and
       177,810 for the block. Despread's 16 complex rotators took about
       62,000 of them, eight of those for the derotation of every symbol.
     - high
     - Derotation in place. Symbol 0 is the reference and is not rotated.
       ``u_derotate`` rotates symbols 1 to L - 1 in their own macros with two
       rotators as soon as each phase is valid, mostly during capture, and
       despread accumulates straight from the buffer. Despread is about
       44,700 cells and derotation 7,600 by unit synthesis.
     - run T1, ``tests/unit/despread`` (derotation and despread images),
       ``test_symbol_zero_is_not_rotated``,
       ``test_derotation_in_place_image``, the bench's FIGURE ndp_cycles
   * - A2
     - Run T1 gave 45,325 cells for each lane against the 26,000 planned. A
       lane had one 16-point and two 32-point engines.
     - high
     - One four-sample engine serves all transforms in four passes a vector
       (F1, F2, I1, I2), with the window between F2 and I1 and the same
       arithmetic. A vector takes 558 cycles and a stream pair 1,117. The
       lane is about 39,800 cells by unit synthesis.
     - ``tests/unit/lane`` (engine and lane against the model), the bench's
       FIGURE lane_cycles (1,117 of 1,200)
   * - A3
     - After A1 and A2, despread, derotation and two lanes alone still come to
       about 131,900 cells, over the 110,000 that sign-off fits.
     - high
     - ``LANES`` = 1 by the plan's rule, so the block has seven macros (four
       256x128 and the lane's three regfiles). One lane takes all four stream
       pairs, and an NDP of LTF count 4 measures 6,087 cycles of the 6,200
       allowed, a margin of 113 cycles that stays a known risk.
     - run T1, run T2 (whole-block count), the bench's FIGURE ndp_cycles
   * - D1
     - The specification started the common-phase CORDIC after the last pilot
       of a symbol (tone 500) and let derotation take the symbol's macro once
       its phase was valid, with nothing that waits for capture's last write.
       With LTF count 2, full rate to tone 500 of symbol 1 and then a 40-cycle
       gap, the phase would be valid while capture still had words 250 to 255
       of macro 1 to write, and those words would be lost.
     - high
     - None needed in the RTL. The phase unit closes a symbol only at the end
       that capture reports, the cycle after it writes word 255, so
       ``theta_valid[n]`` rises 18 cycles after that write at every input
       rate. The specification now states this rule, and that a format error
       freezes phase and derotation until a START clears every phase-valid
       bit but symbol 0's.
     - test=derotation (gaps among tones 501 to 511 at LTF counts 2 and 4,
       paced input, START in the first cycle after DONE), the buffer's
       assertion in every RTL run, seen to fail on an RTL copy that ends the
       symbol at tone 500
   * - V1
     - The shift constraints dropped every hold check from ``pclk`` to
       ``clk``, with the reason that no chain crosses the clocks, but chain 7
       changes clock twice. The hop from lockup latch ``scan_lockup_1`` to the
       first ``clk`` flop after it went untimed in shift, where the ``clk``
       tree's insertion is 182 ps at FF and the ``pclk`` tree's 73 ps.
     - medium
     - The exception now covers only the D pins of ``clk`` flops, which
       every scan flop ignores while ``scan_en`` is high. The hop out of
       ``scan_lockup_1`` reads +4,963 ps of hold slack at FF, since the latch
       passes its bit on the falling edge. The layout did not change.
     - ``make lockup-hops`` (fails with the old constraints), sign-off slack
       in the shift mode, run T10
   * - V2
     - Mutant 24 of the sign-off mutant check (the reset term of the despread
       clock gate's enable inverted) survived every run, since from a start
       of zeros the despread unit is idle anyway.
     - medium
     - Runs that power up from a random register state, with each reset at
       20 ns alone and together. From seed 31 the despread unit wakes busy,
       and the mutant fails the first output beat.
     - test=random_start (seeds 31 and 12), test=window, test=twotap and
       test=pilots from random starts, sign-off mutants
   * - V3
     - Mutant 105 (``chain`` stuck at 1 in the lane control's
       ``pair_cycles``) survived every run.
     - low
     - None in the design. It is proven equivalent at the block's ports by
       k-induction on a miter of the sequencer, the lane clock gate and the
       lane control, from a reset at power-up.
     - ``make formal-lane-cycles`` (fails on chain stuck at 0), in CI
   * - V4
     - Mutant 108 (``!in_flight`` stuck at 1 in the phase unit's
       ``closing``) survived every run, and no case ended a symbol within a
       few cycles of its last pilot.
     - low
     - None in the design. At the full rate tone 511 comes 11 cycles after
       tone 500, and the last product of that pilot is in on the edge on
       which the symbol end is taken, so ``in_flight`` is never high while a
       symbol end is pending. An early ``tlast`` after tone 500 is a format
       error and raises no symbol end. A k-induction proof shows that
       ``pending`` and ``in_flight`` are never high together, so the mutant is
       equivalent at the ports.
     - test=derotation (full rate through tones 500 to 511, and ``tlast`` on
       tone 501 followed by a good NDP), ``make formal-symbol-close`` (fails
       with ``!in_flight`` stuck at 0), in CI
   * - V5
     - The bench swept a core reset over every cycle of the start and done
       handshakes, but an APB reset only across the done, and no run started
       from a random register state.
     - medium
     - An APB reset of 20 ns swept over every pclk cycle of the start
       handshake, each with the outcome of *chest ports and registers*,
       section Where requests meet, and power-ups from a random state with
       both resets together and each alone, each followed by an access in
       the first cycle after release and an exact NDP.
     - test=resets, test=random_start, test=window, test=twotap,
       test=pilots, test=derotation
   * - E1
     - A lane of 26,000 cells cannot keep the schedule and the arithmetic.
       F1 and I1 rotate four samples a cycle, and with two a cycle a vector
       would take 1,024 data cycles against its 600. The four W512 rotators
       cost about 13,600 cells as built, and the engine's adders and
       registers about 14,700 more even at one cell an adder bit.
     - high
     - The lane's budget is 34,000, set from the floors. The recovery starts
       from a breakdown of release 1.0 by part. The lane reached 39,177 at
       the recovered freeze (C4).
     - runs/area_breakdown_1_0.rst, synthesis by unit after each change
       (*chest area recovery*, section Outcome)
   * - E2
     - Despread and derotation at 38,000 are not plausible. Sharing
       despread's ramp rotators saves about 5,900 and leaves about 44,000,
       and two lanes then come to about 125,000 cells, 106,600 only with
       every unit at its most optimistic floor.
     - high
     - Budget 42,000 for despread and derotation, two lanes out of this job,
       ``LANES`` stays 1 and the block about 91,000. Despread and derotation
       reached 38,461 at the recovered freeze.
     - synthesis by unit, run T13
   * - E3
     - The testbench's core reset in denoise draws its cycle from 1,150 to
       3,249 after the last input tone. One lane covers that with denoise,
       but with two lanes denoise ends near 2,197, and about half the draws
       would land in readout or after DONE.
     - high
     - ``LANES`` stays 1, so the testbench holds as it is. A two-lane design
       would need that window reviewed first.
     - test=resets on every landing
   * - E4
     - A rule that the NDP may only get shorter forbids even a one-cycle
       register in front of a shared rotator (6,087 to 6,088), which the
       requirement's 6,200 allows.
     - low
     - The NDP keeps at least 80 cycles in hand, at most 6,120. The recovered
       design keeps 6,087.
     - FIGURE ndp_cycles in every sign-off run
   * - E5
     - At two lanes the ID register would read 0x4348_0102 against the
       documented reset value 0x4348_0101.
     - low
     - None needed at one lane.
     - none
   * - C1
     - Despread's write data is no longer a register. It is selected from the
       tone stages by one register per stream that drives 128 select inputs,
       ahead of the buffer's owner select. With a 250 ps output budget in a
       scratch synthesis it arrived at 346 ps against 123 ps in release 1.0,
       and the Memories rule said that macro inputs come straight from
       registers.
     - medium
     - Kept, because the routed block meets 709 ps with its wires: no such
       path is among the worst, whose setup slack is +7.2 ps at SS in runs
       T13 and T14. The
       specification's Memories rule now names this select.
     - sign-off slack of run T13 (the macro pins are timed, with the macros'
       typical views)
   * - C2
     - New path from derotation's ``running`` flop (about 90 loads) through
       the phase select into stream 0's table. In a scratch synthesis with
       120 ps for that flop and its fan-out it missed by 100 ps, though the
       table output is only used five steps later.
     - medium
     - None in the RTL, since the routed block meets the path. Had it missed,
       a register copy beside the table would have been the fix, not a
       multicycle exception.
     - sign-off slack of run T13
   * - C3
     - Engine lane 2's twiddle multiplier has four select flops where release
       1.0 had 18, and ``octant_two_1`` drives about 525 inputs. Its path to
       ``imag_product_2`` was 100 ps worse than release 1.0's worst lane path
       in a scratch synthesis.
     - medium
     - None in the RTL, since the routed block meets it after repair.
     - sign-off slack of run T13
   * - C4
     - The lane misses its budget: 39,177 cells against 34,000 at the
       recovered freeze. Only engine lane 2's twiddle rows implement L2, and
       the complemented delay lines remove inverters, not flops.
     - medium
     - Listed as open. The rest needs another engine or rotator
       architecture (*chest area recovery*, section Outcome). The block is
       92,373 cells against about 91,000, well under the 110,000 that
       sign-off fits.
     - synthesis by unit, run T13
   * - C5
     - Derotation opens the whole despread clock gate, about 1,570 more
       cycles an NDP at LTF count 4 for about 5,600 flops, and the
       accumulators and the rotators of streams 1 to 3 toggle on stale data
       since their selects are not gated by ``busy``.
     - low
     - Not changed in this pass. The sustained workload's power is measured
       in run T13 against release 1.0's 78.0 mW, and a gate of its own for
       the shared part is the fix if the figure calls for one.
     - sign-off power and IR of run T13
   * - C6
     - The plan's change D1 spoke of a 19-bit core, while the RTL's ramp
       cores are 18 bits.
     - low
     - *chest area recovery* now names both widths.
     - none
   * - C7
     - After a format error derotation freezes with its macro enables set,
       and the buffer repeats the held access while the NDP finishes and on
       the edge after START, so a macro can take the old rotated word again
       (macro 2, address 128 in the reviewer's harness). Release 1.0 did the
       same. The specification said that START stops the enables.
     - low
     - None in the RTL. The word is never read, since capture writes every
       word of a macro before it is read again. The specification now says
       so.
     - test=format, test=derotation, test=resets
   * - G1
     - Checking each beat leaves the beat assembly, the output register's
       input, as the flag's only source. The ECO copies fan-in cones from a
       fresh synthesis, whose names do not match, so it would bring in a
       second beat assembly (500 to 770 cells), and about 1,150 nets would
       gain a load. The estimate of 400 to 600 cells becomes about 800 to
       1,050.
     - medium
     - Readout checks each word at its registered read data, for the
       streams that the LTF count uses, about 400 cells.
     - sign-off's [frozen] figures in the ECO's configuration, run T19: 539
       cells added against the goal of at most 997 (1 % of 99,792), 532 gates
       and seven registers, since one register a stream was added for timing
       (the first pass, with the four streams' checks in one cycle, missed
       setup by 200 ps at SS); and the patched testbench, which compares the
       flag with the beats received after every done
   * - G2
     - New registers on nearby free leaves. STATUS[4] on a free ``pclk``
       leaf reloads the core's payload bit on every edge, so after a
       full-scale NDP A and a clean NDP B it falls while BUSY is 1, and
       after a core-reset outcome it shows B's value instead of keeping its
       own. Equivalence and crossings would fail only after a route and a
       sign-off.
     - medium
     - Each new register takes the clock net of its counterpart in the
       patched synthesis (the same gate, at that net's nearest leaf), and
       the placed ECO netlist is proved equal to the patched RTL before
       routing.
     - equivalence of the placed ECO netlist in the ECO script, and
       sign-off's equiv and crossings in the ECO's configuration, run T19, and the
       patched testbench, which also reads STATUS while BUSY is 1 after each
       START of test=full_scale
   * - G3
     - Readout's clock is gated off outside readout, so an NDP that ends in
       a format error never clears its flag. After a full-scale NDP A, an NDP
       B with a wrong symbol index on its third beat records ERROR 1 with
       FULL_SCALE 1, against 0. The same holds after a core reset in
       mid-readout.
     - medium
     - Core control loads the payload bit as the flag and not a format error
       when it sends the done, and readout clears the flag when its own pass
       starts.
     - test=full_scale,seed=21 (a full-scale NDP, then a format error on the
       third beat) and test=full_scale_resets,seed=22 (a core reset in
       mid-readout, then a format error), with the model test
       ``test_status_full_scale_rules``
   * - G4
     - The keep list left out placement, so "every start cell in place except
       those listed" was never checked.
     - low
     - keep holds the ports, placement, pins, pin order and outline. Start
       cells that the ECO removes or moves are listed under except with
       their reasons, and the clock tree is left out, since the ECO adds
       sinks to it.
     - sign-off's frozen check in the ECO's configuration, run T19
   * - P1
     - The macro saving scaled the whole Liberty figure by the enable duty,
       input pins included. Counting clock pins alone, four pins at 91.7 %
       and six at 45.8 % of 3.79 mW come to 13.9 and 10.4 mW, and gated at
       their enable duties to 2.9 and 4.8 mW, so the gates save 16.7 mW, not
       17.5, and the input pins' 1.2 mW stays. With despread's split worth
       about 1.5 mW, 80.0 - 16.7 - 1.5 = 61.8 mW left 0.2 mW against a goal
       of 62.0 mW.
     - medium
     - Figures corrected. The goal is 64.0 mW, which holds about 2 mW over
       both estimates and the new gates' own power, and the lane's rotator
       gate adds to it.
     - sign-off's power figure and goal at every whole run (57.9 mW in run
       T20), with the table of power by unit and kind before and after each
       change in the run record (``make power-table``)
   * - P2
     - ID cannot tell the releases apart. The interface document and the
       locked testbench hold ID[31:4] at 0x4348_010 and ID[3:0] at the lane
       count, and the testbench checks that unmapped addresses read zero, so
       a release code in either field, or a new version register, fails
       test=apb and the first access after each reset in test=resets.
     - medium
     - ID stays 0x4348_0101 in release 1.3. The integration notes say that
       releases are told apart by their views.
     - test=apb,seed=7 and test=resets,seed=8 of the testbench
   * - P3
     - Moving the accumulators behind the new gate, with the read registers
       on the borrowed one, makes every path from a read register into an
       accumulator (the worst into ``acc_*``, +17.1 ps at SS, against +60.9
       ps around the loop) cross two gated branches. That costs one gate
       stage of 30 to 50 ps and about 100 ps of tree on each side that is no
       longer shared, some 10 ps more of OCV pessimism before any branch
       mismatch, and hold buffers on those paths eat the same setup.
     - medium
     - The accumulators stay on the borrowed gate beside the read registers.
       Their sample selects, which are registers, are cleared while despread
       is idle, so their inputs hold at zero with no level added in front of
       the loop. Only the other streams' tables, digits and ramp rotators,
       the later tone stages and the write staging move to the new gate,
       which gives up about 0.2 mW.
     - ``make loop-report-place`` at the first placement, ``make
       loop-report`` and sign-off's setup and hold at every routed run


Review of the 1.5 GHz speed grade
---------------------------------

The plan for release 1.4, one layout signed off at 1.41 GHz and at 1.5 GHz,
was reviewed before the work. Its rows keep the names S1 to S4 that the
plan's section on the speed grade gives them; they are not rows S1 to S6 of
the second plan review in the table above.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - A lane register stage fails the locked testbench at both grades. The
       testbench fixes a vector at 558 cycles and requires LANE_CYCLES to
       read exactly 1,117 after every NDP, so one more cycle a vector gives
       1,119 and every bench run fails, with gatesim, coverage and mutants,
       under both configurations. The lane held 514 of the 1,079 endpoints
       that missed 666 ps on release 1.3's layout, and the worst path.
     - high
     - The lane keeps its schedule exactly. No RTL changed: synthesis and
       repair against the 666 ps constraints closed the lane (its SLVT cells
       went from 1,771 to 2,860), so no lane stage was needed and none is
       pending.
     - the testbench in both configurations' sign-off (LANE_CYCLES 1,117),
       and the lane's worst paths before and after in the run record of
       release 1.4
   * - S2
     - One added despread cycle puts a buffer write on a read cycle. Writes
       take chain 0 from tone stages 2 to 5 and chain 1 from stages 4 to 7,
       and derotation from stream 0's stages 2 and 3, nine cycles after the
       read; one stage more needs a stage 8 that does not exist, or stream
       0's stage 4, which is on the despread streams clock and stopped during
       derotation. Moving the hold-or-clear select out of the loop makes an
       accumulator read 0 in the cycle its rotator takes the total.
     - medium
     - No despread stage was made: despread closed at 666 ps on its existing
       registers, so the loop, its hold-or-clear select, the write staging
       and derotation's staging are release 1.3's.
     - the testbench at LTF counts 1, 2 and 4, the split gate unit bench
       (format error during derotation, then START), and the loop report at
       placement and on every routed run at both grades
   * - S3
     - The locked shares were tighter than the plan's derivation: 320/709 is
       45.13 % and 285/709 is 40.197 %, but the draft held 45.2 % and
       40.2 %, which need at least 301.03 and 267.73 ps at 666 ps.
       Constraints scaled by the period give 300.59 and 267.72 ps and fail
       both, and 301 ps fails the west edge.
     - low
     - The limits hold 45.13 % and 40.19 % (at least 300.6 and 267.7 ps).
       The functional constraints take each edge's share of the period
       rounded up to a whole picosecond: 301 and 268 ps at 666 ps, 320 and
       285 ps at 709 ps.
     - sign-off's sdc check under both configurations, early at every
       ``make ci`` and whole in the release run
   * - S4
     - The 68.0 mW goal scaled the fixed macro analysis power too. At the
       same energy per cycle it is 22.0 + 42.0 x 709 / 666 = 66.7 mW. On one
       layout the 64.0 mW goal at 709 ps binds first, and leakage does not
       pace the SLVT repair (the whole 32 % cap adds about 0.6 mW at TT).
     - low
     - The limits hold 66.7 mW with this derivation, and the workload is
       simulated at each grade's own period.
     - sign-off's power goal in both configurations, with the power table of
       each grade in the run record of release 1.4


Faults mended in release 1.5
----------------------------

Rows F1 to F4 are faults of release 1.4 at its ports, in CI and in the flow,
each with the case that showed it. The two RTL mends were then reviewed by a
reviewer who had no part in them, who worked the readout's bank schedule and
the capture clock after a reset by hand and in a bench of their own (stall
patterns of every period up to 12, random rates and masks, stalls keyed to the
bypass cycle, core resets at random cycles of a readout, back-to-back NDPs)
and found no fault that a case could show.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - Both resets for 30 ns, then beats with symbol index 2 held valid from
       the first cycle: ``s_axis_tready`` stays low for 3,000 cycles. The
       capture clock's enable is 0 once the reset ends, and only an edge of
       that clock raises ready. The same after a core reset alone once START
       has been used.
     - high
     - ``capture_active`` includes a register that is 1 in reset and for the
       first cycle after it, so that edge raises ready. A simulation with
       every unit clock running against the gated block showed no other unit
       whose reset state must move before it is started.
     - reset simulation (``make reset-xcheck``, in CI): ready by the fifth
       cycle and 10 beats in 20 cycles after each reset
   * - F2
     - ``m_axis_tready`` low for the one cycle in which tone 4 is first
       offered: tones 5 to 7 follow, then three cycles with ready high and no
       beat. With ready low one cycle in ten an LTF-4 NDP takes 760 ready
       cycles for the 511 beats after its first.
     - medium
     - Two banks of beat slots; a group is read while a bank is free for it,
       on a registered count, so the reads run a group ahead of the output
       and nothing is dropped or read again.
     - ``tb_readout`` (random and scripted stalls at every beat of a group,
       no idle cycle with ready high), its ``one_bank`` copy, and the locked
       testbench's NDP and lane figures
   * - F3
     - ``make ci`` never asks for the floorplan check's result, so a pin off
       its edge, a lost halo, a turned macro or a ninth chain passes CI.
     - medium
     - ``check-floorplan`` in CI on the placed design, and in ``make flow``.
     - the CI log's floorplan line on every landing
   * - F4
     - A new layout of the repaired RTL placed its pins by their logic, as
       every release had: 419 of 428 pins moved, up to 63 um, away from
       where the SoC abuts and routes to them.
     - high
     - The floorplan places every pin from a table written from the
       hand-off LEF; the rebuilt LEF equals release 1.4's.
     - floorplan check with the pin table (CI), the generated-file test

