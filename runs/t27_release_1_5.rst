Runs T27 and T28: input stage after a reset, readout under backpressure, release 1.5
====================================================================================

Release 1.5 mends two faults of release 1.4 at the stream ports, puts the
floorplan check back into CI, and is laid out afresh with release 1.4's
outline, pins and macro placement. It is signed off at both grades, 1.41 GHz
under ``signoff/chest.toml`` and 1.5 GHz under ``signoff/chest_1500.toml``,
as release 1.4 was.

.. image:: t28/chest.png
   :width: 300

The faults
----------

After a core reset ``s_axis_tready`` stayed low until the first START. The
capture unit's clock gate is enabled by ``capture_active || rst``, and every
term of ``capture_active`` is 0 when the reset ends, while the capture resets
ready to 0 and can raise it only on an edge of its gated clock. Core control
now keeps that clock on for the first cycle after a reset (``leaving_reset``),
and that edge raises ready. A simulation of the block with every unit clock
running, against the gated block, from both resets and 100 idle cycles,
differed in capture's ready and in the lane's datapath pipes on release 1.4's
RTL, and in the lane's pipes alone after the mend. The lane's start sets
those up and nothing reads them while the lane is idle, so no other unit had
the fault.

The readout held one group of four beats and read a group's chain 0 word
only while the output was not stalled. A word that arrived while the slots
were busy was dropped and read again, so a one-cycle stall on three beats of
every four cost three idle cycles with ``m_axis_tready`` high. The readout
now has two banks of beat slots. A group is read while a bank is free for
it, on a registered count of held banks, so the reads run a group ahead of
the output and nothing is dropped. Beat 0 still goes straight from the
arriving chain 1 word, so with the output always ready the first beat, the
512-cycle readout and the NDP figure are release 1.4's.

The first layout of the mended RTL placed the pins by ``place_pins`` after a
first placement, as every release had, and 419 of the 428 signal pins moved,
by up to 63 um. The floorplan now places every pin from
``flow/pin_table.tcl``, written from release 1.4's LEF, and the rebuilt LEF
equals release 1.4's byte for byte.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.4
     - release 1.5
   * - beats with symbol index 2 from the first cycle after both resets
       (reset simulation)
     - none taken, ``s_axis_tready`` low
     - ready by the fifth cycle, 10 beats in 20 cycles
   * - the same after START and a core reset alone, symbol index 1
     - none taken
     - ready by the fifth cycle, 10 beats in 20 cycles
   * - readout unit bench, NDP 1, ready at 60 %
     - 1,054 cycles for 512 beats with 378 stall cycles, 107 idle cycles
       with ready high, 464 reads
     - 844 cycles with 332 stall cycles, no idle cycle, 256 reads
   * - readout unit bench, NDP 8, a stall on every seventh beat
     - 859 cycles with 200 stall cycles, 147 idle cycles, 366 reads
     - 712 cycles with 200 stall cycles, no idle cycle, 256 reads
   * - signal pins away from release 1.4's LEF
     - 419 of 428 in the first layout
     - none

The two readout runs draw different ready patterns on the two RTLs, since
the bench draws ready each cycle from one random stream.

Runs
----

Run T27 is the working build of the mended sources at eight layout threads:
the flow to GDS (first with ``place_pins``, then from the pin table), the
views, the locked testbench at both grades, and the checks whose figures the
record holds, with ``--record`` under both configurations (lock, design,
bench, size, placement, routing, power, slack, constrained, exceptions, sdc,
corners, parasitics: 13 passed under each). Its figures went into
``runs/signoff.csv`` at commit d89bf0c.

Run T28 cloned commit d89bf0c afresh beside the locked files and ran ``make
signoff SIGNOFF_FLAGS=--release`` from an empty ``build/``. Its routed DEF
equals T27's and the CI run's byte for byte.

Run T28 took 128 minutes: the flow to GDS, the views, the whole sign-off
under ``chest_1500`` and then ``chest``, ``make checks extra-bench`` at 1.5
GHz and ``make grade-checks`` at 1.41 GHz. Its last lines under each
configuration:

