chest area recovery
===================

Release 1.0 has 111,247 synthesized standard cells at one lane. Despread
with derotation (50,338) and the lane (45,814) are far above their first
estimates, and this plan brings them to 42,000 and 34,000, for a block of
about 91,000 cells at one lane. The arithmetic stays bit for bit, and so do
the ports, the registers, the lane's schedule of 558 cycles a vector and
1,117 a stream pair, and the buffer accesses that the schedule implies. The
NDP of the sustained workload must stay at most 6,120 cycles, 80 below the
requirement's 6,200, and the despread accumulator loop stays one cycle with
no deliberate clock skew. Two lanes stay out of reach, because even at
every unit's floor they would come to more than sign-off fits on one
machine (*chest design review*, rows E1 and E2).

The breakdown of release 1.0 by part and the floor of each part are in the
run record *Release 1.0 cells by part*. Each change below gives the saving
we estimated from that breakdown before coding it, and the paths at 709 ps
that it touches.

Despread and derotation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 42 12 40

   * - id
     - change
     - estimate
     - paths at 709 ps
   * - D1
     - Derotation uses despread's ramp rotators of stream 0 (chains 0 and 1),
       with that stream's phase table and digits. Derotation ends before
       despread starts, so the two never need them together. A 16-bit sample
       sign-extended into the 19-bit core with no extra shift rounds and
       saturates exactly as the 16-bit core did.
     - 5,900
     - derotation's read register through its macro and tone selects and the
       new rotator input select into the core's first adder; the phase
       select in front of the stream 0 table; the rescale select into the
       core's rounding constant
   * - D2
     - Derotation reads into despread's read registers and writes through
       despread's write registers, which are idle while it runs.
     - 500
     - macro read data into the read registers (one more load enable); the
       rotator outputs through the write word select into the macro's data
       pins
   * - D3
     - Fewer registers in the tone pipeline and the write-word packing, and
       fewer copies of the cycle-parity selects, where the paths stay met.
     - 1,000 to 1,500
     - the pilot fill adders and the write word selects
   * - D4
     - Each row of P has exactly one -1, so a stream's total is S - 2 x_k,
       with S the sum of the symbols. Taken only if it keeps the loop one
       cycle and saves cells after synthesis.
     - 0 to 2,000
     - the accumulator loop

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 6 42 12 40

   * - id
     - change
     - estimate
     - paths at 709 ps
   * - L1
     - Phase tables of the W512 rotators hold only the phases that F1 and I1
       use. Every W512 phase is even in the 10-bit phase, so a table needs at
       most half the entries, and each rotator may need fewer.
     - 1,500
     - the rotator phase register through the table into the cos and sin
       registers
   * - L2
     - The three twiddle multipliers and the 4-point stage keep only the
       widths their exact products need, and the registers the paths at
       709 ps need.
     - 2,000 to 4,000
     - the twiddle products and final sums, the 4-point sums and the rescale
   * - L3
     - Registers the pipeline at 709 ps does not need in the radix-2 stages,
       the combine stage and the transposers.
     - 1,000 to 3,000
     - the butterfly adders and the 23170 products of the combine stage

The estimates add to about 7,400 to 9,900 for despread and derotation and
4,500 to 8,500 for the lane. The lane's budget needs the upper end or more,
so the lane is changed first wherever a change is safe.
