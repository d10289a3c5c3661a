Project checks
==============

Sign-off judges most of the specification's targets, but a few lie outside
what it measures. We hold those with short scripts of our own, which run
beside sign-off on the same layout and sources. Each script prints its
figures and exits with 1 when a figure misses its limit. It also exits with 1
when it cannot run, for example on a missing or cut-short file, a line that it
cannot read, a crash of the tool or a time-out, so a check that did not run
never reads as a pass.

.. list-table::
   :header-rows: 1
   :widths: 22 16 36 12 14

   * - script
     - run with
     - measures
     - limit
     - input
   * - ``scripts/clock_report.tcl``
     - ``make clock-report``
     - insertion delay and skew of ``clk`` and ``pclk`` at every register and
       macro clock pin, at the slow and the fast corner
     - 380 ps, 60 ps
     - layout, functional SDC, parasitics
   * - ``scripts/loop_report.tcl``
     - ``make loop-report``
     - worst setup and hold slack at the despread accumulator registers
       (``u_despread/acc_*``), at both corners
     - 0 ps
     - layout, functional SDC, parasitics
   * - ``scripts/flat_timing.tcl``
     - ``make flat-timing``
     - states that the block is one level with no partitions, and reports
       the level's own worst setup and hold slack and total negative slack
       at both corners, in the functional and the shift mode
     - 0 ps
     - layout, SDC of each mode, parasitics
   * - ``scripts/clock_insertion.tcl``
     - ``make clock-insertion``
     - mean, earliest and latest clock arrival at the registers, the
       reference of the port budgets, at both corners
     - figures for the integration notes
     - layout, functional SDC, parasitics
   * - ``scripts/port_slack.tcl``
     - ``make port-slack``
     - worst setup and hold slack of each port group (``s_axis``,
       ``m_axis``, APB, scan, and setup of each reset) on the routed block,
       one corner a session, and a table of them for the Liberty boundary
     - 0 ps, and every group timed
     - layout, functional SDC, parasitics
   * - ``scripts/liberty_boundary.tcl``
     - ``make liberty-boundary``
     - boundary setup and hold of every port group, with the block's
       Liberty model as one cell in a wrapper under the port budgets, set
       beside the block's own port slack of the same corner
     - 0 ps, every port timed, and no group more than 2 ps better than the
       block in setup at SS or in hold at FF
     - hand-off Liberty models, the kit's Liberty, ``make port-slack``'s table
   * - ``scripts/lockup_hops.tcl``
     - ``make lockup-hops``
     - hold slack of both hops of every lockup latch and of every scan input
       fed from the other clock, in the shift mode at the fast corner alone
     - 0 ps, and every hop timed
     - layout, shift SDC, parasitics, chain file
   * - ``scripts/check_floorplan.py``
     - ``make check-floorplan`` on the placed design, in ``make flow`` and
       CI; ``make utilization`` on the routed layout
     - utilization, aspect ratio, corridor, macro halos and orientation, pin
       sides, scan chain count and the flow's routing layers
     - 61 to 70 %
     - DEF, the kit's LEF sizes, the flow scripts
   * - ``scripts/check_route.tcl``, ``scripts/check_route.py``
     - ``make check-route``, in CI
     - unconstrained endpoints, constraints that match nothing, illegal
       macros, unconnected supplies, unrouted nets, router DRC markers and
       negative slack on the routed database, less what ``signoff/pending``
       lists
     - none
     - routed database, SDC of both modes, the list of open items
   * - ``flow/eco.tcl``
     - ``make eco``, part of ``make route`` and CI
     - hold slack of both modes at the fast corner alone, as sign-off times
       it, after the stage has padded every data pin under 8 ps. The stage
       stops on a remaining miss, on a deficit that one delay cell cannot mend
       and on an output port short of hold
     - 0 ps
     - routed database, SDC of both modes
   * - ``scripts/vt_share.py``
     - ``make vt-share``
     - share of SLVT cells among all cells
     - 32 %
     - DEF or flat netlist
   * - ``scripts/ir_sources.py``
     - ``make ir-sources``
     - power sources for the static drop analysis at the SoC's M8 landings
     - at least one M7 strap for each supply
     - DEF with the power grid
   * - ``scripts/reset_xcheck.py``
     - ``make reset-xcheck``
     - four-state reset simulation from an all-unknown state, and the input
       stage after each reset, in CI
     - no unknown control output; first beat taken within five cycles
     - RTL of ``design.json``, or a netlist
   * - ``scripts/scan_shift_check.py``
     - ``make scan-check``
     - shift simulation through every scan chain
     - no wrong scan output bit
     - routed netlist, chain file
   * - ``scripts/unit_breakdown.py``
     - ``make unit-breakdown``
     - standard cells and registers of despread, derotation and the lane by
       part, adding up to the units of ``count_cells.py``
     - figures for the area record
     - synthesized netlist
   * - ``tests/test_generated.py``
     - ``make model-test``
     - that ``rtl/gen/phase_rom.sv``, ``rtl/gen/lane_phase_table.sv``,
       ``design_1500.json`` and ``flow/pin_table.tcl`` (from
       ``views/chest.lef``) equal what their generators write
     - no difference
     - generators, committed tables, ``design.json``

The layout checks run on the routed layout, the reset simulation on the RTL
and the scan check on the routed netlist. Every target takes its tool command
lines from ``tools/tools.mk``.


