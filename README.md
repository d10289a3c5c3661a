# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz, and from release 1.4 also a 1.5 GHz speed grade of the
same layout. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest, release 1.5](runs/t28/chest.png)

Release 1.5 repairs release 1.4 at two ports and is laid out afresh, with
release 1.4's outline, pins and macro placement. After a core reset the input
stage now takes beats without waiting for a START: `s_axis_tready` rises by
the fifth `clk` cycle after `rst_n` rises, and beats that start no NDP are
taken and discarded. The readout holds two groups of beats instead of one, so
a stall of n cycles on `m_axis_tready` costs n cycles, where one cycle of
backpressure used to cost up to three more. With the output always ready,
every cycle count is release 1.4's. The floorplan check runs in CI again, and
the floorplan places every pin from a table of the hand-off LEF, so the
abstract is release 1.4's byte for byte (`runs/t27_release_1_5.rst`).

Release 1.4 is release 1.3's function implemented at 666 ps and signed off at
two speed grades on one layout: 1.41 GHz (709 ps) under
`signoff/chest.toml`, as the specification states it, and 1.5 GHz (666 ps)
under `signoff/chest_1500.toml`, with its own locked limits. One set of
constraints holds both grades, with the core period as each grade's only
figure (`flow/constraints/func_mode.sdc`). The RTL, the testbench and its
cases, the ports, registers, arithmetic, cycle counts, outline, pins and
macro placement are release 1.3's. Synthesis and repair against the 666 ps
constraints closed the block, so no RTL changed (`runs/t25_release_1_4.rst`).

Release 1.3 is release 1.2's function at lower power. The full-scale flag,
STATUS[4], which release 1.2 added as an ECO, is now part of the RTL, the
model and the testbench, so the ports, registers and arithmetic are release
1.2's and the ID register still reads 0x4348_0101. Three clock gating changes
take the power at TT over the sustained workload from 80.0 mW to 57.4 mW
against the goal of 64.0 mW: a clock gate on each macro clock pin, opened by
that port's own enable, a second despread clock for the parts that
derotation does not borrow, and a gate on the lane's four W512 rotators
(*chest specification*, section Clocks, resets and modes). The outline, the
pin and macro placement and every cycle count are release 1.1's.

Release 1.3 is signed off by run T24 at commit dbfe903, which holds the
design of commit 33e88db and the corrected locked limits.

