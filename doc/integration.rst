chest integration notes
=======================

The SoC places four ``chest`` instances, one for each 80 MHz subblock of a
320 MHz channel. Each abuts its receive FFT on the west edge and feeds the
beamforming-report engine on the east edge, and all three run on the core
clock. The APB, the interrupt and the scan ports are on the north edge. The
south edge has no pins.

The block has one denoise lane and seven SRAM macros, the four 256x128 macros
of the corner-turn buffer and the lane's one 128x64 and two 64x64 two-clock
macros. In release 1.1 the die is 150.498 x 240.840 um and the routed block
holds 99,792 standard cells (run T16).

These notes and the committed views in ``views/`` describe release 1.1.
Every figure here comes from run T16, the release run of 1.1, from its
sign-off or from the project checks on its layout, unless another run is
named. Every figure that rests on the macros' typical-only Liberty is marked
as an estimate. Release 1.0 (commit cef2d82) had a die of 158.814 x 254.340 um
with its pins on the same edges but at other positions along them, and its
notes are at that commit.


Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 9 45 7 8 31

   * - edge
     - ports
     - pins
     - layer
     - connects to
   * - west
     - ``clk``, ``rst_n``, ``s_axis_tdata[63:0]``, ``s_axis_tuser[1:0]``,
       ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 71
     - M4
     - receive FFT, core clock and reset
   * - east
     - ``m_axis_tdata[255:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - 259
     - M4
     - beamforming-report engine
   * - north
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[7:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 98
     - M5
     - APB, interrupt controller, test controller

The 428 signal pins were counted by edge and layer in the routed DEF, and the
abstract LEF gives the same layers. The ``clk`` pin sits 96.97 um above the
south die edge, at the height of the corridor between the two rows of buffer
macros, where the block's clock trunk starts. On the west edge the stream pins
span 103.3 to 135.1 um and ``rst_n`` sits at 192.9 um. On the east edge
``m_axis_tdata`` spans 33.5 to 120.7 um and the three control pins sit at
139.9 to 140.2 um. On the north edge the APB pins, ``pclk`` and ``presetn``
lie between 121.2 and 145.4 um from the west die edge, and the scan pins are
spread from 5.1 to 104.8 um along the edge. The LEF gives the exact positions, and every port's behaviour
is specified in *chest ports and registers*.

Each instance's LTF_SIGN registers must be loaded with the known 2x EHT-LTF
signs of its own subblock, since the sequence differs between the subblocks.
The report engine must accept an output stream that ends without ``tlast``
after a core reset. It learns of that from the done interrupt, whose STATUS
reads ERROR = 2 (core reset).


Clocks
------

``clk`` has a period of 709 ps (1.41 GHz) with 21 ps setup and 8 ps hold
uncertainty. ``pclk`` has a period of 5 ns and is asynchronous to ``clk``, and
every crossing is synchronized inside the block. In scan shift both clocks
come from the tester at 100 MHz, in phase.

The SoC must balance the receive FFT's and the report engine's trees to the
block's mean clock arrival in the table below, counted from the ``clk`` pin,
and the APB bridge to the mean ``pclk`` arrival. The Liberty models give the
arrival of the register that the port budgets count from, the one nearest
that mean, as their clock tree path (section Liberty boundary timing).

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 20 20 12 12

   * - clock
     - corner
     - mean arrival at the registers
     - earliest and latest register
     - insertion delay
     - skew
     - limit
   * - ``clk``
     - SS
     - 239.7 ps
     - 230.9 and 255.4 ps
     - 276.7 ps
     - 24.5 ps
     - 380 ps, 60 ps
   * - ``clk``
     - FF
     - 150.2 ps
     - 141.7 and 162.1 ps
     - 175.3 ps
     - 20.5 ps
     - 380 ps, 60 ps
   * - ``pclk``
     - SS
     - 93.3 ps
     - 91.1 and 94.5 ps
     - 104.1 ps
     - 6.9 ps
     -
   * - ``pclk``
     - FF
     - 55.1 ps
     - 53.2 and 56.4 ps
     - 61.8 ps
     - 4.1 ps
     -

The insertion delay is the latest late arrival at any register or macro clock
pin, and the skew is taken between the middles of each pin's early and late
arrival, both by ``make clock-report``. The mean and the earliest and latest
register come from ``make clock-insertion``, which takes the middle of every
edge-triggered register's early and late arrival and leaves out the macros and
the clock gates, as the port budgets do (16,823 ``clk`` and 687 ``pclk``
registers). Both read the routed layout with the functional constraints and
the extracted wires, one session for both corners. The worst ``clk``
insertion is at a readout register at both corners. The ``pclk`` skew comes
from the lockup latch ``scan_lockup_1``, whose clock arrives 3.5 ps before
the earliest ``pclk`` register at SS. Sign-off gives a ``clk`` skew of
23.4 ps and a port skew, the spread of the clock at the port registers, of
14.9 ps.


Resets
------

``rst_n`` and ``presetn`` are active low and may change at any time, because
each is synchronized inside the block. Assertion and release both take effect
three to four cycles of the domain's clock after the pin changes. Both clocks
must run continuously. Each reset must last at least 20 ns. The two may be
asserted independently or together, with the outcomes given in *chest ports
and registers*. With ``test_mode`` high both come straight from their pins.


Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers
(section Clocks). Every input is driven by BUFx4_ASAP7_75t_R and every output
drives 5 fF. The minimum external delay is 0 in every group, so hold is
checked with the pin changing at the clock edge.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 36

   * - ports
     - clock
     - external delay
     - left inside the block
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - ``clk``
     - 320 ps
     - 368 ps (709 - 320 - 21)
   * - ``m_axis_*`` outputs and ``m_axis_tready``
     - ``clk``
     - 285 ps
     - 403 ps (709 - 285 - 21)
   * - APB and ``irq``
     - ``pclk``
     - 2.5 ns
     - 2.48 ns
   * - scan ports, in the functional mode
     - ``clk``
     - 354 ps
     - 334 ps
   * - scan ports, in shift
     - tester, 10 ns
     - 3 ns
     - 6.98 ns

The inside budget covers the wire from the pin, the block's skew from the
mean arrival and the register's setup or clock-to-output time. The block
registers every port at the edge where its pins are. The scan ports carry
nothing in the functional mode, but their pins are timed there, so they get
half a core period. ``rst_n`` and ``presetn`` are bounded by one core period
from the pin to the first synchronizer stage and have no hold requirement,
while ``test_mode`` and ``scan_en`` are static in the functional mode.


Throughput
----------

The testbench's sustained workload runs back-to-back NDPs of LTF count 4. In
run T16 the worst NDP took 6,087 cycles from its last input tone to its last
output beat, against the limit of 6,200, 113 in hand, and the longest stream
pair took 1,117 lane cycles, against 1,200.


Power
-----

The block's supply pins are its M7 straps, VDD and VSS, vertical and 0.544 um
wide, 14 of each net with one VDD and VSS pair every 10.8 um. M8 and M9
belong to the SoC. For the block's static IR analysis we assume that the
SoC's M8 straps of each net run horizontally at a 20 um pitch and land on
every M7 strap of the same net that they cross, which gives 168 VDD and 168
VSS landings. The SoC must confirm this pitch. The analysis puts
ideal sources at those landings, so the block's drop is measured from the
landings to the cells. The drop in the SoC's grid above the landings adds to
it and must fit the SoC's own share of the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - figure
     - value
     - limit
   * - static IR drop, VDD
     - 1.50 % (10.5 mV), estimate
     - 3 % of 0.63 V
   * - static IR drop, VSS
     - 1.53 % (10.7 mV), estimate
     - 3 % of 0.63 V
   * - power at TT on the sustained workload
     - 80.0 mW
     -
   * - of which the macros
     - 47.5 mW (59 %), estimate
     -
   * - of which the logic
     - 32.5 mW
     -

All five figures are from the sign-off of run T16. The drop analysis takes
the workload's activity for the logic and 4 mW for each 256x128 macro and
2 mW for each two-clock macro, so both drop figures rest on the macros' stated
power and are estimates. The worst drop is at the lane's two upper two-clock
macros. The macros' share of the power is their typical-only Liberty's figure.


Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]`` and hold every flop of
both clock domains, 17,503 in all. Shift runs at 100 MHz with ``test_mode``
and ``scan_en`` high and both clocks from the tester in phase. The macros are
not in the chains. The chains below were read from the chain file of the
stitching step.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - chain
     - flops
     - clocks
   * - 0, 1, 2, 3, 5, 6
     - 2,188 each
     - ``clk``
   * - 4
     - 2,187
     - ``clk``
   * - 7
     - 2,188
     - 750 ``clk`` flops, lockup latch ``scan_lockup_0`` (``clk``), 687
       ``pclk`` flops, lockup latch ``scan_lockup_1`` (``pclk``), 751 ``clk``
       flops

A full load therefore takes 2,188 shift cycles. Each lockup latch is clocked
by the clock of the segment before it and opens on that clock's falling edge,
so it adds no shift cycle. The clock gates that synthesis infers for register
enables take ``scan_en`` as their test enable, so they stay open while the
chains shift and leave the function of test mode equal to the functional
mode. The clock gates written in the source take ``test_mode``. Both enables
reach their loads through buffer trees rooted at their ports.


Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into
``build/views/``, and ``make signoff`` builds them too. The Liberty models
come from one layout session for each corner, with only that corner's
libraries loaded, so that the fast model carries the fast clock-to-output
delays. The models are written from a copy of the functional constraints
without ``set_driving_cell``, so that no input arc counts the block's own
model of the SoC's driver. The SoC times its own drivers in front of them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - content
     - file
   * - GDS
     - the layout with the kit's cell layouts, where the macros are empty cells,
       since the kit has no layout for them, and the SoC merges their GDS
     - ``build/views/chest.gds``
   * - LEF
     - abstract: outline, pins, and every used layer blocked over the die
     - ``build/views/chest.lef``
   * - Liberty, SS
     - one cell with the port checks, the arcs from the clock pins, the
       clock tree path (the budgets' reference register) and the pin loads,
       at SS, 0.63 V, 100 C, from the routed parasitics, with the block's
       on-chip variation in the arcs
     - ``build/views/chest_SS.lib``
   * - Liberty, FF
     - the same at FF, 0.77 V, 0 C
     - ``build/views/chest_FF.lib``
   * - netlist
     - the routed Verilog netlist with scan
     - ``build/views/chest.v``
   * - SPEF
     - the block's extracted parasitics
     - ``build/views/chest.spef``
   * - SDC
     - the constraints of the functional and the shift mode as the timer
       reads them, port budgets as numbers, without the port drive
     - ``build/views/chest_func.sdc``, ``build/views/chest_shift.sdc``

The LEF and both Liberty models of release 1.1 are also committed in
``views/``, as ``make release-views`` copies them, and sign-off's rebuilt
check holds them equal to the ones just built. The routed DEF stays in
``build/final/chest.def``, with a netlist without
taps and fill beside it (``chest_logic.v``). The sources of the constraints
are ``flow/constraints/chest_func.sdc``, ``chest_shift.sdc`` and
``chest_common.sdc``.

The Liberty models carry the block's own on-chip variation (5 % on its
cells and wires, 10 % on the typical-only macros) in every arc, so the SoC
must not derate the ``chest`` cell again: ``set_timing_derate -early 1.0
-late 1.0 -cell_delay`` on the ``chest`` library cell, after its global
derates. The SoC's clock uncertainty and the variation of its own cells and
wires apply as usual. In the functional mode ``test_mode`` and ``scan_en``
have no arcs, and ``rst_n`` and ``presetn`` have a setup check only, which
holds their bound of one core period to the first synchronizer stage (section
Port budgets).


Liberty boundary timing
-----------------------

``make liberty-boundary`` reads each Liberty model as the SoC's timer reads
it. A session of its own for each corner loads the kit's standard cells of
that corner and the block's model, and times a wrapper netlist that holds the
block as one cell, every pin on a wrapper port. The wrapper's ports get the
port budgets above, the kit buffer as drive, 5 fF of load, the uncertainty of
section Clocks and 5 % of on-chip variation on everything but the block's
cell, and both clocks are ideal. It then sets each interface's worst slack
beside the block's own from ``make port-slack``, which times the routed
block with one corner loaded and the functional constraints, and fails where
the model reads more than 2 ps better than the block in setup at SS or in
hold at FF, as well as on a negative slack, a port without a path or a model
that the timer cannot read.

How the models are written
~~~~~~~~~~~~~~~~~~~~~~~~~~

The timer's model writer counts every arc from the block's clock pin at an
ideal clock. Release 1.0's models, written that way, read 12 to 39 ps better
than the block in setup at SS and 9 to 27 ps in hold at FF (run T12), for
these reasons, each found by setting a path through the model beside the same
path through the block:

* The writer gives the clock pin a clock tree path from the earliest to the
  latest register, and the timer takes it off at the pin the optimistic way
  round: the shortest (213.6 ps at SS) where the block captures an input for
  setup or launches an output for hold, the longest (252.8 ps) where it
  captures for hold or launches for setup. The block's budgets count from one
  reference register instead, the one nearest the mean arrival, at its late
  arrival where a budget launches into the block and its early arrival where
  it captures.
* The setup and hold arcs carry the block's derates, but the clock-to-output
  arcs are nominal, about 27 ps short of the block's late arrival at SS.
* The block's timing credits the clock path that an output's launch shares
  with the reference register (clock reconvergence pessimism, 20 ps on
  ``m_axis`` at SS), which a model cannot see.
* The block's constraints drive the clock pins with the kit buffer, which
  the model, written at an ideal clock, leaves out (about 3 ps at the
  inputs).
* The resets are bounded by one core period from the pin that ignores the
  first stage's clock latency, while the model times them by a setup arc
  against their clock's period with that latency taken off.

The views step therefore measures, in the same session that writes each
model, the reference register's early and late arrival and, for every port,
edge and check, the block's slack as the model is written, without the
credit, with the clock pins driven and with every input driven, the outputs'
arrival with and without the derates, and each reset's first-stage clock
arrival (``flow/views.tcl``). ``scripts/model_variation.py`` then sets both
clock tree paths of each clock to the middle of its reference register's
arrival, and shifts every arc by what those measurements give. The model is
then read once in the same wrapper, and any port edge that still reads better
than the block is trimmed by the difference: a Liberty pin is a lumped load,
while the block drives a wire, which changes the driver's delay and slew by a
few ps at some inputs. In run T16 the trims came to 243 port edges at SS and 240 at FF, half of
them under 0.05 ps and the largest 3.0 ps and 2.6 ps, both at ``s_axis_tlast``
in hold. Each model notes
its clock tree path, its reference register and its trims in its header.

.. list-table::
   :header-rows: 1
   :widths: 16 40 26 18

   * - clock, corner
     - reference register
     - its early and late arrival
     - clock tree path
   * - ``clk``, SS
     - ``u_readout/slot[100]$_DFFE_PP_``
     - 213.2 and 253.8 ps
     - 233.5 ps
   * - ``pclk``, SS
     - ``u_apb/busy_flag$_SDFFE_PP0P_``
     - 68.7 and 84.5 ps
     - 76.6 ps
   * - ``clk``, FF
     - ``u_readout/slot[276]$_DFFE_PP_``
     - 136.6 and 160.6 ps
     - 148.6 ps
   * - ``pclk``, FF
     - ``u_apb/busy_flag$_SDFFE_PP0P_``
     - 43.6 and 52.9 ps
     - 48.3 ps

The arrivals are derated, from the views session with the clock pins at an
ideal clock, so they lie below the block's mean arrival of section Clocks,
which ``make clock-insertion`` takes with the kit buffer on the clock pins.

Model against block
~~~~~~~~~~~~~~~~~~~

The table sets the model's worst slack by interface beside the block's own
from ``make port-slack``, both of run T16. The check judges setup at SS and
hold at FF; the last column gives how much better the model reads (a negative
figure: worse).

.. list-table::
   :header-rows: 1
   :widths: 24 13 13 13 13 24

   * - interface
     - model, setup at SS
     - block, setup at SS
     - model, hold at FF
     - block, hold at FF
     - model better by
   * - ``s_axis``, receive FFT
     - +25.0 ps
     - +25.7 ps
     - +17.3 ps
     - +17.3 ps
     - -0.7 ps, 0.0 ps
   * - ``m_axis``, report engine
     - +48.4 ps
     - +48.5 ps
     - +28.3 ps
     - +28.3 ps
     - -0.1 ps, 0.0 ps
   * - APB and ``irq``
     - +1,579.6 ps
     - +1,579.6 ps
     - +14.4 ps
     - +14.4 ps
     - 0.0 ps, 0.0 ps
   * - scan ports, functional mode
     - +94.7 ps
     - +95.1 ps
     - +18.0 ps
     - +18.0 ps
     - -0.4 ps, 0.0 ps
   * - ``rst_n``
     - +164.0 ps
     - +185.0 ps
     -
     -
     - -21.0 ps
   * - ``presetn``
     - +447.3 ps
     - +468.4 ps
     -
     -
     - -21.1 ps
   * - whole block, sign-off
     -
     - +7.2 ps
     -
     - +9.9 ps
     -

Release 1.0's committed models, judged by the same check against the
recovered block's port slack, read up to 57.1 ps better in setup at SS
(``apb``) and 34.1 ps in hold at FF (``s_axis``), and fail it.

The resets read 21 ps worse in the model than in the block, because the
wrapper charges the clock uncertainty, which the block's max delay does not;
that is left as it is. An SoC that balances the neighbours' trees to the mean
arrival of section Clocks sees the block's figures, and can now spend the
model's.


Release 1.2: the full-scale flag
--------------------------------

Release 1.2 adds one read-only bit, STATUS[4] FULL_SCALE, as a functional ECO
on release 1.1's routed database (*chest ports and registers*, section
Full-scale flag). Firmware reads it with the other results after each done
and lowers the receive gain for the next sounding when it is 1. Nothing else
that the SoC sees changes: the ports, the pins and their order, the outline,
the port budgets, the clocks, the scan chains' ports and the other registers
and fields are release 1.1's. The ID register reads 0x4348_0101 in both
releases, so software cannot tell them apart by it and must know which
release the SoC carries before it trusts bit 4.

