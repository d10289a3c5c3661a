# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest, release 1.2](runs/t19/chest.png)

Release 1.2 is commit 25cc2c4, signed off by run T19. It is release 1.1 with one
read-only bit added, STATUS[4] FULL_SCALE, which tells firmware that the last
NDP's estimate holds a clipped value. The bit was made as a functional ECO on
release 1.1's routed database (`eco/`), whose own sign-off configuration,
`signoff/chest_eco.toml`, holds the ECO to release 1.1's ports, placement,
pins and outline. Release 1.1 is commit e43adcc, signed off by run T16, and
`make signoff` builds and signs off both. Release 1.1 is the recovered
design, whose RTL was frozen at commit fb023f4 after despread, derotation and
the lane were reduced at one lane with the arithmetic, the ports, the
registers and every cycle count unchanged (*chest area recovery*). Release
1.0 is commit cef2d82, signed off by run T12, and stays buildable there with
its own outline. The targets below give both.

| target | limit | release 1.0 (run T12, commit cef2d82) | release 1.1 (run T16, commit e43adcc) | release 1.2 (run T19, commit 25cc2c4) |
|---|---|---|---|---|
| clock | 709 ps | 709 ps | 709 ps | 709 ps |
| setup WNS, SS | 0 ps or more | +18.1 ps (sign-off) | +7.2 ps (sign-off), both modes | +7.2 ps (sign-off), both modes |
| hold WNS, FF | 0 ps or more | +9.6 ps (sign-off), +4,963.8 ps on the hop out of `scan_lockup_1` in shift | +9.9 ps (sign-off), both modes, +4,969.9 ps on the hop out of `scan_lockup_1` in shift | +9.9 ps (sign-off), both modes, +4,969.9 ps on the hop out of `scan_lockup_1` in shift |
| clock insertion delay | at most 380 ps | 291.4 ps at SS, mean 257.9 ps (clock report) | 276.7 ps at SS, mean 239.7 ps (clock report) | 277.3 ps at SS (clock report), mean 242.6 ps (sign-off) |
| clock skew | at most 60 ps | 20.2 ps at SS (clock report), 20.3 ps (sign-off) | 24.5 ps at SS (clock report), 23.4 ps (sign-off) | 24.6 ps at SS (clock report), 23.8 ps (sign-off) |
| static IR drop | at most 3 % per rail | 1.49 % VSS, 1.38 % VDD (sign-off) | 1.53 % VSS, 1.50 % VDD (sign-off) | 1.53 % VSS, 1.50 % VDD (sign-off) |
| SLVT share | at most 32 % of cells | 5.6 % (vt-share) | 10.6 % (vt-share) | 10.6 % (vt-share) |
| utilization | 62 % | 61.9 % at the floorplan, 64.2 % routed | 62.0 % at the floorplan, 65.0 % routed | 65.1 % routed |
| outline | the specification's die at its freeze | 40,393 um2, 158.814 x 254.340 um, 1.601:1, against the limits of its time (at most 40,393 um2, 158.81 to 158.82 x 254.33 to 254.35 um) | 36,246 um2, 150.498 x 240.840 um, 1.600:1 (sign-off goals, limits at most 36,246 um2, 150.49 to 150.51 x 240.83 to 240.85 um) | release 1.1's, kept (sign-off frozen check) |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (sign-off bench) | 6,087, 113 in hand (sign-off bench) | 6,087 (sign-off bench) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (sign-off bench) | 1,117 (sign-off bench) | 1,117 (sign-off bench) |
| power, TT, workload | none stated | 78.0 mW, 47.7 mW of it the macros (sign-off, an estimate) | 80.0 mW, 47.5 mW of it the macros (sign-off, an estimate) | 80.0 mW, 47.5 mW of it the macros (sign-off, an estimate) |
| Liberty models against the block | no interface more than 2 ps better | 12 to 39 ps better in setup at SS, 9 to 27 ps in hold at FF (run T12; the check held no such bound then) | at most 0.0 ps better; worst -0.7 ps in setup at SS, 0.0 ps in hold at FF (liberty-boundary) | at most 0.0 ps better; worst -0.7 ps in setup at SS, 0.0 ps in hold at FF (liberty-boundary) |
| standard cells | about 80,000 | 111,247 synthesized, 119,283 routed | 92,373 synthesized, 99,792 routed | 92,469 synthesized from the patched RTL; 100,317 routed, 539 added and 14 removed by the ECO (goal at most 997 added) |
| SRAM macros | ten planned | seven with one lane | seven with one lane | seven with one lane |
| full-scale flag, STATUS[4] | as *chest ports and registers* states it | none | none | patched testbench 12 of 12 runs (eco-bench), with the locked testbench unchanged (sign-off bench) |