| target | limit | release 1.3 (run T24, commit dbfe903) | release 1.4 at 1.41 GHz (run T26, commit a51abf9) | release 1.4 at 1.5 GHz (run T26, commit a51abf9) | release 1.5 at 1.41 GHz (run T28, commit d89bf0c) | release 1.5 at 1.5 GHz (run T28, commit d89bf0c) |
| --- | --- | --- | --- | --- | --- | --- |
| clock | 709 ps (1.41 GHz), 666 ps (1.5 GHz) | 709 ps | 709 ps | 666 ps | 709 ps | 666 ps |
| setup WNS, SS | 0 ps or more | +11.9 ps (sign-off), both modes | +29.2 ps (sign-off), both modes | +5.2 ps (sign-off), both modes | +54.5 ps (sign-off), both modes | +11.5 ps (sign-off), both modes |
| hold WNS, FF | 0 ps or more | +7.8 ps (sign-off), both modes, +4,951.6 ps on the hop out of `scan_lockup_1` in shift (lockup-hops) | +8.3 ps (sign-off), both modes, +4,955.9 ps on the hop out of `scan_lockup_1` in shift (lockup-hops) | the same: one layout, and hold does not follow the period | +8.9 ps (sign-off), both modes, +4,948.7 ps on the hop out of `scan_lockup_1` in shift (lockup-hops) | the same |
| clock insertion delay | at most 380 ps | 283.0 ps at SS (clock report, all ten macro clock pins counted), mean 248.9 ps (sign-off) | 285.7 ps at SS (clock report, all ten macro clock pins counted), mean 250.8 ps (sign-off) | the same | 285.7 ps at SS (clock report, all ten macro clock pins counted), mean 249.0 ps (clock insertion) | the same |
| clock skew | at most 60 ps | 28.3 ps at SS (clock report), 28.4 ps (sign-off) | 26.3 ps at SS (clock report), 25.9 ps (sign-off) | the same | 24.2 ps at SS (clock report) | the same |
| static IR drop | at most 3 % per rail | 1.00 % VDD, 0.97 % VSS (sign-off) | 1.00 % VDD, 0.97 % VSS (sign-off) | 1.03 % VDD, 0.98 % VSS (sign-off) | 1.00 % VDD, 0.97 % VSS (sign-off) | 1.03 % VDD, 0.98 % VSS (sign-off) |
| SLVT share | at most 32 % of cells | 5.7 % (vt-share) | 9.0 % (vt-share) | 9.0 % (vt-share) | 10.0 % (vt-share) | 10.0 % (vt-share) |
| utilization | 62 % | 62.2 % at the floorplan, 64.6 % routed | 62.9 % at the floorplan, 65.3 % routed | the same | 64.1 % at the floorplan, 66.8 % routed | the same |
| outline | the specification's die at its freeze | 36,246 um2, 150.498 x 240.840 um (sign-off goals), release 1.1's pins and macro placement | release 1.3's outline, pins and macro placement (sign-off goals) | the same | release 1.4's outline, pins and macro placement (sign-off goals, floorplan check with the pin table) | the same |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (sign-off bench) | 6,087 (sign-off bench) | 6,087 (sign-off bench at 666 ps) | 6,087 (sign-off bench) | 6,087 (sign-off bench at 666 ps) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (sign-off bench) | 1,117 (sign-off bench) | 1,117 (sign-off bench at 666 ps) | 1,117 (sign-off bench) | 1,117 (sign-off bench at 666 ps) |
| power, TT, workload | at most 64.0 mW (from release 1.3), 66.7 mW at 1.5 GHz | 57.4 mW: 22.0 macro analysis, 8.8 macro Liberty, 26.6 logic (sign-off, an estimate; goal met) | 57.9 mW: 22.0 macro analysis, 8.8 macro Liberty, 27.1 logic (sign-off, an estimate; goal 64.0 met) | 60.0 mW: 22.0 macro analysis, 9.3 macro Liberty, 28.7 logic (sign-off, an estimate; goal 66.7 met) | 58.1 mW: 22.0 macro analysis, 8.9 macro Liberty, 27.3 logic (sign-off, an estimate; goal 64.0 met) | 60.2 mW: 22.0 macro analysis, 9.3 macro Liberty, 28.9 logic (sign-off, an estimate; goal 66.7 met) |
| Liberty models against the block | no interface more than 2 ps better | at most 0.0 ps better; worst -0.1 ps in setup at SS, 0.0 ps in hold at FF (liberty-boundary) | at most 0.0 ps better; worst -0.5 ps in setup at SS (scan), 0.0 ps in hold at FF (liberty-boundary at 709 ps) | the same at 666 ps (liberty-boundary) | at most 0.0 ps better; worst -0.5 ps in setup at SS (scan), 0.0 ps in hold at FF (liberty-boundary at 709 ps) | the same at 666 ps (liberty-boundary) |
| standard cells | about 80,000 | 92,869 synthesized, 100,561 routed | 95,787 synthesized, 103,389 routed | the same netlist | 97,065 synthesized, 105,262 routed | the same netlist |
| SRAM macros | ten planned | seven with one lane, each clock pin behind its own gate | seven with one lane, release 1.3's gates and placement | the same | seven with one lane, release 1.4's gates and placement | the same |
| full-scale flag, STATUS[4] | as *chest ports and registers* states it | testbench, twelve design runs (sign-off bench) and three extra runs (extra-bench) | testbench, twelve design runs (sign-off bench) and three extra runs (extra-bench) | the same at 666 ps | testbench, twelve design runs (sign-off bench) and three extra runs (extra-bench) | the same at 666 ps |
| `s_axis_tready` after a core reset | high within five `clk` cycles of the release of `rst_n` | low until the first START | the same | the same | by the fifth cycle, after both resets and after the core reset alone (reset simulation) | the same |
| readout after a stall of n cycles on `m_axis_tready` | n cycles, one beat in every cycle with ready high | up to n + 3 cycles | the same | the same | n cycles, no idle cycle with ready high (readout unit bench) | the same |