Speed grades
------------

One layout is signed off at two speed grades: 1.41 GHz (709 ps) under
``signoff/chest.toml`` and 1.5 GHz (666 ps) under ``signoff/chest_1500.toml``.
Each includes its own locked limits and ``signoff/chest_block.toml``, which
holds what both judge alike: the files of the one layout, the macros, the
power sources, the scan, the crossings, the extra bench and the committed
views. A grade's own file adds its design file, its functional constraints
and the scan ports' bound in the functional mode.

The functional constraints are one file, ``flow/constraints/func_mode.sdc``,
which each grade's file (``chest_func.sdc``, ``chest_1500_func.sdc``)
sources after setting ``core_period_ps``. It derives the clock, the port
budgets (each edge's share of the period, 45.13 % west and 40.19 % east,
rounded up to a whole picosecond), the scan ports' half period and the
one-period bounds of the resets and crossings, and stops when no period is
set. ``design_1500.json`` differs from ``design.json`` only in the core
clock's period and target and in its constraints; ``scripts/grade_design.py``
writes it, and ``tests/test_generated.py`` fails when the committed copy
differs from what the script writes (seen failing on a copy with 0.667 ns)
or when the 1.41 GHz file has a second clock on ``clk``.

The flow implements the block at 666 ps (``FUNC_SDC``), so synthesis, repair,
the hold ECO and the views read the 1.5 GHz constraints. ``make signoff``
runs sign-off under both configurations in turn, then ``make checks
extra-bench`` at 1.5 GHz, then ``make grade-checks``, which runs the checks
that take the period (clock report, loop report, macro gates, flat timing,
port slack, Liberty boundary) and the extra bench again with the 1.41 GHz
constraints and design file, into ``build/checks_1410`` and
``build/extra_bench_1410``. The checks take their grade's constraints from
``CHECK_SDC`` and the views from ``VIEW_SDC``; ``FUNC_SDC`` stays the
implementation grade's, since the flow's stage keys hold it, and giving it
the 1.41 GHz file rebuilt the whole block at 709 ps.

Every check's timer session (``scripts/timing_session.tcl``) and every views
session reads the parasitics first and the constraints after, as sign-off
does: the constraints pick the register that the port budgets count from when
they are read, and on a tree without its wires they picked one whose wired
arrival lay off the mean, which read the west edge 6 ps worse than sign-off
at 666 ps (run T25). The Liberty boundary wrapper reads the period from
the grade's constraints and derives the budgets as they do; it fails when the
file sets no ``core_period_ps`` (seen failing on ``chest_common.sdc``). The
extra bench takes the core period from the grade's design file, as sign-off's
bench does, and fails on a design file whose ``clk`` is not one entry (seen
failing on a copy with two).

Clock tree
----------

The clock report reads the layout with the flow's views of both corners and
the functional constraints, propagates the clocks, and takes the early and
late arrival of the rising edge at every register and macro clock pin,
counted from the clock port. The insertion delay is the latest late arrival.
The skew is taken between the middles of each pin's early and late arrival,
latest minus earliest, so the spread between the early and late derates is
not counted as skew. Clock gates are not sinks, since their outputs carry the
clock on. The report also fails when a sink sees neither clock or when a macro
gets no clock, because then the figures would leave those pins out.

Macro clock pins are counted on purpose. Sign-off's own clock figures cover
the registers of one level and leave out the macros, whose clock pins hang on
the register tree in this design.


Despread loop
-------------

The loop report finds the accumulator registers by name among all registers,
with the pattern ``^u_despread[/.]acc_``, which matches both the flat names of
synthesis (``u_despread/acc_i[0][0][0][3]$_DFF_P_``) and hierarchical ones.
``LOOP_REGISTERS`` takes another pattern, and the report fails when nothing
matches. For setup and hold at each corner it prints the worst path into the
registers' data pins and the worst path that starts at one of them, which is
the loop itself. Any negative slack fails. ``make loop-report-place`` runs the
same report on the placement, with ideal clocks and estimated wires, since
the loop is judged there first.


Macro clock gates
-----------------

``scripts/macro_gates.tcl`` (``make macro-gates``) reads the routed layout
at the slow corner alone and follows every clock pin of every macro back to
its driver. Each pin must be driven by a clock gate of its own, standing
within 10 um of the pin, whose enable meets setup. It prints the pin, the
gate, their distance and the enable's setup slack, and fails on a pin that is
not connected or not behind a gate, on an enable with no timed path or with
negative slack, on a gate further away, and when it does not find exactly ten
clock pins.


Flat timing
-----------

``chest`` is hardened as one flat level. The flat-timing script first looks
for hardened blocks among the layout's instances, fails if it finds any other
than the SRAM macros, and otherwise states that flat timing is the level's own
timing. It then reports, for each corner, the worst setup and hold path and
the sum of the negative slacks over all endpoints. ``make flat-timing`` runs
it once with the functional constraints and once with the shift constraints
(``TIMING_SDC``), each in its own session on the extracted routed wires. Any
negative slack fails it, and so does a session without a timing endpoint.


Lockup hops
-----------

