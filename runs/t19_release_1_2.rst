Runs T17 to T19: the full-scale ECO and release 1.2
===================================================

Release 1.2 adds STATUS[4] FULL_SCALE to release 1.1 as a functional ECO on
release 1.1's routed database. ``eco/full_scale.patch`` changes readout, core
control, the APB registers and the top's wiring, the model and a copy of the
testbench; ``make eco-flow`` applies it to a copy in ``build/full_scale/src``,
synthesizes the copy with release 1.1's script and settings, and edits release
1.1's database with the fan-in cones of the new and changed registers. The
configuration ``signoff/chest_eco.toml`` includes the same locked limits and
freezes the ports, placement, pins, pin order and outline of release 1.1's
routed DEF.

.. image:: t19/chest.png
   :width: 300

The ECO
-------

The patched synthesis has seven new registers: the flag in readout, one
register a stream beside readout's read data, the done payload bit in core
control and STATUS[4] on the APB side. The registers whose cones read a new
register are ``u_apb/prdata[4]`` and, in the patched units, the registers whose
cones read other leaves than in the release; that adds
``u_readout/next_address[8]``, whose gates the patched synthesis built another
way. Their cones come to 532 gates down to registers, instantiated cells and
input ports (578 leaves). The edit adds them, joins each leaf at the buffered
copy nearest to the new cell (behind the input buffer for a port), clocks each
new register from the leaf of the nearest flop on the tree of its sibling in
the patched synthesis, puts it on the chain of that flop, and removes the 14
gates of the old cones that then drive nothing. Legalization with every start
cell locked moved the new cells 1.5 um on average and no start cell.

::

   eco: 7 new registers, 2 changed, 532 gates, 578 leaves
   eco: 14 cells removed as dead: _167515_ _157441_ _157442_ _167514_ _167513_ ...
   eco: u_readout/full_scale$_SDFFE_PP0P_ on clknet_leaf_34__018210_, chain 5 after u_readout/r2_valid$_SDFF_PP0_
   eco: 539 cells added, 14 removed, 1184 nets to route
   equiv: EQUIVALENT in 33 s
   eco: 1184 nets to route, 1184 pins joined again
   eco: 0 router violations
   eco: 0 nets short of 8 ps of hold get a delay cell

The placed netlist was proved equal to the patched RTL before routing. The
incremental route took 17 s and left no violation; no endpoint was short of the
8 ps hold margin, so repair added nothing. The whole ECO, from the patched
synthesis to GDS, takes about four minutes.

A first pass checked all four streams' words in one cycle into the flag. It
missed setup by 200.5 ps at SS: eleven levels of single-drive gates from the
read data of stream 3 to the flag, with the flag's clock leaf 77 ps ahead of
the read data's. The RTL then got one register a stream beside its read data,
and each new register takes the leaf of its nearest flop instead of the leaf
whose buffer is nearest. Setup was then +2.1 ps at SS in the flow's own
report, the same lane path as release 1.1's. Sign-off's electrical check then
found five APB inputs whose port nets fed new gates beside their input
buffers, so a port's leaf now joins behind the buffer.

Run T17
-------

Run T17 was the first whole sign-off of the ECO's configuration with
``--record``, in the working copy of d913cbd. It ran beside a CI trial of a
clean clone, and the kernel stopped it for lack of memory 29 minutes in (the
CI trial passed). Before that, every check that had ended passed but
parasitics::

   PASS  frozen       6 of 6 items passed, 344 s
   FAIL  parasitics   0 of 3 items passed, 1355 s
           fail SS: 17 of 110932 loaded nets have no or partial parasitics (unrouted or open?): _000892_, clknet_leaf_26__018210_, ...
   PASS  equiv        6 of 6 items passed, 1357 s
   PASS  slack        36 of 36 items passed, 1361 s

The 17 nets were those on the pins of the seven new registers. The edit had
created them under their plain names (``u_readout/stream_extreme[2]$_SDFF_PP0_``),
while the database holds synthesis's flat names escaped
(``u_readout\/read_data\[169\]$_DFF_P_``). The DEF then wrote the new ones as
hierarchical names, and the extraction did not join their pins to the nets.
The router's own check of the wiring found no fault. The edit now creates
registers under the escaped name (commit ed3c53c).

Run T18
-------

Run T18 ran ``signoff run signoff/chest_eco.toml --record --only`` with the
groups that give the record's figures (lock, design, bench, size, placement,
routing, power, parasitics, slack, clocks, electrical, corners, sdc,
constrained, exceptions, frozen, goals) on the renamed layout. All 17 passed in
25 minutes and wrote the 15 figures of ``chest-eco`` into
``runs/signoff.csv``::

   PASS  frozen       6 of 6 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 975 s
   PASS  slack        36 of 36 items passed, 979 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... synth_cells=92469 ... setup_slack_ns=0.007185 hold_slack_ns=0.009931 ...

Run T19
-------

Run T19 is the release run of release 1.2. It cloned commit 25cc2c4 afresh
into a folder beside the project's home, so that the lock check compares the
locked files, started from an empty ``build/`` and ran ``make signoff
SIGNOFF_FLAGS=--release`` alone on the machine, with eight layout threads and
``-j 4`` for sign-off: release 1.1's flow to GDS with its hold ECO and views,
the ECO from the patched synthesis to GDS and its views, release 1.1's whole
sign-off and ``make checks``, then the ECO's whole sign-off, ``make
eco-checks``, ``eco-bench`` and ``eco-reset-xcheck``. It took 106 minutes and
ended with exit 0.