Commit cb0a87d builds and signs off releases 1.1 and 1.2, and the SoC takes
release 1.2's views from that commit. Its abstract and Liberty models are
committed there in ``views/full_scale/``, and the same commit builds the
ECO's other views, GDS, netlist and SPEF included. The models are
written and trimmed as release 1.1's are, so the sections above hold for them
too. The routed ECO adds 539 cells (seven registers and 532 gates), removes
14, moves none, and reroutes 1,288 nets, mostly short ones in readout, core
control and the APB registers. The seven new registers sit on the existing
eight scan chains, so chains 1, 2, 5, 6 and 7 each grow by one or two flops
(17,510 scan flops in all), and the scan ports and lockup latches are
unchanged. The release run's figures are in section Release 1.2 figures.


Release 1.2 figures
-------------------

These come from run T19, the release run of release 1.2, from the ECO
configuration's sign-off or from the project checks on the ECO's layout.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run T16)
     - release 1.2 (run T19)
   * - setup WNS at SS, hold WNS at FF
     - +7.2 ps, +9.9 ps
     - +7.2 ps, +9.9 ps
   * - clk insertion and skew at SS (clock report)
     - 276.7 ps, 24.5 ps
     - 277.3 ps, 24.6 ps
   * - clk insertion and skew at FF (clock report)
     - 175.3 ps, 20.5 ps
     - 175.6 ps, 20.7 ps
   * - pclk insertion and skew at SS (clock report)
     -
     - 104.5 ps, 7.2 ps
   * - mean clk arrival at SS, port skew (sign-off)
     - 239.7 ps, 14.9 ps
     - 242.6 ps, 15.0 ps
   * - power at TT, macros' share (estimate)
     - 80.0 mW, 47.5 mW
     - 80.0 mW, 47.5 mW
   * - static IR drop VDD, VSS (estimate)
     - 1.50 %, 1.53 %
     - 1.50 %, 1.53 %
   * - routed standard cells
     - 99,792
     - 100,317
   * - Liberty model against block, worst interface
     - -0.7 ps setup (s_axis), 0.0 ps hold
     - -0.7 ps setup (s_axis), 0.0 ps hold