Chain 7 changes clock twice, and a lockup latch (``scan_lockup_0``,
``scan_lockup_1``) stands at each change. The latch is clocked by the clock
of the segment before it and opens on that clock's falling edge, so the flop
after it sees its bit half a shift period later than a direct hop would give
it. The shift constraints drop hold from ``pclk`` only at the D pins of the
``clk`` flops, which every scan flop ignores while ``scan_en`` is high, and
the check makes sure that this exception leaves every scan path between the
clocks timed. It reads the chain file, finds each latch's flop before and
after it, and reports the hold slack of the hop into the latch and of the hop
out of it, in the shift mode with the fast corner loaded alone, as sign-off
times it. It then takes every hold path between ``clk`` and ``pclk`` that
ends at a scan input. A hop without a timed hold path fails, as does any
negative slack and a chain file without a lockup latch.


Liberty boundary
----------------

``scripts/liberty_boundary.tcl`` reads a hand-off model the way the SoC's
timer will. One session loads the kit's cells and the block's model of one
corner, writes a wrapper netlist with the block as its only cell, and applies
the port budgets of *chest integration notes*, section Port budgets, at the wrapper's
ports with ideal clocks, since the model holds the clock tree. It reports the
worst setup and hold slack of each port group and fails on a negative slack,
on a port without a setup or hold path, on a model pin that belongs to no
group, on a model of the wrong corner and on a model that the timer cannot
read. It then sets each group's worst slack beside the block's own from
``make port-slack`` at the same corner, and fails where the model reads more
than 2 ps better than the block in setup at SS or in hold at FF, or where the
block's table lacks that figure or cannot be read. ``make liberty-boundary``
runs ``make port-slack`` and then the script at SS and at FF.

The models are written so that they read as the block does
(``scripts/model_variation.py``, and *chest integration notes*, section
Liberty boundary timing). That script is a generator, not a check, but it
stops on a measurement file that lacks a port's figure, on an unparsed line,
on a model arc without a figure and on a figure without an arc. The views step
runs this script once more after reading the model in the same wrapper, and
trims any port edge that still reads better than the block. The check itself
reads the models afresh in a session of its own and judges them against
``make port-slack``, which times the routed block directly.


Floorplan and utilization
-------------------------

``scripts/check_floorplan.py`` reads the DEF and the kit's LEF sizes and
holds them to the floorplan. ``make check-floorplan`` runs it on the placed
design, and ``make flow`` and CI ask for that result, and ``make utilization``
runs it on the routed layout, where fill and decap cells are not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - rule
   * - die
     - 1.6:1, standing on its short edge
   * - utilization
     - 61 % (the floorplan's 62 %, less a point of row rounding) to 70 %
       (eight points of growth from repair and the tree)
   * - corridor between the buffer rows
     - at least 20 um
   * - macros
     - a 2 um halo around each, upright or mirrored only
   * - ports
     - each on its edge, and with ``--pins`` (``make check-floorplan``) each
       at its location and layer in ``flow/pin_table.tcl``, with no pin or
       entry left over
   * - scan chains
     - eight
   * - flow's top routing layer
     - M7


Routed-result check
-------------------

``scripts/check_route.tcl`` opens the routed database in a fresh layout
session, reads both modes' constraints between two marker lines, and writes
one line for each of these findings:

* unconstrained endpoints and unclocked registers
* warnings from reading the constraints
* macros that are unplaced, outside the core, off the manufacturing grid,
  turned or overlapping
* supply pins on no supply net, and a supply grid in pieces
* nets with pins and no wire
* router DRC markers
* negative setup or hold slack in either mode at either corner

``scripts/check_route.py`` fails on every finding that ``signoff/pending``
does not list, on a findings file without its last line (a session that broke
off), and on a line that it cannot read.


Timing report settings
----------------------

The timing reports take their arguments from the environment, beside the
flow's own variables (``PLATFORM_DIR``, ``MACRO_NAMES``, ``LAYOUT_VT`` and the
cell lists).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - variable
     - meaning
   * - ``LAYOUT_FILE``
     - DEF or database to time
   * - ``FUNC_SDC``
     - functional constraints of the grade to judge; make sets it from
       ``CHECK_SDC``
   * - ``EXTRACTED_SPEF``
     - extract the routed wires into this file and time with it
   * - ``SPEF_FILES``
     - one SPEF for every corner, or pairs of corner (``slow``, ``fast``) and
       file, such as the ones that sign-off extracts
   * - ``IDEAL_CLOCKS``
     - 1 for a placement before the clock tree (loop report only)
   * - ``TIMING_SDC``
     - constraints of another mode in place of the functional ones
   * - ``LIB_CORNERS``
     - the corners to load (``slow``, ``fast`` or both, the default)
   * - ``SCAN_CHAINS``
     - the chain file of the stitching step (lockup hops only)

With neither SPEF variable the wires are estimated from the placement, which
serves before routing only. The two layout tools estimate clock wires
differently, by up to 27 ps of insertion delay on a placed trial, while on
extracted wires they agreed within 4 ps. Only figures on extracted wires
count.


SLVT share
----------

The share counts instances of cells whose names end in ``_ASAP7_75t_SL``
against all instances, macros included, and leaves taps, fill and decap cells
out. A DEF must end with ``END DESIGN`` and declare as many components as it
holds, and a netlist must be flat and end with ``endmodule``.


Reset simulation
----------------