## Status

Release 1.2 is commit 25cc2c4, where run T19 cloned the repository afresh
and ran `make signoff SIGNOFF_FLAGS=--release` from an empty `build/`: release
1.1's flow and the ECO to GDS with their views, both whole sign-offs at the
release bars and every project check on both layouts
(`runs/t19_release_1_2.rst`). Release 1.1's configuration gave SIGNOFF PASS
(30 passed), and the ECO's configuration gave SIGNOFF PASS (31 passed, frozen,
goals, lock, record and its views among them). The ECO added 539 cells (goal
at most 997), removed 14, and moved and resized none, and rerouted 1,291
nets. The ECO's record is the `chest-eco` rows of `runs/signoff.csv` (run
T18), its views are in `views/full_scale/`, and the integration notes say
what the SoC sees change (*chest integration notes*, section Release 1.2).

Release 1.1 is commit e43adcc, where run T16 cloned the repository afresh
and ran `make signoff
SIGNOFF_FLAGS=--release` from an empty `build/`: the flow to GDS with its
hold ECO, the hand-off views, the whole sign-off in both modes at the release
bars (SIGNOFF PASS, 30 passed, the lock, the goals at the new outline, the record and the views among them) and every project check, all on the same layout
(`runs/t16_release_1_1.rst`). The locked limits hold release 1.1's outline
(die 150.498 x 240.840 um, core 146.178 x 236.520 um), `runs/signoff.csv`
holds its record (run T15, the same layout) and `views/` its abstract and
Liberty models, which now read each interface within 2 ps of the block's own
timing (*chest integration notes*, section Liberty boundary timing).

Release 1.0 is commit cef2d82, whose design files are those of commit
ef6c63e, signed off by run T12 (`runs/t12_clean_release.rst`). Its outline
goals (die at most 40,393 um2, 158.81 to 158.82 x 254.33 to 254.35 um) were
the locked limits of its time. `make signoff` at that commit rebuilds its
layout and passes its own committed limits, while `signoff lock` there now
reports the lock's new outline.

Outcome of the area recovery: despread and derotation came to 38,461 cells
against their budget of 42,000, and the lane to 39,177 against 34,000, so
the block is 92,373 synthesized cells against the plan's about 91,000
(design review C4). The lane's remaining cells are in its four W512 rotator
cores, the W32 and W16 twiddle multipliers, the 8-point combine stages and
the radix-2 butterflies, all at the widths that the bit-exact arithmetic
fixes. A lower count needs another engine or rotator architecture, which
changes the arithmetic and so the specification.

These items stay open:

- release 1.2's patched testbench is an extra bench of the ECO's
  configuration, which sign-off counts for coverage and mutants but not at a
  release. `make eco-bench` runs it in full in `make signoff`, and the
  release's mutant check rests on the locked testbench, which masks STATUS[4]
- the ECO has seven new registers and 532 gates, against the plan's three
  registers and about 400 cells, because one register a stream was added to
  readout's check for timing (the first pass, with the four streams' checks
  in one cycle, missed setup by 200 ps at SS)
- the ECO's cone extraction also took `u_readout/next_address[8]`, whose
  cone reads other leaves in the patched synthesis, and replaced its gates.
  The placed netlist is proved equal to the patched RTL, so the function is
  unchanged