The clock tree path of ``clk`` in the SS model, the reference register's mid
arrival that the port budgets count from, moved from 233.5 ps to 234.0 ps.
The mean over all sinks moved by 2.9 ps.


Release 1.3: power recovery
---------------------------

Release 1.3 has release 1.2's function, ports, registers and arithmetic, and
release 1.1's outline, pins, pin order and macro placement, so the SoC's
partition and its port budgets hold. The ID register still reads
0x4348_0101, as it does in releases 1.1 and 1.2, so the SoC tells the
releases apart by the views it carries, not by a register (design review
P2). What the SoC sees change is the power, the views and the netlist behind
them. Nothing changes at the pins.

The block now takes 57.4 mW at TT over the sustained workload, against 80.0
mW in release 1.2. Of that, 22.0 mW is the analysis power that the limits
add to the seven macros, 8.8 mW the macros' own Liberty power and 26.6 mW the
logic. The macro figures rest on the macros' typical-only models, so the
total is an estimate. The SoC's power budget and its grid analysis should
take the new figure, and the static drop inside the block fell from 1.50 %
to 1.00 % of VDD (0.97 % of VSS).

Each macro clock pin is now behind a clock gate of its own, with
``test_mode`` on its test enable, so in test mode every macro clock runs as
before. The clock tree still reaches every macro pin within the tree's skew,
and the views' clock tree path moved with the tree. Scan is unchanged at the
ports: eight chains, the same scan ports and the same two lockup latches,
with 17,511 flops.

