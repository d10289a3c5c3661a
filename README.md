# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest](runs/t3/chest.png)

| target | limit | measured |
|---|---|---|
| clock | 709 ps | 709 ps (run T3, commit 46fc978) |
| setup WNS, SS | 0 ps or more | +18.1 ps (sign-off, run T3) |
| hold WNS, FF | 0 ps or more | +9.2 ps (sign-off, run T3) |
| clock insertion delay | at most 380 ps | 280 ps at SS (flow, run T3) |
| clock skew | at most 60 ps | 23 ps at SS (flow, run T3) |
| static IR drop | at most 3 % per rail | within the limit (sign-off ir passed, run T3) |
| SLVT share | at most 32 % of cells | 4.7 % (run T3) |
| utilization | 62 % | 61.9 % at the floorplan, 64.3 % routed (run T3) |
| aspect ratio | 1.6:1 | 1.601:1, core 154.5 x 250.0 um (run T3) |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (bench, commit 8c786e0) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (bench, commit 8c786e0) |
| cells | about 80,000 | 111,254 synthesized, 119,746 routed (run T3) |
| SRAM macros | ten planned | seven with one lane |

## Status

The block is not signed off. It routes with no overflow and no router DRC
marker and meets setup and hold at every corner, and a whole sign-off run
on run T2 passed 24 checks. These items are open (signoff/pending):

- 12 slew misses on the test_mode buffer tree (run T3)
- no whole sign-off run recorded with `--record` on the latest layout
- RTL freeze is not declared yet
- the lane count is 1, so the block has seven macros, not ten, and its size
  is over the requirements' 80,000 cells (run T1, run T3)
- the NDP margin of 113 cycles is a known risk
- the LEF and Liberty views of the block are not built yet

The test command is `make ci`, which `.ci/run` calls. It runs the model
tests, the unit benches, the sign-off function group (bench, coverage,
mutants), the flow through routing with a check of the routed result, the
early sign-off, the scan shift check and the equivalence proof.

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