The harness ``tests/reset_xcheck/reset_xcheck_tb.sv`` drives the block's
ports only, so the same harness serves the RTL and a netlist. Every register
and memory starts unknown. Both clocks run from time zero, ``m_axis_tready``,
``s_axis_tvalid``, ``psel``, ``test_mode`` and ``scan_en`` are held low, and
every data input is left unknown. After a lead-in of 12 ns, in which the
unknown state runs free, both resets are asserted together for exactly 20 ns,
their minimum length, and released together. An APB read of ID and a write to
an unmapped address follow from the first ``pclk`` cycle after the release, and
from the first ``clk`` cycle after it input beats with symbol index 2, which
start no NDP, are held valid. A START then arms a capture, and the core reset
alone is asserted for 20 ns and released, followed at once by held beats with
symbol index 1. The run goes on for 250 ns.

The harness checks at the midpoint of every clock cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - while
     - check
   * - the core is in reset
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are low
   * - the APB side is in reset
     - ``pready``, ``pslverr``, ``prdata`` and ``irq`` are low
   * - the core is out of reset
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``m_axis_tlast`` are known
   * - the APB side is out of reset
     - ``pready``, ``pslverr`` and ``irq`` are known, and each access
       completes within 20 cycles
   * - both are out of reset
     - ``scan_out`` is known
   * - beats are offered after a core reset, alone or with the APB reset
     - ``s_axis_tready`` is high by the fifth cycle after the pin rises, and
       at least 10 beats are taken in the 20 cycles from the fifth
   * - a capture is armed by START
     - ``s_axis_tready`` is high

A domain counts as in reset from the fourth rising edge of its clock after
its reset pin falls until the fourth after it rises, which is when its
registers enter and leave reset behind the three-stage synchronizer.

``scripts/reset_xcheck.py`` takes the RTL files from ``design.json``'s
``files``, the macro models from its ``macros`` (a name stands for
``rtl/macros/NAME.v``), and the kit's models for the cells that the RTL
instantiates by name. With ``--netlist`` it simulates a netlist instead, with
the kit's models of every threshold voltage that it uses. The simulator
command comes from ``--simulator`` or ``SIMULATOR``, with ``{files}`` for the
file list and ``{top}`` for the harness module. The run fails on any failed
check, on a run that ends before the harness's end line, and on a simulator
that exits with an error.


IR-drop sources
---------------

The block's supply pins are its vertical M7 straps, and the SoC's horizontal
M8 straps land on them. ``scripts/ir_sources.py`` reads the M7 straps of every
supply net from the DEF's special nets and puts a source at every crossing
with an M8 strap of the same net. Each net's M8 straps run at the pitch that
the integration notes state (20 um), and the two nets alternate, with VDD a
quarter pitch above the die's bottom edge and VSS three quarters. The script
prints the lines ``sources.VDD = [["M7", x, y], ...]`` and ``sources.VSS``
for the ``[power]`` table of the sign-off configuration. With ``--check`` it
fails when that configuration's sources differ from the layout's landings, so
a change of the grid or the outline cannot leave stale sources behind. It
fails when a supply has no M7 strap or when the notes state no pitch.


Scan shift
----------

``scripts/scan_shift_check.py`` reads the netlist and the chain file that the
stitching step writes. It first checks the structure. Every scan flop of the
netlist must be in exactly one chain, every flop must have a scan input, the
scan ports must have one bit for each chain, and the polarities in the chain
file must agree with themselves. Every flop inverts, because the kit's scan
flop has only an inverted output, and a lockup latch passes its bit on
unchanged. The script then simulates the netlist in shift, with the kit's cell
models and the project's macro models, ``test_mode`` and ``scan_en`` high.
Each chain takes all zeros, then all ones, each long enough to fill the
longest chain, and then random bits. The harness compares every scan output
bit with the bit that the chain file predicts, and dumps the state of every
flop at the end. For a failing chain the script names the first wrong output
cycle and the first flop off its predicted state, which locates the break. It
fails on a simulation that ends before the harness's end line, and on a
simulator that is missing, exits with an error or runs out of time.


Seen to fail
------------