Release 1.3 figures
-------------------

These come from run T23, a release run of release 1.3, from its sign-off or
from the project checks on its layout. Run T24, which signed release 1.3 off
against the corrected NDP goal, rebuilt the same layout byte for byte and read
the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.2 (run T19)
     - release 1.3 (run T23)
   * - setup WNS at SS, hold WNS at FF
     - +7.2 ps, +9.9 ps
     - +11.9 ps, +7.8 ps
   * - clk insertion and skew at SS (clock report)
     - 277.3 ps, 24.6 ps
     - 283.0 ps, 28.3 ps
   * - clk insertion and skew at FF (clock report)
     - 175.6 ps, 20.7 ps
     - 179.4 ps, 21.7 ps
   * - pclk insertion and skew at SS (clock report)
     - 104.5 ps, 7.2 ps
     - 101.3 ps, 4.7 ps
   * - mean clk arrival at SS, port skew (sign-off)
     - 242.6 ps, 15.0 ps
     - 248.9 ps, 10.8 ps
   * - power at TT (estimate)
     - 80.0 mW
     - 57.4 mW
   * - static IR drop VDD, VSS (estimate)
     - 1.50 %, 1.53 %
     - 1.00 %, 0.97 %
   * - routed standard cells
     - 100,317
     - 100,561
   * - Liberty model against block, worst interface
     - -0.7 ps setup (s_axis), 0.0 ps hold
     - -0.1 ps setup (s_axis), 0.0 ps hold



