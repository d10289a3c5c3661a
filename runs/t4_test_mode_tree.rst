Run T4: test_mode tree over every load
======================================

Working tree on commit 96bdf87, the same flow on eight threads, with one
change: before the scan stitch builds the test_mode tree it takes out the
repeaters that timing-driven placement's repair had strung on the net (20
buffers and inverters, behind the inverter of synthesis that feeds the two
reset bypasses), so the tree saw all 283 loads, not two. The two loads behind
the inverter got an inverter of their own.

.. list-table::
   :header-rows: 1

   * - figure
     - T3
     - T4
   * - routed cells
     - 119,746
     - 119,489
   * - setup WNS at SS, routed (flow)
     - +15.2 ps
     - +9.1 ps
   * - hold WNS at FF, routed (flow)
     - +8.0 ps
     - +9.3 ps
   * - clk insertion / skew at SS (flow)
     - 280 / 23 ps
     - 289 / 26 ps
   * - overflow, router DRC
     - 0, 0
     - 0, 0

Sign-off's electrical group on T4 still failed, on the same pins::

    fail slew/func/SS: 12 pins over; worst rebuffer152/A 0.3589 ns (at most 0.32), rebuffer153/A 0.3589 ns (at most 0.32)

Diagnosis. Tracing ``rebuffer152`` back in the routed netlist leads through
five repair repeaters to ``scan_en``, not to ``test_mode``: the record of
run T3 named the wrong net. The scan enable tree of 10,342 scan enable pins
had become 1,272 repair repeaters, and the stitch's own buffers had been
shrunk to HB1xp67 delay cells. Both enables are constant in every timed
mode, so repair buffers and sizes them for their limits alone, last, and
power recovery shrinks any buffer with slack. The test_mode fix stays; the
next run holds both trees from repair.

Own checks on T4: ``make clock-report`` passed (clk 288.5 ps insertion and
26.3 ps skew at SS, 180.7 and 18.6 at FF; pclk 119.9 and 8.7), and
``make loop-report`` passed (worst setup into the loop registers +20.0 ps at
SS, worst hold +35.8 ps at FF).
