# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest](runs/t12/chest.png)

| target | limit | measured (run T12, commit ef6c63e, unless named) |
|---|---|---|
| clock | 709 ps | 709 ps |
| setup WNS, SS | 0 ps or more | +18.1 ps (sign-off) |
| hold WNS, FF | 0 ps or more | +9.6 ps (sign-off), +4,963.8 ps on the hop out of `scan_lockup_1` in shift |
| clock insertion delay | at most 380 ps | 291.4 ps at SS, mean 257.9 ps (clock report) |
| clock skew | at most 60 ps | 20.2 ps at SS (clock report), 20.3 ps (sign-off) |
| static IR drop | at most 3 % per rail | 1.49 % VSS, 1.38 % VDD (sign-off) |
| SLVT share | at most 32 % of cells | 5.6 % (vt-share) |
| utilization | 62 % | 61.9 % at the floorplan, 64.2 % routed |
| outline | die at most 40,393 um2, 158.81 to 158.82 x 254.33 to 254.35 um | 40,393 um2, 158.814 x 254.340 um, 1.601:1 (sign-off goals) |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (sign-off bench) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (sign-off bench) |
| power, TT, workload | none stated | 78.0 mW, 47.7 mW of it the macros (sign-off, an estimate) |
| standard cells | about 80,000 | 111,247 synthesized, 119,283 routed |
| SRAM macros | ten planned | seven with one lane |

## Status

Release 1.0 is tag `v1.0`. Its design files are those of commit ef6c63e,
where run T12 cloned the repository afresh and ran `make signoff
SIGNOFF_FLAGS=--release` from an empty `build/`: the flow to GDS with its
hold ECO, the hand-off views, the whole sign-off at the release bars (SIGNOFF
PASS, 29 passed, 5 not applicable) and every project check, all passed on
the same layout (`runs/t12_clean_release.rst`). The tagged commit adds that
record and these documents only. `make signoff` from a clean checkout of the
tag rebuilds the same layout.

The RTL is frozen at commit 46fc978, where run T4 synthesized 111,247
standard cells and placed 116,515. Since then the RTL has gained only a
simulation-only assertion in the buffer, which synthesis does not read. The
outline that 62 % starting utilization gives at 1.6:1 is fixed (core 154.494
x 250.020 um, die 158.814 x 254.340 um; *chest specification*, section RTL
freeze) and is a goal of the locked limits. The abstract and the Liberty
models at SS and FF are committed in `views/`, and sign-off checks that they
equal the ones `make views` builds (*chest integration notes*, section
Hand-off views).

These items stay open outside sign-off:

- the lane count is 1, so the block has seven macros, not ten, and its size
  is 111,247 synthesized standard cells against the requirements' about
  80,000 (design review A1 to A3, runs T1 and T4)
- the NDP takes 6,087 of its 6,200 cycles, and the margin of 113 cycles is a
  known risk
- the locked limits hold no clock insertion delay or skew bound (review R8),
  so `make clock-report` checks 380 ps and 60 ps on every routed run instead
- mutants 105 and 108 survive the sign-off mutant check. Each is proven
  equivalent at the block's ports by k-induction (`make formal-lane-cycles`,
  `make formal-symbol-close`), so no test can kill them. The proof of 108
  ties six datapath registers of its two copies together, by an argument
  written in its notes
- the hand-off Liberty models read 27 to 38 ps better at the stream ports
  than the block's own timing, because the timer takes the model's shortest
  or longest clock path, not the mean (*chest integration notes*, section
  Liberty boundary timing)

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the unit benches, the sign-off function group (bench, coverage,
mutants), the two mutant proofs, the flow through routing and its hold ECO
with a check of the routed result, the early sign-off, the scan shift check
and the equivalence proof.

`make flow` builds the block from the sources to GDS, a stage at a time into
`build/`, and redoes a stage only when its inputs' content changes. `make
signoff` builds the flow and the views, runs the whole sign-off and then
`make checks`, the project's own checks (*Project checks*).

Sign-off uses the `signoff` command. Synthesis, place-and-route, simulation and
equivalence use the tools installed on the machine, and `tools/README.rst`
says which tool runs each step. The model tests need Python 3 with pytest and
numpy, the unit benches need Verilator, and the mutant proofs need SBY,
Yosys and Yices.

| path | content |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review, project checks |
| `rtl/` | RTL, one module per file, with macro models in `rtl/macros/` and generated tables in `rtl/gen/` |
| `model/` | bit-exact Python model |
| `tests/` | model tests, bench vectors, unit benches, reset and scan harnesses, mutant proofs |
| `views/` | committed hand-off abstract and Liberty models of the release |
| `tb/` | top-level self-checking testbench |
| `flow/` | constraints and the implementation flow |
| `scripts/` | generators and the project's own checks |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and run records |