Release 1.4: speed grades of 1.41 and 1.5 GHz
---------------------------------------------

Release 1.4 is one layout of release 1.3's function, implemented at 666 ps
and signed off at two speed grades: 1.41 GHz (709 ps) exactly as the
specification states it, and 1.5 GHz (666 ps) for the faster part, in which
the core clock, the receive FFT and the report engine run at 1.5 GHz. The
function, ports, registers, arithmetic, cycle counts, outline, pin placement,
pin order and macro placement are release 1.3's, and the ID register still
reads 0x4348_0101. Nothing changes at the pins. The netlist, the GDS, the
abstract and both Liberty models are the same for both grades; the SoC picks
the grade by the constraints it closes against.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - what the SoC sees
     - 1.41 GHz grade
     - 1.5 GHz grade
     - note
   * - ``clk`` period
     - 709 ps
     - 666 ps
     - 21 ps setup and 8 ps hold uncertainty, 5 % OCV, at both
   * - ``s_axis_*`` inputs and ``s_axis_tready``, external delay
     - 320 ps (368 ps left inside)
     - 301 ps (344 ps left inside)
     - 45.13 % of the period, rounded up to a picosecond
   * - ``m_axis_*`` outputs and ``m_axis_tready``, external delay
     - 285 ps (403 ps left inside)
     - 268 ps (377 ps left inside)
     - 40.19 % of the period, rounded up
   * - scan ports in the functional mode
     - 354 ps
     - 333 ps
     - half a core period
   * - resets to the first synchronizer stage, crossings
     - 709 ps
     - 666 ps
     - one core period, no hold
   * - APB and ``irq``, ``pclk``
     - 2.5 ns at 5 ns
     - 2.5 ns at 5 ns
     - unchanged
   * - scan shift
     - 3 ns at 10 ns
     - 3 ns at 10 ns
     - unchanged
   * - hand-off constraints
     - ``views/chest_func.sdc``
     - ``views/chest_1500_func.sdc``
     - ``views/chest_shift.sdc`` for shift at both
   * - sources of the constraints
     - ``flow/constraints/chest_func.sdc``
     - ``flow/constraints/chest_1500_func.sdc``
     - both set the period and source ``func_mode.sdc``