The macro figures rest on the macros' typical-only models, and the macro
analysis power is the limits' fixed 4.0 mW for each 256x128 macro and 2.0 mW
for each register file, so every power figure is an estimate.

## Status

Release 1.5 is commit d89bf0c, where run T28 cloned the repository afresh
beside the locked files and ran `make signoff SIGNOFF_FLAGS=--release` from
an empty `build/`: the flow to GDS at 666 ps with its hold ECO, the hand-off
views, the whole sign-off under both configurations, the project checks at
1.5 GHz and those that take the period again at 1.41 GHz
(`runs/t27_release_1_5.rst`). Both configurations gave SIGNOFF PASS at the release bars with 30 checks
passed each (not applicable: frozen, antenna, levels, faults), the lock, the
record, the views and all eight goals among them, and every project check
passed on the same layout at both grades, the extra bench at 0.666 and at
0.709 ns among them. Release 1.5 is therefore signed off at both grades.
T28's routed DEF equals run T27's and the CI run's byte for byte. Later
commits add the buffer unit bench and documents only. The record in `runs/signoff.csv`
comes from run T27's record checks under both configurations on the same
layout, which T28's whole sign-off matched. `views/` holds release 1.5's
abstract (release 1.4's, byte for byte), both Liberty models and the hand-off
constraints of both grades (*chest integration notes*, section Release 1.5).
The targets table's release 1.5 columns come from runs T27 and T28 and from
the project checks on their layout.

Release 1.4 is commit a51abf9, where run T26 cloned the repository afresh
beside the locked files and ran `make signoff SIGNOFF_FLAGS=--release` from
an empty `build/`: the flow to GDS at 666 ps with its hold ECO, the hand-off
views, the whole sign-off under both configurations, the project checks at
1.5 GHz and those that take the period again at 1.41 GHz
(`runs/t25_release_1_4.rst`). Both configurations gave SIGNOFF PASS at the release bars
with 30 checks passed each (not applicable: frozen, antenna, levels, faults),
the lock, the record, the views and all eight goals among them, and every
project check passed on the same layout at both grades, the extra bench at
0.666 and at 0.709 ns among them. Release 1.4 is therefore signed off at
both grades. T26's routed DEF equals run T25's byte for byte. At that commit
the record in `runs/signoff.csv` is run T25's, on the same layout, and
`views/` holds release 1.4's abstract, both Liberty models and the hand-off
constraints of both grades, which the SoC takes for release 1.4
(*chest integration notes*, section Release 1.4). The targets table's
release 1.4 columns come from runs T25 and T26 and from the project checks on
their layout.

Release 1.3 is signed off at commit dbfe903, where run T24 cloned the
repository afresh beside the locked files and ran `make signoff
SIGNOFF_FLAGS=--release` from an empty `build/`: the flow to GDS with its
hold ECO, the hand-off views, the whole sign-off in both modes and the
project checks (`runs/t24_release_1_3_signed.rst`). Sign-off gave SIGNOFF
PASS with 30 checks passed, the lock, the record, the views and all eight
goals among them (NDP 6,087 cycles, at most 6,200), and `make checks` and
`make extra-bench` passed on the same layout. Commit dbfe903 holds the
design of commit 33e88db, which run T23 built and judged when the locked
limits still held the NDP goal at 64.0 cycles (`runs/t23_release_1_3.rst`),
with the corrected locked limits and no pending row. T24's layout is run
T22's byte for byte, so `runs/signoff.csv` at that commit holds the record of
run T22, and `views/` there its abstract and Liberty models, which the SoC
takes for release 1.3 (*chest integration notes*, section Release 1.3).

Releases 1.1 and 1.2 are built and signed off at commit cb0a87d: release 1.1
is commit e43adcc, signed off by run T16 (`runs/t16_release_1_1.rst`), and
release 1.2 is commit 25cc2c4, signed off by run T19
(`runs/t19_release_1_2.rst`), where release 1.2 is a functional ECO on
release 1.1's routed database with its own configuration. Release 1.0 is
commit cef2d82, signed off by run T12 (`runs/t12_clean_release.rst`), and
stays buildable there with its own outline.

Outcome of the area recovery of release 1.1: despread and derotation came to
38,461 cells against their budget of 42,000, and the lane to 39,177 against
34,000, so the block was 92,373 synthesized cells against the plan's about
91,000 (design review C4). The lane's remaining cells are in its four W512
rotator cores, the W32 and W16 twiddle multipliers, the 8-point combine
stages and the radix-2 butterflies, all at the widths that the bit-exact
arithmetic fixes. A lower count needs another engine or rotator
architecture, which changes the arithmetic and so the specification.
Release 1.3 has 92,869 synthesized cells, 400 more than release 1.2, for
its clock gates and their enables. Release 1.4 has 95,787, 2,918 more than
release 1.3, all from synthesis against the 666 ps constraints: the same
RTL built with faster structures and cells. Release 1.5 has 97,065, 1,278
more than release 1.4, almost all in the readout's second bank of beat
slots (1,024 flops and their select). The RTL of releases 1.3 and 1.4 was
frozen at run T20, the first full pass to meet timing, and changed once after
that, where run T20's register comparison found despread's tone pipeline read
as a memory. Release 1.5 changes core control's capture clock enable and the
readout.

These items stay open:

- the flow's clock tree, routing and hold stages read the constraints
  before the wires are in, so their port budgets count from a register off
  the mean clock arrival on the extracted tree, and their hold repair pads
  the west inputs for a tighter budget than sign-off's. In release 1.4 that
  was about 60 ps more padding than sign-off needs on the worst west input,
  which bound setup at 666 ps (+5.2 ps); in release 1.5 the worst path is
  inside the lane (+11.5 ps), and the padding was not measured again. The
  project checks and the views read the constraints after the wires, as
  sign-off does
- the reset simulation checks that the beats after a core reset are taken,
  not that they are counted in the next done's DISCARDS, which needs a whole
  NDP; the testbench and the capture unit bench check DISCARDS outside resets
- sign-off takes at most twelve runs of a bench, so three of the testbench's
  fifteen runs stand in the configuration's extra bench, which a release
  does not count. `make extra-bench` runs them in `make signoff`
- mutant 25 (the rotator gate's enable stuck at 1) survives sign-off's
  mutant check, since it changes power and no output. The lane unit bench
  counts the rotator clock's edges and catches it, but sign-off does not run
  unit benches. Mutant 9 of run T20's draw (the phase unit's product
  sequence not cleared at start) could not be seen at the ports in nine
  block-level trials, and *chest project checks*, section Phase unit
  restart, argues why. The phase unit bench catches it. In release 1.5's
  draw the same edit is mutant 7, which sign-off's mutant check itself
  reports as proved equivalent (run T28)
- mutants 104 and 107 of release 1.5's draw (105 and 108 of the earlier
  draws, the same edits) survive the sign-off mutant check. Each is proven
  equivalent at the block's ports by k-induction (`make formal-lane-cycles`,
  `make formal-symbol-close`), so no test can kill them. The proof of 107
  ties six datapath registers of its two copies together, by an argument
  written in its notes
