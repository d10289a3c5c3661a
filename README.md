# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest](runs/t9/chest.png)

| target | limit | measured |
|---|---|---|
| clock | 709 ps | 709 ps (run T9, commit b1a8b72) |
| setup WNS, SS | 0 ps or more | +18.1 ps (sign-off, run T9) |
| hold WNS, FF | 0 ps or more | +9.6 ps (sign-off, run T9) |
| clock insertion delay | at most 380 ps | 291.4 ps at SS (clock report, run T9) |
| clock skew | at most 60 ps | 20.2 ps at SS (clock report, run T9); 20.3 ps (sign-off, run T9) |
| static IR drop | at most 3 % per rail | 1.49 % VSS, 1.38 % VDD (sign-off, run T9) |
| SLVT share | at most 32 % of cells | 5.6 % (vt-share, run T9) |
| utilization | 62 % | 61.9 % at the floorplan, 64.2 % routed (run T9) |
| aspect ratio | 1.6:1 | 1.601:1, core 154.5 x 250.0 um (fixed at RTL freeze) |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (sign-off bench, run T9) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (sign-off bench, run T9) |
| power, TT, workload | none stated | 78.0 mW, 47.7 mW of it the macros (sign-off, run T9) |
| standard cells | about 80,000 | 111,247 synthesized, 119,283 routed (run T9) |
| SRAM macros | ten planned | seven with one lane |

## Status

Run T9 (commit b1a8b72) is signed off: the whole `signoff run
signoff/chest.toml` on the routed GDS, in the func and shift modes at SS, TT
and FF, ended with SIGNOFF PASS (28 passed, 5 not applicable), and every
project check passed on the same layout (`runs/t9_signoff_pass.rst`).
`signoff/pending` is gone, since nothing is open there. The RTL is frozen at
commit 46fc978, where run T4 synthesized 111,247 standard cells and placed 116,515;
the outline that 62 % starting utilization gives at 1.6:1 for them is fixed
since (core 154.494 x 250.020 um, die 158.814 x 254.340 um; *chest specification*,
section RTL freeze), and an RTL change now needs a reason from a report, a
review or a failing test. The hand-off views are built by `make views`
(*chest integration notes*, section Hand-off views).

These items stay open outside sign-off:

- the lane count is 1, so the block has seven macros, not ten, and its size
  is 111,247 synthesized standard cells against the requirements' about 80,000
  (design review A1 to A3, runs T1 and T4)
- the NDP takes 6,087 of its 6,200 cycles; the margin of 113 cycles is a
  known risk
- the locked limits hold no clock insertion delay or skew bound (review R8);
  `make clock-report` checks 380 ps and 60 ps on every routed run instead
- three mutants survive in the sign-off mutant check of run T9 (24: the
  reset term of the despread clock gate's enable inverted; 105: the lane
  control's `chain` stuck at 1 in `pair_cycles`; 108: `!in_flight` stuck at
  1 in the phase unit's `closing`); the scores pass their limits, but no
  test kills these three yet

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the unit benches, the sign-off function group (bench, coverage,
mutants), the flow through routing and its hold ECO with a check of the
routed result, the early sign-off, the scan shift check and the equivalence
proof.

`make flow` builds the block from the sources to GDS, a stage at a time into
`build/`, and redoes a stage only when its inputs' content changes. `make
signoff` builds the flow and the views, runs the whole sign-off and then
`make checks`, the project's own checks (*Project checks*).

Sign-off uses the `signoff` command. Synthesis, place-and-route, simulation and
equivalence use the tools installed on the machine, and `tools/README.rst`
says which tool runs each step. The model tests need Python 3 with pytest and
numpy, and the unit benches need Verilator.

| path | content |
|---|---|
| `doc/` | specification, ports and registers, integration notes, design review, project checks |
| `rtl/` | RTL, one module per file, with macro models in `rtl/macros/` and generated tables in `rtl/gen/` |
| `model/` | bit-exact Python model |
| `tests/` | model tests, bench vectors, unit benches, reset and scan harnesses |
| `tb/` | top-level self-checking testbench |
| `flow/` | constraints and the implementation flow |
| `scripts/` | generators and the project's own checks |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and run records |