Each grade's budgets keep the share of the cycle that the 1.41 GHz grade
gives each edge, since the FFT and the report engine close at the same
period (design review of the speed grade, row S3). The SoC closes the 1.5 GHz
part against ``chest_1500_func.sdc`` and the 1.41 GHz part against
``chest_func.sdc``, with the same Liberty models, and derates neither model
again (section Liberty boundary timing). The models' arcs do not depend on the
period; ``make liberty-boundary`` holds them against the block at each grade.

Release 1.4 figures
-------------------

These come from run T25's sign-off under each configuration on release 1.4's
layout (the 1.41 GHz one from the checks whose figures the record holds, and
IR drop from run T26), from the project checks on that layout at each grade,
and from run T26, the release run, which rebuilt it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.3 (run T24)
     - release 1.4 at 1.41 GHz
     - release 1.4 at 1.5 GHz
   * - setup WNS at SS, hold WNS at FF
     - +11.9 ps, +7.8 ps
     - +29.2 ps, +8.3 ps
     - +5.2 ps, +8.3 ps
   * - clk insertion and skew at SS (clock report)
     - 283.0 ps, 28.3 ps
     - 285.7 ps, 26.3 ps
     - the same
   * - clk insertion and skew at FF (clock report)
     - 179.4 ps, 21.7 ps
     - 182.0 ps, 21.2 ps
     - the same
   * - pclk insertion and skew at SS (clock report)
     - 101.3 ps, 4.7 ps
     - 104.8 ps, 10.0 ps
     - the same
   * - mean clk arrival at SS (sign-off)
     - 248.9 ps
     - 250.8 ps
     - the same
   * - power at TT (estimate)
     - 57.4 mW
     - 57.9 mW
     - 60.0 mW
   * - static IR drop VDD, VSS (estimate)
     - 1.00 %, 0.97 %
     - 1.00 %, 0.97 %
     - 1.03 %, 0.98 %
   * - routed standard cells
     - 100,561
     - 103,389
     - the same
   * - Liberty model against block, worst interface
     - -0.1 ps setup (s_axis), 0.0 ps hold
     - -0.5 ps setup (scan), 0.0 ps hold
     - -0.5 ps setup (scan), 0.0 ps hold