Each check was run once on an input made bad on purpose.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - bad input
     - outcome
   * - clock report
     - a placement before the clock tree, a tree with one macro's leaf buffer
       swapped for a delay cell, and one with a macro's clock pin cut off
     - insertion and skew misses, 1 of 10 macros without a clock
   * - loop report
     - an older trial placement whose loop inputs miss setup, and a pattern
       that matches no register
     - -21 ps setup slack, no register found
   * - macro gates
     - release 1.2's routed layout, whose macro clock pins hang on the tree
       without gates
     - ten pins not driven by a clock gate, and none found
   * - SLVT share
     - a placement with every RVT cell renamed to SLVT, and a DEF cut short
     - 65.8 %, cut short
   * - reset simulation
     - RTL whose readout clock gate lacks the reset in its enable (review
       case R4); release 1.4's RTL, whose capture clock stays off after a
       core reset
     - ``m_axis_tvalid`` and ``m_axis_tlast`` unknown in reset; no beat
       taken after either reset
   * - IR-drop sources
     - a DEF without M7 straps, and a configuration without sources
     - no straps, sources differ
   * - scan shift
     - a stitched netlist in which one element of chain 3 takes its scan
       input from an earlier element of the same chain
     - 41 wrong scan output bits, all on chain 3
   * - flat timing
     - the routed layout of run T4 with functional constraints whose clock
       period was cut from 709 to 600 ps
     - -99.9 ps setup at the slow corner, -207 ns total
   * - floorplan check
     - the routed DEF of run T4 with buffer macro 1 turned from N to S; the
       placed DEF of a trial of the two-bank readout whose pins ``place_pins``
       had placed by their logic, against the pin table of release 1.4
     - bank 1 in the wrong orientation, a turned macro; 419 of 428 pins off
       their table location
   * - routed-result check
     - a findings file with a negative setup slack and a net without wire,
       neither on the list of open items
     - 2 findings not on the list
   * - hold ECO stage
     - the routed database of run T9 with the functional hold uncertainty
       raised from 8 to 60 ps in a copy of the constraints
     - stops: 372 output ports short of hold, which the stage does not pad
   * - clock insertion
     - a placement before the clock tree, timed with ideal clocks
     - refuses to report
   * - port slack
     - the routed layout with the receive-side input budget raised from 320
       to 420 ps in a copy of the functional constraints
     - -58.7 ps setup on ``s_axis`` at SS
   * - Liberty boundary
     - the SS model with the setup arc of ``s_axis_tdata[5]`` removed, the
       receive-side input budget raised to 420 ps, a model cut in half, a
       missing model, and the SS model given as FF
     - 1 of 69 ports without a setup path, -20.2 ps setup at
       ``s_axis_tuser[1]``, unreadable, missing, wrong corner
   * - Liberty boundary against the block
     - release 1.0's committed models (commit cef2d82) against the recovered
       block's port slack, and no block table
     - fails at SS on all six groups (``s_axis`` setup 54.1 ps better,
       ``apb`` 57.1 ps) and at FF on all four (``s_axis`` hold 34.1 ps
       better); without the table: ``BLOCK_SLACKS is not set``
   * - model variation
     - the SS measurement file with the setup slack of ``s_axis_tvalid`` at
       its rising edge removed, with the last slack line (an output's)
       removed, and with one line cut to five words
     - 1 model arc has no measured slack; output arrivals without slacks;
       unparsed line
   * - lockup hops
     - the routed layout of the shift-exception fix with the earlier shift
       constraints, which dropped every hold check from ``pclk`` to ``clk``
     - the hop from ``scan_lockup_1`` into the ``clk`` chain has no timed
       hold path
   * - unit breakdown
     - an empty netlist, and the recovered netlist cut short after 4 MB
     - no standard cells found, cut short
   * - generated tables
     - the lane table with one stray line appended
     - the test fails on ``lane_phase_table.sv``

Extra bench
-----------

Sign-off takes at most twelve runs of a bench, so three runs of the testbench
stand in the ``[[extra_bench]]`` entry of ``signoff/chest_block.toml``, which
both grades include, rather than in ``design.json`` (*Top-level testbench*,
section Runs). Sign-off counts them for coverage and mutants, but a release
counts no extra bench, so ``make signoff`` also runs ``make extra-bench`` at
each grade. The target takes the entry's runs from the configuration and runs
each in the simulator on the RTL of ``design.json``, at the core period of the
grade's design file (``EXTRA_BENCH_DESIGN``, ``design_1500.json`` unless
given), and it fails unless every run ends with ``BENCH PASS``. An
entry with no runs, or a configuration that cannot be read, fails it too.
It was seen to fail on a bad input: with one run's test renamed to a test that
the testbench does not know, the run stopped with ``ERROR: unknown test`` and
the target reported 2 of 3 runs passed and failed.


Power table
-----------

Sign-off gives the block's power as one figure, ``power_mw``, at TT over the
sustained workload. ``scripts/power_table.py`` divides that figure by unit and
kind for the run record, so that each power change of release 1.3 can be
shown where it lands. ``make power-table`` runs it on the folder of a whole
sign-off run, ``$(BUILD)/signoff/chest`` unless ``POWER_RUN`` names another,
and writes the reStructuredText tables to ``$(BUILD)/signoff/power_table.rst``
(``POWER_TABLE``). The table has no limit of its own, since the power goal is
sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - input
     - use
   * - ``power/instances.tsv``
     - internal, switching, leakage and total power of every leaf instance
   * - ``activity/activity.tcl``
     - rate and duty of every pin over the workload, as sign-off applied them
   * - ``report.json``
     - the figure ``power_mw``, which the table must add up to
   * - ``signoff/chest.limits.toml`` (``POWER_LIMITS``)
     - ``[power] macro_mw``, the analysis power that sign-off adds to every
       macro instance

An instance's unit is the first part of its hierarchical name, such as
``u_despread`` or ``u_lane[0].u_unit``, and each block clock gate
(``u_gate_buffer``) and synchronizer is a unit of its own. Cells with flat
names, that is synthesis's gates (``_123456_``) and the buffers, latches and
tree cells that the flow adds, go into one row that is not split by unit.
Their nets carry flat names too (``_000021_``, ``net7128``), so the driven net
names no unit either. Following each gate to the first register that it feeds,
as ``count_cells.py`` does for cell counts, would give it a unit, but a gate
that feeds several units would then count with one of them, so the table
leaves these cells unsplit. The kind comes from the cell. Macros are
``fakeram*`` and ``fakeregfile*``, registers are the kit's flip-flops and
latches (``SDF*``, ``DFF*``, ``DHL*``, ``DLL*``, ``ASYNC*``), clock gates are
``ICG*``, the clock tree is the tree builder's ``clkbuf_*`` and ``clkload*``
instances, and every other cell of the kit is other. The macros' analysis
power stands in a column of its own.

