# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest](runs/t2/chest.png)

| target | limit | measured |
|---|---|---|
| clock | 709 ps | not measured yet |
| setup WNS, SS | 0 ps or more | not measured yet |
| hold WNS, FF | 0 ps or more | not measured yet |
| clock insertion delay | at most 380 ps | not measured yet |
| clock skew | at most 60 ps | not measured yet |
| static IR drop | at most 3 % per rail | not measured yet |
| SLVT share | at most 32 % of cells | not measured yet |
| utilization | 62 % | not measured yet |
| aspect ratio | 1.6:1 | not measured yet |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (bench, commit 8c786e0) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (bench, commit 8c786e0) |
| cells | about 80,000 | see run T2 |
| SRAM macros | ten planned | seven with one lane |

## Status

The block is not signed off. These items are open:

- routing of the one-lane design, recorded as run T2
- the full sign-off run, including the static IR drop
- the scan shift simulation on the final netlist
- the lane count, which is 1 by unit synthesis estimates until run T2 gives
  the whole block's count
- the NDP margin of 113 cycles, a known risk
- the LEF and Liberty views of the block

The test command is `make ci`, which `.ci/run` calls. It runs `make test`
(model tests, unit benches and the testbench under sign-off), then places the
block and runs the early sign-off check on the placed design.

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