The ``pclk`` skew of 10.0 ps is the lockup latch ``scan_lockup_1``, whose
clock arrives 10 ps before the latest ``pclk`` register at SS; among the
registers alone it is 5.2 ps (``make clock-insertion``). The SoC should take
the power of its grade: the same energy per cycle gives 2.1 mW more at 666
ps.


Release 1.5: input stage after a reset, readout under backpressure
------------------------------------------------------------------

Release 1.5 mends two faults of release 1.4 at the stream ports and is laid
out afresh with release 1.4's outline, pins and macro placement. The abstract
in ``views/chest.lef`` is release 1.4's byte for byte, since the floorplan
places every pin from a table of that LEF, so nothing moves at the pins. The
Liberty models and the hand-off constraints of both grades are rewritten from
the new layout, with the same port budgets. Registers, fields and the ID
value (0x4348_0101) are unchanged.

* After a core reset, alone or with the APB reset, ``s_axis_tready`` rises by
  the fifth ``clk`` cycle after ``rst_n`` rises, and the input stage takes
  and discards beats that start no NDP. Release 1.4 held ``s_axis_tready``
  low until the first START after the reset, so the receive FFT saw its
  stream stall.
* The readout sends a beat in every cycle in which ``m_axis_tready`` is high,
  so a stall of n cycles costs the report engine n cycles and NDP_CYCLES
  grows by exactly the stall cycles. In release 1.4 a one-cycle stall on
  three beats of every four cost three more idle cycles.