- mutant 94 of release 1.5's draw (macro 2 writes on every access) survives
  the sign-off mutant check, which the buffer unit bench catches at the
  macro pins. The macro model returns the old word on a write, so at the
  ports it shows only if a word is read twice before it is written again,
  which we expect the unit schedules never do; that is not proven
- the core control unit's registers stay on the free-running clock (1.0 mW
  of register power in every run). Its input stage consumes and discards
  beats outside an NDP, and its sequencer, handshakes and NDP counter see
  every cycle, while synthesis already gates its enabled banks. The window
  mask's four registers stay on the lane clock, since they must read 1
  outside F2. With the goal met by 6.6 mW neither was worth the risk
- the ID register reads the same in releases 1.1 to 1.5, so software tells
  the releases apart by their views (*chest integration notes*)
- known gaps of the full-scale checks in the testbench: a STATUS read after a
  START that was accepted before the last outcome was read is not checked
  (five reads in all), no case has its only full-scale value in the last
  tone group read, the near misses are one-sided at LTF counts 2 and 4, and
  removing readout's reset of the flag is not seen at the ports
- the lane count is 1, so the block has seven macros, not ten, and its size
  is above the requirements' about 80,000 (design review A1 to A3, E1 to E3)
- the locked limits hold no clock insertion delay or skew bound (review R8),
  so `make clock-report` checks 380 ps and 60 ps on every routed run instead
