chest design review
===================

The plan was reviewed against the requirements before design work, by working
concrete cases through it, and fixed as below. A second review of the fixed
plan gave the cases S1 to S6. Bench runs are named by their plusargs, model
tests are in ``tests/test_model.py``, and trial synthesis and placement are
recorded in ``runs/``.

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
       every pilot compared), model test with a flat channel
   * - R2
     - The transform to taps used the forward kernel, so tap index m held
       delay -m. With LTF count 1, taps at delays 0 and 3 and the window
       [0, 16), delay 3 lands at index 509 and is removed.
     - medium
     - Tones to taps with the inverse kernel, back with the forward kernel.
     - test=twotap, model tests of the lane
   * - R3
     - The NDP sum counted the denoise once. Each of two lanes takes two
       stream pairs, 1,900 cycles, so an NDP takes about 2,980 cycles, not
       2,030, and three lanes gain nothing.
     - medium
     - Budget corrected, and the specification says that three lanes do not
       shorten an NDP.
     - test=workload (FIGURE ndp_cycles and lane_cycles), compared with the
       plan in its run record
   * - R4
     - A register behind a clock gate never sees its synchronous reset. With
       ``m_axis_tready`` low, ``m_axis_tvalid`` high and a 20 ns core reset,
       the output bank gets no edge and ``m_axis_tvalid`` stays high.
     - high
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - test=resets (core reset during long backpressure and in every phase),
       four-state reset simulation with ``m_axis_tready`` low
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
       APB access in the first cycle after the reset)
   * - R7
     - The size limit of 160,000 cells lets the check pass up to 240,000
       synthesized cells, above the 110,000 that sign-off fits here.
     - medium
     - None. The limit is a ceiling at twice the estimate, since synthesis
       settings alone move the count by half. LANES = 2 is kept only up to
       110,000 synthesized cells, and the count is reported against 80,000.
     - trial synthesis with a count per unit, in ``runs/``
   * - R8
     - Insertion delay (380 ps) and skew (60 ps) are not in the limits, so a
       uniformly late tree passes every port budget.
     - medium
     - None in the limits, because sign-off's clock figures leave out the
       macro clock pins. A project script measures both over every register
       and macro clock pin, and each stays pending until met.
     - clock-tree report script on every routed run, seen to fail once on a
       bad tree
   * - R9
     - The cell budgets were below what the rates need. 16 complex rotators in
       despread and at least 9 complex multipliers and 116 samples of storage
       a lane give about 90,000 cells at best and 145,000 with a plain
       mapping.
     - high
     - Despread 32,000 and 26,000 a lane, with three-multiplier products,
       constant W16 and W32 multipliers and shared W512 rotators. LANES = 2
       unless over 110,000, and the outline from the measured size.
     - trial synthesis of each unit before the outline is sized, in
       ``runs/``
   * - R10
     - A 10 um corridor holds 364 M4 and M6 tracks against 470 wires west and
       up to 786 east, and the lane buses had no stated path across the
       macro columns.
     - medium
     - Corridor of at least 20 um, packing and beat assembly in the channel,
       lane buses across the macro columns on M6 (between the M6 straps since
       S2).
     - congestion map and layout picture of the trial placement in its run
       record, floorplan check in CI
   * - S1
     - The known LTF value of each tone was never removed, so on every tone
       whose value is -1 the channel entered the transform with the wrong sign
       and the window cut the channel itself.
     - high
     - A programmable LTF sign table, applied at capture. The bench stimulus
       is generated from a transmitted NDP through a known channel.
     - model tests, every bench case
   * - S2
     - With no M6 straps over the buffer macros, the lower macros drew their
       supply through M5 alone from 84 um away and could not meet 3 % IR drop.
     - medium
     - M6 straps across the macro columns at a regular pitch, with the lane
       buses routed between them.
     - IR drop analysis in the sign-off run, to come
   * - S3
     - After an APB reset alone, BUSY read 0 while the old NDP still ran, so a
       new START could be accepted during it.
     - high
     - The core's busy level is synchronized into ``pclk`` and ORed into
       BUSY, and ``pready`` stays low for four ``pclk`` cycles after
       ``presetn`` is released.
     - test=resets
   * - S4
     - A start that met a core reset was dropped without any completion, so
       software waited for a done that never came.
     - high
     - Every accepted start that a core reset drops ends with ERROR core
       reset, done pending and the interrupt. START is refused while the APB
       side sees the core in reset.
     - test=resets, test=apb
   * - S5
     - With asynchronous assertion, a reset could reach the registers of one
       domain on different edges and leave them in inconsistent states.
     - high
     - Assertion and release both synchronous in each domain, through three
       stages, with a minimum length of 20 ns.
     - test=resets, four-state reset simulation
   * - S6
     - After a truncated NDP, the beat that disagreed was the first beat of
       the next good NDP, and discarding it lost that NDP as well.
     - medium
     - A disagreeing beat that itself starts an NDP stays in the input stage
       and starts the next armed capture.
     - test=format