::

   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_ndp_cycles=6087 bench_lane_cycles=1117 synth_cells=97065 ... power_mw=60.196 period_ns=0.666 setup_slack_ns=0.011526 hold_slack_ns=0.008879 ...
   SIGNOFF PASS chest_1500: 30 passed; not applicable: frozen, antenna, levels, faults

   figures: ... power_mw=58.127 period_ns=0.709 setup_slack_ns=0.054526 hold_slack_ns=0.008879 ...
   SIGNOFF PASS chest: 30 passed; not applicable: frozen, antenna, levels, faults

Every project check passed at both grades: clock report, clock insertion,
loop report, macro gates, flat timing in both modes, lockup hops, port
slack, Liberty boundary, utilization, SLVT share, IR-drop sources, reset
simulation (2,365 checks), scan shift (8 chains, 18,544 flops), both mutant
proofs, and the extra bench (3 of 3 runs at 0.666 and at 0.709 ns).

Sign-off's mutant check drew a new control survivor in both
configurations, mutant 94: macro 2's write enable stuck at 1. The draw
moves with the RTL, so the earlier survivors 105 and 108 are now 104 and
107 (the same edits, still proven equivalent), and T20's mutant 9 is now
mutant 7, which the check itself proved equivalent. Mutant 94 changes the
ports only if a word is read twice before it is written again. No project
test caught it, so commit ccffcb2 adds a buffer unit bench that checks every
macro's pins against the owner's requests and fails on a copy with the
mutant's edit. The check still lists 94 as a survivor, since it runs no unit
bench: 29 of 30 and 17 of 20 at both grades, against bars of 85 and 70 %.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (T26)
     - release 1.5 (T28)
   * - setup at SS, func, 666 ps
     - +5.2 ps, ``s_axis_tdata[37]`` to ``u_capture/slot1[37]``
     - +11.5 ps, lane combine ``eighth_re[0]`` to ``rounded_re[15]``
   * - setup at SS, func, 709 ps
     - +29.2 ps, the same input
     - +54.5 ps, the same lane path
   * - hold at FF, both modes
     - +8.3 ps
     - +8.9 ps, despread ramp ``data_q_1[4]`` to ``cut[45]`` (SI)
   * - loop report, routed, into and around, at 666 / 709 ps
     - +15.3, +58.9 / +58.3, +101.9 ps
     - +10.7, +59.8 / +53.7, +102.8 ps
   * - ``m_axis`` port slack at SS, 666 ps
     - not listed
     - +41.5 ps, ``m_axis_tready`` to ``u_readout/pick[4]``
   * - power at TT, 709 / 666 ps
     - 57.90 / 59.97 mW
     - 58.13 / 60.20 mW
   * - readout power, 666 ps
     - 0.31 mW
     - 0.35 mW
   * - IR drop VDD, VSS at 666 ps
     - 1.03 %, 0.98 %
     - 1.03 %, 0.98 %
   * - clk insertion, skew at SS (clock report)
     - 285.7, 26.3 ps
     - 285.7, 24.2 ps
   * - cells synthesized, routed
     - 95,787, 103,389
     - 97,065, 105,262
   * - readout cells, registers of the block (``units.txt``)
     - 3,566, 17,511
     - 5,244, 18,544
   * - SLVT share (vt-share)
     - 9.0 %
     - 10.0 %
   * - utilization at the floorplan, routed
     - 62.9 %, 65.3 %
     - 64.1 %, 66.8 %
   * - Liberty trims, largest
     - 3.3 ps
     - 2.2 ps (``s_axis_tuser[0]`` hold)

The power tables of both grades, by unit and kind, are in
``t28/power_table_1410.rst`` and ``t28/power_table_1500.rst``, which ``make
power-table`` wrote from T28's two sign-off folders.

What was not run: no sign-off of the first layout, whose pins had moved; no
block-level test counts DISCARDS after a core reset (the reset simulation
checks that the beats are taken); the flow stages still read the
constraints before the wires, and the west-input hold padding was not
measured on this layout.
