Run T1: first trial synthesis at full size
==========================================

We synthesized the whole RTL with two lanes at 709 ps, slow corner, LVT,
RVT and SLVT allowed, registers kept, and placed it on the first floorplan
with ideal clocks. The lane ports of the top were renamed by hand in a
scratch copy for this run, so the netlist is not from a committed tree.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - planned
     - synthesized
   * - despread
     - 32,000
     - 72,643
   * - lane, each of two
     - 26,000
     - 45,325
   * - phase
     - 6,000 with capture
     - 3,449
   * - capture
     -
     - 1,442
   * - readout
     - 5,000
     - 3,235
   * - APB registers and control
     - 3,000
     - 4,511
   * - total
     - 101,000
     - 177,810 (30,898 registers)

Placed with ideal clocks, the worst setup slack was -129 ps (TNS -2.49 ns)
and the worst hold slack -10 ps, at 64 % utilization. The late paths were
the adders behind the digit registers of the rotators in despread and the
lanes. SLVT was 6.5 % of the cells.

Diagnosis. Despread's sixteen rotators alone took about 62,000 cells, at
about 4,000 cells each, and every lane about 45,000. The plan's rule sets
LANES to 1 above 110,000 synthesized cells, the capacity of sign-off on
this machine, and even one lane would have left about 132,000.

What followed. The derotation of symbols 1 to L-1 moved out of despread
into an in-place pass during capture, the rotator was rebuilt with fewer
registers, the lane shares one transform engine for all passes, and LANES
became 1. Run T2 measures the result.
