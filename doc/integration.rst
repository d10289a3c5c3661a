chest integration notes
=======================

The SoC places four ``chest`` instances, one for each 80 MHz subblock of a
320 MHz channel. Each abuts its receive FFT on the west edge and feeds the
beamforming-report engine on the east edge, and all three run on the core
clock. The APB, the interrupt and the scan ports are on the north edge. The
south edge has no pins.

The block has one denoise lane and seven SRAM macros, the four 256x128 macros
of the corner-turn buffer and the lane's one 128x64 and two 64x64 two-clock
macros. The outline follows the synthesized cell area, and its figures and
the whole block's cell count are recorded with run T2 in ``runs/``.


Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 10 30

   * - edge
     - ports
     - pins
     - connects to
   * - west
     - ``clk``, ``rst_n``, ``s_axis_tdata[63:0]``, ``s_axis_tuser[1:0]``,
       ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - 71
     - receive FFT, core clock and reset
   * - east
     - ``m_axis_tdata[255:0]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
     - 259
     - beamforming-report engine
   * - north
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[7:0]``, ``pwdata[31:0]``, ``prdata[31:0]``, ``pready``,
       ``pslverr``, ``irq``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 98
     - APB, interrupt controller, test controller

West and east pins are on M4 and north pins on M5. The ``clk`` pin sits at
the height of the corridor between the two rows of buffer macros, about 97 um
above the south die edge, where the block's clock trunk starts. The LEF gives
the exact positions. Every port's behaviour is specified in *chest ports and
registers*.

Each instance's LTF_SIGN registers must be loaded with the known 2x EHT-LTF
signs of its own subblock, since the sequence differs between the subblocks.
The report engine must accept an output stream that ends without ``tlast``
after a core reset. It learns of that from the done interrupt, whose STATUS
reads ERROR = 2 (core reset).


Clocks
------

``clk`` has a period of 709 ps (1.41 GHz) with 21 ps setup and 8 ps hold
uncertainty. The block's insertion delay from the ``clk`` pin to its registers
and macro clock pins is at most 380 ps, with at most 60 ps of skew. The SoC
balances the receive FFT's and the report engine's trees to the block's mean
insertion delay, which the Liberty views carry. ``pclk`` has a period of 5 ns
and is asynchronous to ``clk``, and every crossing is synchronized inside the
block. In scan shift both clocks come from the tester at 100 MHz, in phase.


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

Every budget counts from the mean clock arrival at the block's registers.
Every input is driven by BUFx4_ASAP7_75t_R and every output drives 5 fF. The
minimum external delay is 0 in every group, so hold is checked with the pin
changing at the clock edge.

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
   * - scan ports, in shift
     - tester, 10 ns
     - 3 ns
     - 6.98 ns

The inside budget covers the wire from the pin, the block's skew from the
mean arrival and the register's setup or clock-to-output time. The block
registers every port at the edge where its pins are.


Power
-----

The block's supply pins are its M7 straps, VDD and VSS, vertical, 0.544 um
wide, one pair every 10.8 um. M8 and M9 belong to the SoC. For the block's
static IR analysis we assume that the SoC's M8 straps of each net run
horizontally at a 20 um pitch and land on every M7 strap of the same net that
they cross. The SoC must confirm this pitch. The analysis puts ideal sources
at those landings, so the block's drop of at most 3 % per rail is measured
from the landings to the cells. The drop in the SoC's grid above the landings
adds to it and must fit the SoC's own share of the chip's budget.

For the SoC's planning the macros draw 22 mW (4 mW for each of the four
256x128 macros and 2 mW for each of the three two-clock macros), and the logic
an estimated 25 mW at 0.63 V, until the workload's activity gives a figure.


Scan
----

Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]`` and hold every
flop of both clock domains. They are balanced to within a flop or two, and
their length on the routed netlist is recorded with run T2. Shift runs at
100 MHz with ``test_mode`` and ``scan_en`` high and both clocks from the
tester in phase. The macros are not in the chains. The clock gates that
synthesis infers for register enables take ``scan_en`` as their test enable,
so they stay open while the chains shift and leave the function of test mode
equal to the functional mode; the clock gates written in the source take
``test_mode``. Both enables reach their loads through buffer trees rooted at
their ports.


Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into
``build/views/``, and ``make signoff`` builds them too. The Liberty models
come from one layout session for each corner, with only that corner's
libraries loaded, so that the fast model carries the fast clock-to-output
delays. The models are written from a copy of the functional constraints
without ``set_driving_cell``, so that no input arc counts the block's own
model of the SoC's driver; the SoC times its own drivers in front of them.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - content
     - file
   * - GDS
     - the layout with the kit's cell layouts; the macros are empty cells,
       since the kit has no layout for them, and the SoC merges their GDS
     - ``build/views/chest.gds``
   * - LEF
     - abstract: outline, pins, and every used layer blocked over the die
     - ``build/views/chest.lef``
   * - Liberty, SS
     - one cell with the port checks, the arcs, the clock insertion delay and
       the pin loads, at SS, 0.63 V, 100 C, from the routed parasitics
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

The routed DEF stays in ``build/final/chest.def``, with a netlist without
taps and fill beside it (``chest_logic.v``). The sources of the constraints
are ``flow/constraints/chest_func.sdc``, ``chest_shift.sdc`` and
``chest_common.sdc``.

The NDP cycle count from the sustained workload comes with them. Every timing
figure that involves the macros rests on their typical-only Liberty and is an
estimate.