- sign-off's register comparison with the RTL leaves 289 registers, the
  rounded outputs of the lane's combine stages, to random simulation. `make
  equiv` proves the whole routed netlist equal to the RTL
- the Liberty models are trimmed by up to 2.2 ps (release 1.5) at a few inputs, where a
  lumped pin load reads better than the block's driven wire; the trims are
  listed in `build/views/trim_SS.txt` and `trim_FF.txt` of each build

The test command is `make ci`, which `.ci/run` calls. It runs three groups,
each with its steps side by side: the model tests, the unit benches, the
four-state reset simulation and the two mutant proofs; then the sign-off
function group (bench, coverage, mutants) at 1.41 GHz, the bench at 1.5 GHz
and the flow through routing and its hold ECO, with the floorplan check and
the early sign-off under both configurations once placement is done; then
the check of the routed result, the scan shift check and the equivalence
proof (28 minutes on a clean clone with an empty HOME, commit d4a1ea5; 41 minutes at commit ccffcb2,
when the steps of each group but the second ran one after another).

`make flow` builds the block from the sources to GDS at 666 ps, a stage at a
time into `build/`, with the floorplan check and the check of the routed
result, and redoes a stage only when its inputs' content changes.
`make signoff` builds it with its views, runs the whole sign-off under
`signoff/chest_1500.toml` and then `signoff/chest.toml`, `make checks`, the
project's own checks (*chest project checks*), and `make extra-bench` at 1.5
GHz, and `make grade-checks`, which repeats the checks that take the period
and the extra bench at 1.41 GHz.
`make power-table` divides a whole sign-off run's power by unit and kind.

Sign-off uses the `signoff` command. Synthesis, place-and-route, simulation and
equivalence use the tools installed on the machine, and `tools/README.rst`
says which tool runs each step. The model tests need Python 3 with pytest and
numpy, the unit benches need Verilator and the simulator, and the mutant proofs need SBY,
Yosys and Yices.

| path | content |
|---|---|---|---|
| `doc/` | specification, ports and registers, integration notes, design review, area recovery, project checks |
| `rtl/` | RTL, one module per file, with macro models in `rtl/macros/` and generated tables in `rtl/gen/` |
| `model/` | bit-exact Python model |
| `tests/` | model tests, bench vectors, unit benches, reset and scan harnesses, mutant proofs |
| `views/` | committed hand-off abstract, Liberty models and constraints of both grades, release 1.5 |
| `tb/` | top-level self-checking testbench |
| `flow/` | constraints and the implementation flow |
| `scripts/` | generators and the project's own checks |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | sign-off configurations of both grades and their shared part, the locked limits |
| `runs/` | run table and run records |
