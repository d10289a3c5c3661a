chest integration notes
=======================

The SoC places four ``chest`` instances, one for each 80 MHz subblock of a
320 MHz channel. Each abuts its receive FFT on the west edge and feeds the
beamforming-report engine on the east edge, and all three run on the core
clock. The APB, the interrupt and the scan ports are on the north edge. The
south edge has no pins.

The block has one denoise lane and seven SRAM macros, the four 256x128 macros
of the corner-turn buffer and the lane's one 128x64 and two 64x64 two-clock
macros. In release 1.0 (commit cef2d82) the die is 158.814 x 254.340 um and
the routed block holds 119,283 standard cells (run T12).

These notes and the committed views in ``views/`` describe release 1.0.
Every figure here comes from run T12, the release run of 1.0, from its
sign-off or from the project checks on its layout. Every figure that rests on
the macros' typical-only Liberty is marked as an estimate. The recovered
design on the main line has a smaller die, 150.498 x 240.840 um with its
pins on the same edges, and its notes and views will replace these when it is
released (*chest specification*, section RTL freeze).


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
span 111.7 to 184.3 um and ``rst_n`` sits at 201.6 um. On the east edge
``m_axis_tdata`` spans 11.5 to 113.7 um and the three control pins sit between
156.7 and 177.3 um. On the north edge the APB pins lie between 7.3 and
28.9 um from the west die edge, and the scan inputs are spread along the whole
edge. The LEF gives the exact positions, and every port's behaviour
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
and the APB bridge to the mean ``pclk`` arrival. Note that the Liberty models
do not carry this mean, only the shortest and longest clock tree path (section
Liberty boundary timing).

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
     - 257.9 ps
     - 248.0 and 268.2 ps
     - 291.4 ps
     - 20.2 ps
     - 380 ps, 60 ps
   * - ``clk``
     - FF
     - 161.8 ps
     - 155.6 and 170.2 ps
     - 182.5 ps, estimate
     - 14.5 ps
     - 380 ps, 60 ps
   * - ``pclk``
     - SS
     - 110.5 ps
     - 107.3 and 112.4 ps
     - 122.3 ps
     - 11.5 ps
     -
   * - ``pclk``
     - FF
     - 65.5 ps
     - 62.4 and 67.1 ps
     - 72.6 ps
     - 5.8 ps
     -

The insertion delay is the latest late arrival at any register or macro clock
pin, and the skew is taken between the middles of each pin's early and late
arrival, both by ``make clock-report``. The mean and the earliest and latest
register come from ``make clock-insertion``, which takes the middle of every
edge-triggered register's early and late arrival and leaves out the macros and
the clock gates, as the port budgets do (18,870 ``clk`` and 687 ``pclk``
registers). Both read the routed layout with the functional constraints and
the extracted wires, one session for both corners. The worst ``clk``
insertion at FF is at the read clock of a lane macro, so it rests on that
macro's typical-only view. The ``pclk`` skew comes from the lockup latch
``scan_lockup_1``, whose clock arrives 6.4 ps before the earliest ``pclk``
register at SS.


Resets
------

``rst_n`` and ``presetn`` are active low and may change at any time, because
each is synchronized inside the block. Assertion and release both take effect
three to four cycles of the domain's clock after the pin changes, so both
clocks must run during a reset. Each reset must last at least 20 ns. The two
may be asserted independently or together, with the outcomes given in *chest
ports and registers*. With ``test_mode`` high both come straight from their
pins.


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
run T12 the worst NDP took 6,087 cycles from its last input tone to its last
output beat, against the limit of 6,200, and the longest stream pair took
1,117 lane cycles, against 1,200. The margin of 113 cycles an NDP is a known
risk.


Power
-----

The block's supply pins are its M7 straps, VDD and VSS, vertical and 0.544 um
wide, 15 of each net with one VDD and VSS pair every 10.8 um. M8 and M9
belong to the SoC. For the block's static IR analysis we assume that the
SoC's M8 straps of each net run horizontally at a 20 um pitch and land on
every M7 strap of the same net that they cross, which gives 195 VDD and 180
VSS landings (run T12). The SoC must confirm this pitch. The analysis puts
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
     - 1.38 % (8.7 mV), estimate
     - 3 % of 0.63 V
   * - static IR drop, VSS
     - 1.49 % (9.4 mV), estimate
     - 3 % of 0.63 V
   * - power at TT on the sustained workload
     - 78.0 mW
     -
   * - of which the macros
     - 47.7 mW (61 %), estimate
     -
   * - of which the logic
     - 30.3 mW
     -

All five figures are from the sign-off of run T12. The drop analysis takes
the workload's activity for the logic and 4 mW for each 256x128 macro and
2 mW for each two-clock macro, so both drop figures rest on the macros' stated
power and are estimates. The worst drop is at the lane's upper buffer macros.
The macros' share of the power is their typical-only Liberty's figure.


Scan
----