With the output always ready every cycle count is release 1.4's (NDP 6,087
cycles at LTF count 4, lane 1,117).

Release 1.5 figures
-------------------

These come from run T28, the release run, under each configuration, and from
the project checks on its layout at each grade.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.4 (run T26), 1.41 and 1.5 GHz
     - release 1.5 at 1.41 GHz
     - release 1.5 at 1.5 GHz
   * - setup WNS at SS, hold WNS at FF
     - +29.2 and +5.2 ps, +8.3 ps
     - +54.5 ps, +8.9 ps
     - +11.5 ps, +8.9 ps
   * - clk insertion and skew at SS (clock report)
     - 285.7 ps, 26.3 ps
     - 285.7 ps, 24.2 ps
     - the same
   * - clk insertion and skew at FF (clock report)
     - 182.0 ps, 21.2 ps
     - 179.7 ps, 20.0 ps
     - the same
   * - pclk insertion and skew at SS (clock report)
     - 104.8 ps, 10.0 ps
     - 101.8 ps, 8.2 ps
     - the same
   * - mean clk arrival at the port registers at SS (sign-off)
     - 250.8 ps
     - 251.3 ps
     - the same
   * - power at TT (estimate)
     - 57.9 and 60.0 mW
     - 58.1 mW
     - 60.2 mW
   * - static IR drop VDD, VSS (estimate)
     - 1.00 %, 0.97 % and 1.03 %, 0.98 %
     - 1.00 %, 0.97 %
     - 1.03 %, 0.98 %
   * - routed standard cells
     - 103,389
     - 105,262
     - the same
   * - Liberty model against block, worst interface
     - -0.5 ps setup (scan), 0.0 ps hold
     - -0.5 ps setup (scan), 0.0 ps hold
     - -0.5 ps setup (scan), 0.0 ps hold

The ``pclk`` skew of 8.2 ps is the lockup latch ``scan_lockup_1``; among the
registers alone it is 2.9 ps (``make clock-insertion``). The worst hold path
at FF is inside despread, and the worst setup path at SS inside the lane, at
both grades.
