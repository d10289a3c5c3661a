# chest

chest is the sounding NDP channel estimator of a Wi-Fi 7 station SoC, one flat
ASAP7 block at 1.41 GHz. It captures up to four 2x EHT-LTF symbols of one
80 MHz subblock from the receive FFT, removes the known LTF values and each
symbol's common phase, despreads the spatial streams, removes their cyclic
shifts, denoises each stream in the delay domain and sends out one 2x4 channel
matrix per tone. The SoC carries four instances, one for each subblock of a
320 MHz channel.

![Layout of chest, recovered design](runs/t13/chest.png)

Release 1.0 is commit cef2d82, signed off by run T12. The main line holds the
recovered design, its RTL frozen at commit fb023f4 and taken through its
first full pass by runs T13 and T14. The targets below give both.

| target | limit | release 1.0 (run T12, commit ef6c63e, the design files of cef2d82) | main, recovered freeze (run T13, commit fb023f4) |
|---|---|---|---|
| clock | 709 ps | 709 ps | 709 ps |
| setup WNS, SS | 0 ps or more | +18.1 ps (sign-off) | +7.2 ps (sign-off) |
| hold WNS, FF | 0 ps or more | +9.6 ps (sign-off), +4,963.8 ps on the hop out of `scan_lockup_1` in shift | +9.9 ps (sign-off), +4,969.9 ps on the hop out of `scan_lockup_1` in shift |
| clock insertion delay | at most 380 ps | 291.4 ps at SS, mean 257.9 ps (clock report) | 276.7 ps at SS, mean 239.7 ps (clock report) |
| clock skew | at most 60 ps | 20.2 ps at SS (clock report), 20.3 ps (sign-off) | 24.5 ps at SS (clock report), 23.4 ps (sign-off) |
| static IR drop | at most 3 % per rail | 1.49 % VSS, 1.38 % VDD (sign-off) | 1.53 % VSS, 1.50 % VDD (sign-off) |
| SLVT share | at most 32 % of cells | 5.6 % (vt-share) | 10.6 % (vt-share) |
| utilization | 62 % | 61.9 % at the floorplan, 64.2 % routed | 62.0 % at the floorplan, 65.0 % routed |
| outline | die at most 40,393 um2, 158.81 to 158.82 x 254.33 to 254.35 um (release 1.0's freeze) | 40,393 um2, 158.814 x 254.340 um, 1.601:1 (sign-off goals) | 36,246 um2, 150.498 x 240.840 um, 1.600:1; width and height pending until the limits take the new freeze |
| NDP cycles, LTF count 4 | at most 6,200 | 6,087 (sign-off bench) | 6,087 (sign-off bench) |
| lane cycles, one stream pair | at most 1,200 | 1,117 (sign-off bench) | 1,117 (sign-off bench) |
| power, TT, workload | none stated | 78.0 mW, 47.7 mW of it the macros (sign-off, an estimate) | 80.0 mW, 47.5 mW of it the macros (sign-off, an estimate) |
| standard cells | about 80,000 | 111,247 synthesized, 119,283 routed | 92,373 synthesized, 99,792 routed |
| SRAM macros | ten planned | seven with one lane | seven with one lane |

## Status

Release 1.0 is commit cef2d82. Its design files are those of commit ef6c63e,
where run T12 cloned the repository afresh and ran `make signoff
SIGNOFF_FLAGS=--release` from an empty `build/`: the flow to GDS with its
hold ECO, the hand-off views, the whole sign-off at the release bars (SIGNOFF
PASS, 29 passed, 5 not applicable) and every project check, all passed on
the same layout (`runs/t12_clean_release.rst`). `make signoff` at commit
cef2d82 rebuilds that layout. Its outline (core 154.494 x 250.020 um, die
158.814 x 254.340 um), its record in `runs/signoff.csv` and its abstract and
Liberty models in `views/` are the ones the locked limits and sign-off still
compare against.

The main line holds the recovered design. Despread, derotation and the lane
were reduced at one lane with the arithmetic, the ports, the registers and
every cycle count unchanged (*chest area recovery*), and the RTL is frozen
again at commit fb023f4: 92,373 synthesized standard cells, of which
despread and derotation take 38,461 (budget 42,000) and the lane 39,177
(budget 34,000). The outline that 62 % starting utilization gives at 1.6:1
for that netlist is fixed at core 146.178 x 236.520 um and die 150.498 x
240.840 um (*chest specification*, section RTL freeze). Run T13 took that
commit from a clean clone through the flow, the views, the whole sign-off in
both modes and every project check (`runs/t13_recovered_first_pass.rst`).
Every design check of sign-off passed. The outline goals, the record and the
committed views are release 1.0's and are listed in `signoff/pending`, and
run T14 repeated the whole pass from a fresh clone of commit a513070, which
lists them by the keys sign-off reports, with SIGNOFF OPEN: 26 passed, the
three listed items open, nothing failed. The recovered design is not signed
off until the limits take its outline and its views and record are renewed.

These items stay open:

- the lane is 39,177 cells against its budget of 34,000, and the block
  92,373 against the plan's about 91,000 (design review C4). The remaining
  cells are in the rotator cores, the twiddle multipliers, the combine
  stages and the butterflies, and a lower count needs another engine or
  rotator architecture
- the recovered design's outline, record and views wait for its release:
  the locked limits hold release 1.0's outline as goals, so the width and
  height of the new die are pending
- the lane count is 1, so the block has seven macros, not ten, and its size
  is above the requirements' about 80,000 (design review A1 to A3, E1 to E3)
- the NDP takes 6,087 of its 6,200 cycles, 113 in hand, against the 80 that
  must stay in hand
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
- the hand-off Liberty models read 27 to 43 ps better at the stream ports
  than the block's own timing, because the timer takes the model's shortest
  or longest clock path, not the mean (*chest integration notes*, section
  Liberty boundary timing)
- the despread clock runs while derotation works, which costs power but no
  function (review C5)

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
| `doc/` | specification, ports and registers, integration notes, design review, area recovery, project checks |
| `rtl/` | RTL, one module per file, with macro models in `rtl/macros/` and generated tables in `rtl/gen/` |
| `model/` | bit-exact Python model |
| `tests/` | model tests, bench vectors, unit benches, reset and scan harnesses, mutant proofs |
| `views/` | committed hand-off abstract and Liberty models of release 1.0 |
| `tb/` | top-level self-checking testbench |
| `flow/` | constraints and the implementation flow |
| `scripts/` | generators and the project's own checks |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and run records |