Eight chains run from ``scan_in[n]`` to ``scan_out[n]`` and hold every flop of
both clock domains, 19,550 in all. Shift runs at 100 MHz with ``test_mode``
and ``scan_en`` high and both clocks from the tester in phase. The macros are
not in the chains. The chains below were read from the chain file of the
stitching step.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - chain
     - flops
     - clocks
   * - 0, 1, 3, 4, 5
     - 2,444 each
     - ``clk``
   * - 2, 6
     - 2,443 each
     - ``clk``
   * - 7
     - 2,444
     - 878 ``clk`` flops, lockup latch ``scan_lockup_0`` (``clk``), 687
       ``pclk`` flops, lockup latch ``scan_lockup_1`` (``pclk``), 879 ``clk``
       flops

A full load therefore takes 2,444 shift cycles. Each lockup latch is clocked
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
       shortest and longest clock tree path and the pin loads, at SS, 0.63 V,
       100 C, from the routed parasitics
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

The LEF and both Liberty models of release 1.0 are also committed in
``views/``, as ``make release-views`` copies them, and sign-off's rebuilt
check holds them equal to the ones just built. The routed DEF stays in
``build/final/chest.def``, with a netlist without
taps and fill beside it (``chest_logic.v``). The sources of the constraints
are ``flow/constraints/chest_func.sdc``, ``chest_shift.sdc`` and
``chest_common.sdc``.

The Liberty models hold no on-chip variation, and the SoC applies its own
variation and clock uncertainty on top of them. In the functional mode ``test_mode`` and ``scan_en`` have no
arcs, and ``rst_n`` and ``presetn`` have a setup check only.


Liberty boundary timing
-----------------------

``make liberty-boundary`` reads each Liberty model as the SoC's timer reads
it. A session of its own for each corner loads the kit's standard cells of
that corner and the block's model, and times a wrapper netlist that holds the
block as one cell, every pin on a wrapper port. The wrapper's ports get the
port budgets above, the kit buffer as drive, 5 fF of load, the uncertainty of
section Clocks and 5 % of on-chip variation, and both clocks are ideal. The
check fails on a negative slack, on a model pin outside every interface, on a
port without a setup or hold path, on a missing model and on a model that the
timer cannot read.

The model's arcs count from the block's clock pins with the block's tree
inside. With ideal clocks the timer takes the model's clock tree path off at
the pin again, so the block's registers come out at the ideal edge, together
with the neighbours' registers that the budgets describe. The model gives that
path as 230.4 to 265.4 ps for ``clk`` and 80.9 to 97.6 ps for ``pclk`` at SS,
and 145.9 to 168.4 ps and 52.5 to 61.3 ps at FF (estimates, since the macro
clock pins count), at a clock slew of zero.

The table sets the model's worst slack by interface beside the block's own.
The block's figures come from ``make port-slack``, which times the routed
block with one corner loaded and the functional constraints, whose budgets
count from the mean clock arrival, on the extracted wires of run T12.
Sign-off reports no figure by interface, so its whole-block figures of run T12
stand in the last row.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - interface
     - model, setup at SS
     - block, setup at SS
     - model, hold at FF
     - block, hold at FF
   * - ``s_axis``, receive FFT
     - +79.8 ps
     - +41.3 ps
     - +51.4 ps
     - +24.9 ps
   * - ``m_axis``, report engine
     - +72.8 ps
     - +34.3 ps
     - +54.3 ps
     - +27.8 ps
   * - APB and ``irq``
     - +1,636.7 ps
     - +1,614.0 ps
     - +23.8 ps
     - +14.4 ps
   * - scan ports, functional mode
     - +98.9 ps
     - +87.3 ps
     - +39.4 ps
     - +12.7 ps
   * - ``rst_n``, ``presetn``
     - +500.7 ps, +4,840.1 ps
     -
     -
     -
   * - whole block, sign-off (run T12)
     -
     - +18.1 ps
     -
     - +9.6 ps

The model reads every interface better than the block does, for these
reasons:

* The timer takes off the model's shortest clock tree path (230.4 ps at SS)
  where the block captures an input for setup, and its longest one where the
  block launches an output, while the block's own budgets count from the mean
  arrival. At FF it takes off the longest path (168.4 ps) where an input is
  captured for hold and the shortest where an output is launched. For the west
  and east ports this is worth up to half the model's spread, about 17 ps at
  SS and 11 ps at FF.
* The model's check tables hold the block's tree and port paths without
  on-chip variation, and the SoC's derate acts only on the model's delay arcs
  (without it the input figures stay the same, and the scan outputs read
  24 ps better in setup at SS). The
  block derates its whole tree by 5 %, less the common part of the launching
  and capturing paths, which explains most of the remaining 20 ps at SS and
  15 ps at FF on the clock ports.
* The APB ports sit on the short ``pclk`` tree, so both effects are small
  there. The scan outputs are derated in the wrapper too, so they differ less
  in setup than the stream ports.
* The whole-block figures of sign-off come from internal paths: the worst
  setup path runs inside the lane's control and the worst hold path between
  neighbours of a scan chain, so neither is a boundary figure. Sign-off's port
  skew of 10.4 ps (run T12) is the spread of the clock at the port registers,
  against the 20.2 ps of the whole tree.

OpenSTA itself reads the same wrapper within 9 ps of the layout tool's timer,
because it looks the clock tree path up at the slew of the kit buffer on the
clock port rather than at zero. An SoC that balances the neighbours' trees to
the mean arrival of section Clocks sees the block's figures rather than the
model's, so the model's margins above the block's must not be spent at the
SoC level.