Below the power table, the script lists every clock gate with the duty of its
``ENA`` pin and the rate of ``GCLK`` against its ``CLK`` and against ``clk``.
It then lists every macro with the duty of each enable (``ce_in``, or
``ren_in`` and ``wen_in``) and the rate of each clock pin against ``clk``, in
clocks a cycle, since release 1.3 puts a gate in front of each of those pins.

The script stops with exit 1 when an input is missing, when a row of the
instance report has another header, another column count, a field that is not
a number or parts that do not add up to its total, when an activity line has
another form than sign-off writes or the file ends before sign-off's closing
loop, when a gate or macro pin has no activity, when a cell matches no kind,
when a macro has no analysis power in the limits, and when ``power_mw`` is
missing. It also fails when its total differs from ``power_mw`` by more than
0.05 mW, which catches an instance report cut short at a line's end. The tests
in ``tests/test_power_table.py`` run it on a small run folder in
``tests/cases/power_table`` and on broken copies of it.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - script
     - bad input
     - outcome
   * - power table
     - run T19's run folder with the row of buffer macro 2 removed from the
       instance report
     - total 72.331 mW differs from ``power_mw`` 79.990 mW by -7.658 mW
   * - power table
     - the same report cut short after 10 MB, and the activity file cut
       short after 400,000 lines
     - 1 column where 6 were expected on line 197,123, and a missing
       closing loop


Macro clock gates
-----------------

Each macro wrapper (``ram_256x128``, ``regfile_128x64``, ``regfile_64x64``)
gates every macro clock pin with that port's own enable, and holds the
simulation check ``macro_gate_check``, which runs in every simulation of the
RTL. In functional mode the check fails on a macro clock edge that carries no
access (chip enable, or the port's read or write enable), and it counts
accesses and edges, so an access that gets no edge fails too. In test mode the
gates are open and the check is off.

``tests/unit/macro_gates/run.sh`` drives the three wrappers from one bench
with random enables, addresses and data, in stretches of heavy and light
traffic, and compares the read data of every cycle with reference arrays in
the bench. A register file read never takes the address written on the same
edge, since the two-clock macros do not define that case. The enables start
unknown for four cycles, as before a reset, and the bench then runs 4,000
functional cycles, 1,000 cycles in test mode and 4,000 functional cycles
again. In test mode each of the five gated clocks must pass every edge of
``clk`` while the checks stay quiet. At the end the access count of each check
must equal the bench's own, which shows that the checks ran. ``make
unit-test`` runs the bench with seeds 1 and 2, in the simulator of
``tools/tools.mk`` (``SIMULATOR``), in well under a second each.

The script then runs the same bench on copies made in its build folder. Each
copy must fail with the message below, or the script fails.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - run
     - bad input
     - outcome
   * - ``tied_high``
     - ``ram_256x128`` with its gate enable tied high, so the macro is clocked
       in idle cycles
     - ``macro clock edge without an access``
   * - ``wrong_port``
     - ``regfile_128x64`` whose read gate takes the write enable, so reads
       without a write get no edge
     - ``1 accesses but 0 macro clock edges``, and wrong read data
   * - ``bad_data``
     - ``ram_256x128`` writing inverted data, which the gate check cannot see
     - ``ram_256x128 read data ..., expected ...`` from the reference arrays
   * - ``no_test_mode``
     - ``macro_gate_check`` without its test-mode condition
     - ``macro clock edge without an access`` in the test-mode stretch


Lane rotator clock
------------------

The lane's four W512 rotators and their phase tables run on ``rotator_clk``,
which ``u_gate_rotators`` opens with ``rotator_enable`` from ``lane_ctrl``
only around F1 and I1 (*chest specification*, section Passes). A gate that
stays open changes no stream word, so comparing the lane's output with the
model cannot show it. The lane bench (``tests/unit/lane/lane_tb.sv``)
therefore also counts the edges of each lane's ``rotator_clk`` in every run
and places each edge by its cycle since the lane's start. In every vector of
558 cycles the enable must be high in cycles 24 to 160 and 288 to 424, from
four cycles before the first sample reaches the rotators (cycles 28 and 292)
to one cycle after the last rotated quad is written (159 and 423), and each
gated edge comes one cycle after its enable. A vector must therefore give
exactly 274 edges, all inside those spans. An edge anywhere else fails the
run, whether in cycles 161 to 287 where F2 alone uses the engine, in I2,
before the start, after the last vector or in a lane without streams, and so
does any other count. Edges in reset are not counted, because the gate's
enable includes the reset.

.. list-table::
   :header-rows: 1
   :widths: 36 14 26 24

   * - runs
     - LTF count
     - edges of lanes 0 and 1
     - edges outside F1 and I1
   * - ``lane_ltf4``, ``lane_window_wrap``
     - 4
     - 1,096 and 1,096
     - 0
   * - ``lane_ltf2``, ``lane_window_full``
     - 2
     - 548 and 548
     - 0
   * - ``lane_ltf1``, ``lane_window_one``, ``lane_bad``
     - 1
     - 548 and 0
     - 0
   * - ``lane_again``
     - 4, then 1
     - 1,644 and 1,096 over both
     - 0

``run.sh`` then builds the bench once more, on a copy of ``lane.sv`` in its
build folder whose rotator gate enable is tied to 1. That is mutant 25, which
survived sign-off's mutant check of run T20 (``u_gate_rotators.enable`` stuck
at 1). The copy runs on the vectors of ``lane_ltf4`` and must fail on the
rotator clock with every stream word exact, or the script fails. It adds 20
to 40 seconds, most of it the second build.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - bad input
     - outcome
   * - ``rotator_clock_open``
     - a copy of ``lane.sv`` with the rotator gate enable tied to 1
     - ``rotator clock of lane 0: 2238 edges, expected 1096, with 1142
       outside F1 and I1``, 508 of them in F2, and the same for lane 1. Every
       stream word was exact.