- the ID register reads the same in releases 1.1 and 1.2, so software cannot
  tell by it whether STATUS[4] is implemented
- known gaps of the patched testbench: a STATUS read after a START that was
  accepted before the last outcome was read is not checked (five reads in
  all), no case has its only full-scale value in the last tone group read, the
  near misses are one-sided at LTF counts 2 and 4, and removing readout's reset
  of the flag is not seen at the ports. The locked testbench compares STATUS
  whole in its apb and resets tests, which passes only because no earlier NDP
  there reaches full scale
- the ECO's repair stage pads hold at the fast corner and has no setup
  repair of its own. Setup needed none here (+7.2 ps at SS in sign-off, on
  release 1.1's lane path), but a later ECO that misses setup would need one
- the stops in the ECO's layout scripts other than the proof before routing
  and the cone extraction were not tried on a bad input

- the lane count is 1, so the block has seven macros, not ten, and its size
  is above the requirements' about 80,000 (design review A1 to A3, E1 to E3)
- the locked limits hold no clock insertion delay or skew bound (review R8),
  so `make clock-report` checks 380 ps and 60 ps on every routed run instead
- mutants 105 and 108 survive the sign-off mutant check. Each is proven
  equivalent at the block's ports by k-induction (`make formal-lane-cycles`,
  `make formal-symbol-close`), so no test can kill them. The proof of 108
  ties six datapath registers of its two copies together, by an argument
  written in its notes
- sign-off's register comparison with the RTL leaves 291 registers, the
  rounded outputs of the lane's combine stages, to random simulation, where
  release 1.0 had none. `make equiv` proves the whole routed netlist equal
  to the RTL
- the despread clock runs while derotation works, which costs power but no
  function (review C5). Its cost was not measured: the workload's activity
  is not split by phase, and sign-off's power figure is one average
- the Liberty models are trimmed by up to 3.0 ps at a few inputs, where a
  lumped pin load reads better than the block's driven wire; the trims are
  listed in `build/views/trim_SS.txt` and `trim_FF.txt` of each build

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests of both trees, the unit benches, the two mutant proofs, then side by
side the sign-off function groups (bench, coverage, mutants) of release 1.1
and of the ECO on its patched copy, and the flow through routing and its hold
ECO, then the check of the routed result, the early sign-off, the scan shift
check and the equivalence proof (29 minutes on a clean clone).

`make flow` builds the block from the sources to GDS, a stage at a time into
`build/`, and redoes a stage only when its inputs' content changes. `make
eco-flow` applies `eco/full_scale.patch` to a copy of the sources, synthesizes
it and builds the ECO from release 1.1's routed database into
`build/full_scale/`. `make signoff` builds both with their views, runs the
whole sign-off of release 1.1 and `make checks`, the project's own checks
(*Project checks*), then the ECO's sign-off and the same checks on its layout
(`make eco-checks`, `eco-bench`, `eco-reset-xcheck`).

Sign-off uses the `signoff` command. Synthesis, place-and-route, simulation and
equivalence use the tools installed on the machine, and `tools/README.rst`
says which tool runs each step. The model tests need Python 3 with pytest and
numpy, the unit benches need Verilator, and the mutant proofs need SBY,
Yosys and Yices.

| path | content |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review, area recovery, project checks |
| `rtl/` | RTL, one module per file, with macro models in `rtl/macros/` and generated tables in `rtl/gen/` |
| `model/` | bit-exact Python model |
| `tests/` | model tests, bench vectors, unit benches, reset and scan harnesses, mutant proofs |
| `views/` | committed hand-off abstract and Liberty models of release 1.1, and of release 1.2 in `views/full_scale/` |
| `eco/` | the full-scale ECO: the patch, its scripts and make rules |
| `tb/` | top-level self-checking testbench |
| `flow/` | constraints and the implementation flow |
| `scripts/` | generators and the project's own checks |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | sign-off configurations of release 1.1 and of the ECO, and the limits |
| `runs/` | run table and run records |