Release 1.1's configuration gave ``SIGNOFF PASS chest: 30 passed; not
applicable: frozen, antenna, levels, faults``, with the same figures as run
T16, and every project check passed on its layout. The ECO's configuration
gave these verdict lines::

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 56 s
   PASS  placement    4 of 4 items passed, 79 s
   PASS  structure    7 of 7 items passed, 84 s
   PASS  grid         7 of 7 items passed, 102 s
   PASS  design       14 of 14 items passed, 227 s
   PASS  crossings    7 of 7 items passed, 257 s
   PASS  frozen       6 of 6 items passed, 347 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  equiv        6 of 6 items passed, 1099 s
   PASS  rtl          7 of 7 items passed, 1333 s
   PASS  power        4 of 4 items passed, 1336 s
   PASS  coverage     3 of 3 items passed, 1340 s
   PASS  electrical   13 of 13 items passed, 1448 s
   PASS  parasitics   3 of 3 items passed, 1451 s
   PASS  slack        36 of 36 items passed, 1457 s
   PASS  corners      11 of 11 items passed, 1457 s
   PASS  routing      6 of 6 items passed, 1512 s
   PASS  bench        16 of 16 items passed, 1594 s
   PASS  ir           2 of 2 items passed, 1768 s
   PASS  macros       15 of 15 items passed, 1807 s
   PASS  exceptions   3 of 3 items passed, 2015 s
   PASS  constrained  19 of 19 items passed, 2016 s
   PASS  clocks       16 of 16 items passed, 2016 s
   PASS  sdc          23 of 23 items passed, 2016 s
   PASS  gatesim      24 of 24 items passed, 2188 s
   PASS  drc          3 of 3 items passed, 2635 s
   PASS  mutants      2 of 2 items passed, 2773 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS chest-eco: 31 passed; not applicable: antenna, levels, faults

Every project check passed on the ECO's layout: clock report, clock insertion,
loop report, flat timing in both modes, lockup hops, port slack at both
corners, Liberty boundary, utilization 65.1 %, SLVT 10.6 %, IR sources
(168 landings on each rail, equal to the configuration's), scan shift through
all eight chains (17,510 flops, 8 of 8 chains), the patched testbench (12 of
12 runs) and the reset X check on the patched RTL (1,970 checks).

Frozen figures of the ECO (sign-off, run T19): 539 cells added (goal at most
997), 14 removed (listed under except), 0 resized, 0 moved, 1,291 nets
rerouted. The ports, pins, pin order and outline are release 1.1's.

Worst paths of the ECO's layout (sign-off, run T19)::

   setup/func/SS  +7.2 ps   u_lane[0].u_unit/u_engine/g_lane[1].u_combine/eighth_im[6]$_DFF_P_/QN
                            to .../g_lane[1].u_combine/rounded_im[11]$_DFF_P_/D
   hold/func/FF   +9.9 ps   u_lane[0].u_unit/u_engine/g_lane[2].u_combine/out_im[11]$_DFF_P_/QN
                            to .../g_lane[2].u_combine/out_im[12]$_DFF_P_/SI
   setup/shift/SS +4,637 ps scan_lockup_0/Q to u_apb/sign_words[317]$_SDFFE_PP0P_/SI
   hold/shift/FF  +9.9 ps   the same path as hold/func/FF
   lockup hop     +4,969.9 ps at FF out of scan_lockup_1 (make lockup-hops)

No path through the ECO's cells is among the worst: they are release 1.1's.

.. list-table:: Run T19's ECO layout against run T16's release 1.1
   :header-rows: 1

   * - figure
     - T16, release 1.1
     - T19, release 1.2
   * - setup WNS, SS
     - +7.2 ps
     - +7.2 ps
   * - hold WNS, FF
     - +9.9 ps
     - +9.9 ps
   * - IR drop VDD / VSS
     - 1.50 % / 1.53 %
     - 1.50 % / 1.53 %
   * - clk insertion / skew at SS (clock report)
     - 276.7 / 24.5 ps
     - 277.3 / 24.6 ps
   * - sign-off skew / port skew
     - 23.4 / 14.9 ps
     - 23.8 / 15.0 ps
   * - mean clk arrival at SS
     - 239.7 ps
     - 242.6 ps
   * - power at TT (estimate)
     - 80.0 mW, 47.5 mW macros
     - 80.0 mW, 47.5 mW macros
   * - NDP / lane cycles
     - 6,087 / 1,117
     - 6,087 / 1,117
   * - synthesized / routed cells
     - 92,373 / 99,792
     - 92,469 / 100,317
   * - utilization routed
     - 65.0 %
     - 65.1 %
   * - wire length
     - 624,977 um
     - 631,942 um
   * - Liberty model better than block, worst interface
     - -0.7 ps setup SS, 0.0 ps hold FF
     - -0.7 ps setup SS, 0.0 ps hold FF

Not run or not checked: the sign-off mutant and coverage checks at the release
count only the locked testbench, which masks STATUS[4]; the patched testbench
ran in full as ``make eco-bench``. The ECO's repair stage has no setup repair,
and none was needed.