Sign-off's mutant check runs only the testbench and its extra bench, so it
goes on listing this mutant as a survivor.


Despread gate after a format error
----------------------------------

The part of despread on ``despread_clk`` (the read registers, the
accumulators, stream 0's table, digits and ramp rotators and stream 0's first
three tone stages) runs while despread is active, or while derotation works
on a symbol and the phase clock runs. The rest of despread runs on
``despread_streams_clk``, only while despread is active. A format error stops
the phase clock, and both parts must then hold their state until the next
START, which must give an exact NDP (*chest specification*, sections
Derotation in place and Despread and cyclic-shift removal).

``tests/unit/split_gate/run.sh`` runs a bench of the whole block,
``split_gate_tb``, written for this case. ``vectors.py`` takes the first NDP
of case ltf4, breaks one beat of symbol 2, so that capture ends with a format
error while derotation works on symbol 1, and appends the first NDP of case
streams. It runs the model on that NDP and stops when the model's beats differ
from the case's. The bench configures and starts the broken NDP, feeds every
beat at one a cycle and reads STATUS at its done, which must show ERROR 1. It
then configures the good NDP, holds that NDP's tone 0 at the input for 300
cycles after the broken NDP's last beat has been discarded, and writes START.
Every output beat of the good NDP is compared with the model. STATUS at its
done must show ERROR 0 and the model's FULL_SCALE, and the DISCARDS of the two
dones must add up to the beats sent from the bad beat on.

The hold check looks inside the design by hierarchical names. At the first
falling clock edge after the error at which the phase clock's enable is low,
it stores 246 registers: despread's control, read registers, sample selects, P
signs and accumulators, stream 0's table, digits and rotator stages, every
ramp output and tone stage, despread's registers on the streams clock,
derotation's state and the phase unit's angles and valid bits. It compares
them at every falling edge until the core takes the START. It also counts the
edges of ``despread_clk`` and ``phase_clk`` in that time, and those of
``despread_streams_clk`` from the transfer of the bad beat. A changed register
or an edge fails the run, and so does a run in which derotation was not
working when the phase clock stopped. Both runs take about a second.

.. list-table::
   :header-rows: 1
   :widths: 18 34 48

   * - run
     - bad beat
     - result
   * - ``read_held``
     - symbol index 3 on tone 200 of symbol 2
     - derotation of symbol 1 held at step 185 with a read in its port
       registers, 246 registers unchanged over 1,954 cycles, no gated clock
       edge, 512 exact beats, DISCARDS 3 and 821
   * - ``write_held``
     - ``tlast`` on tone 201 of symbol 2
     - held at step 186 with a write, unchanged over 1,953 cycles, no edge,
       512 exact beats, DISCARDS 3 and 820

The bench starts from unknown registers in a four-state simulation, so a
register that was never loaded compares as unknown against unknown and would
not show a change from one unknown value to another. The check covers only
the registers it names, so a register added to the borrowed part later needs
a line in the bench.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - run
     - bad input
     - outcome
   * - ``gate_runs_on``
     - a copy of ``chest.sv`` in the build folder whose ``despread_clk``
       enable is ``despread_active || rotate || rst``, so the gate keeps
       running after the error, with the bad beat of ``write_held``
     - ``u_despread.read_word changed in cycle 1 after the phase clock
       stopped``, 171 changes and 1,953 edges of ``despread_clk``. The good
       NDP's 512 beats were still exact, so only the hold check finds it.
   * - ``wrong_beat``
     - the vectors of ``read_held`` with one bit of expected beat 300 flipped
     - ``beat 300: got ..., expected ...``


Phase unit restart
------------------

The phase unit forms the eight products of a pilot pair in eight cycles
(``stepping`` and ``step``). A format error stops the phase clock a few cycles
after the bad beat, so at the full input rate a bad beat one to five tones
after a pilot stops that sequence part-way, and the next START must clear it
on the first edge of the phase clock. The ``+restart`` run of ``tb_phase``
(``tests/unit/front``) puts every fourth of its 3,000 NDPs behind an NDP cut
off in this way. That NDP starts at LTF count 4, ends symbol 0 and gets one
pilot pair of random samples for symbol 1, 2 or 3, and the next start follows
the pair by 1 to 7 cycles, while its products are still being formed. The new
NDP's symbol 0 then ends in the cycle after its start, so a product left over
from the cut-off pair would reach symbol 1's correlation. Every phase is
compared with the model as in the plain run, and a done before the last
symbol end fails too. The run makes 750 such starts and passes on the RTL.

``run_front.py`` then builds ``tb_phase`` on a copy of ``phase.sv`` in its work
folder with ``if (1'b0)`` in place of ``if (rst || start)`` in the sequence's
register block, so that neither a reset nor a start clears the sequence. That
is mutant 9, which survived sign-off's mutant check of run T20. The
``+restart`` run must fail on the copy with a wrong phase, or the script
fails. The copy adds about 6 seconds.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - bad input
     - outcome
   * - ``sequence_kept``
     - a copy of ``phase.sv`` whose product sequence neither ``rst`` nor
       ``start`` clears
     - ``NDP 31 (ltf 4): theta 208 379 123, model 891 379 123``, and ten more
       wrong phases before the bench stops. The plain run passes on the copy.

At the block's ports the mutant changes nothing, so no run of the testbench
or of ``split_gate_tb`` can catch it, and sign-off goes on listing it as a
survivor. In the block only a format error leaves the sequence part-way.
After the next START the rest of its products reach the correlation within 11
cycles, while capture is still taking symbol 0 of the new NDP. Symbol 0 ends
at least 512 beats later, and its close sets both correlation registers to
zero. No pilot pair belongs to symbol 0, so the leftover products cannot delay
that close either, and the phases, valid bits and done of symbols 1 to 3 come
out as without them. A core reset opens the phase clock for at least 28
cycles, in which the sequence runs out and the reset clears every product it
forms. The unit run catches the mutant only because the phase unit alone can
be given a symbol end right after a start.

We ran ``split_gate_tb`` on the block with the mutated phase unit for nine bad
beats one to five tones after a pilot, with both kinds of error (tones 13 and
501 of symbol 1, tones 201, 202, 204, 205 and 279 of symbol 2, and tones 47
and 134 of symbol 3), each followed by a good NDP of case streams, ltf1, ltf2,
ltf4, twotap, window or flat. In every run the sequence went on after the
START, its products reached the correlation and symbol 0's close cleared them,
and the good NDP's 512 beats were exact, as on the RTL. The two cases in symbol
1 also fail the bench's own condition that derotation works when the phase
clock stops, on the RTL too, since no symbol is derotated then. The
``write_held`` run above is one such case, since its sequence stops at step 2
of pilot 200. A proof at the block's ports, like those of mutants 105 and 108 (*Top-level
testbench*, section Surviving mutants), would need an invariant that ties the
sequence to capture's tone count, and was not attempted.


Readout under backpressure
--------------------------

``tb_readout`` (``tests/unit/front``) runs each of its eight NDPs twice. The
first pass draws ``m_axis_tready`` at random each cycle, at 100, 60, 90 or
15 %. The second holds it high except on every seventh beat, which it stalls
on its first offer: by one cycle on even steps of seven and by two to seven
cycles on odd ones, so that a one-cycle and a longer stall fall on each beat
of a group. Between the first and the last beat of every NDP the bench counts
the cycles with ``m_axis_tready`` high and no beat, and the cycles with a beat
stalled. It fails on any such idle cycle, when the NDP takes other than 512
cycles plus its stall cycles, and on other than 256 reads. Every beat is
compared with the model.

``run_front.py`` then builds ``tb_readout`` on a copy of ``readout.sv`` in its
work folder whose chain 0 reads wait until no bank is held, so that the reads
no longer run a group ahead of the output. The plain run must fail on the copy
with idle cycles, or the script fails.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - bad input
     - outcome
   * - ``one_bank``
     - a copy of ``readout.sv`` that reads a group only when no bank is held
     - idle cycles with ready high in all 16 NDPs (508 in NDP 0 at 100 %,
       448 in NDP 8 with scripted stalls); the script quotes the last,
       ``NDP 14: 448 idle cycles with ready high``
   * - plain run
     - release 1.4's ``readout.sv``, which drops a chain 0 word that arrives
       while its slots are busy and reads it again
     - 107 idle cycles with ready high in NDP 1 (60 %), 147 in NDP 8
       (scripted), and 464 reads where 256 are expected


Buffer port multiplexers
------------------------

``tests/unit/buffer`` drives the buffer alone with random requests from every
unit for 20,000 cycles a seed: the owner code held for 1 to 12 cycles,
random derotation claims, and random enables, write enables, addresses (16
words a macro) and data from capture, derotation, despread, the lane and
readout, with capture kept off the macros that derotation claims. A
reference of the registered owner selects gives each macro's expected chip
enable, write enable, address and write data every cycle, and a reference of
the contents checks the read data of every read of a written word and the
lane's read return. The bench fails on any difference. ``run.sh`` runs two
seeds and two bad copies of ``buffer.sv``:

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - run
     - bad input
     - outcome
   * - ``write_on_read``
     - macro 2 writes on every access, as mutant 94 of sign-off's draw for
       release 1.5
     - ``macro 2 write_enable 1, expected 0`` in the fifth cycle
   * - ``wrong_address``
     - readout's reads take despread's addresses
     - ``macro 1 address 11, expected 9``

Mutant 94 survives sign-off's mutant check. The macro model returns the old
word on a write, so the mutant changes the ports only if a word of macro 2 is
read twice before it is written again, which we expect the unit schedules
never do; that was not proven. The unit bench sees the write at the pins.
