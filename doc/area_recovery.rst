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
       sign-extended into the wider ramp core (19 bits at the time of the
       plan, 18 after D5 below) with no extra shift rounds and saturates
       exactly as the 16-bit core did.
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

Outcome
-------

The changes were made unit by unit, each checked by its unit bench and the
top-level testbench, and synthesized after each step. Synthesis redraws the
whole block on any change, so units that a step did not touch move by a few
hundred cells from run to run, and the counts below are those of the step's
own run. The steps of despread and derotation ran on release 1.0's lane and
those of the lane on release 1.0's despread.

.. list-table:: Despread and derotation
   :header-rows: 1
   :widths: 10 48 12 15 15

   * - commit
     - change
     - estimate
     - both units after
     - block after
   * - cef2d82
     - release 1.0
     -
     - 50,338
     - 111,247
   * - 2dd7a76
     - D1 as planned
     - 5,900
     - 43,629
     - 103,244
   * - ef5a82d
     - D5, new: the P sums and ramp cores at 18 bits. With one -1 in
       every row of P a sum lies in [-131071, 131069], so it fits exactly.
     - 1,500
     - 40,374
     - 99,249
   * - 6354c9d
     - D2 as planned, with the first tone stage also shared
     - 550
     - 38,924
     - 97,060
   * - 386851e
     - D3, part: tone 2a + 1 accumulates a cycle late, so the ramp input
       holds go, and the P signs become constants
     - 200
     - 39,647
     - 99,549
   * - d1d65ac
     - D3, part: the write words are selected from the tone stages in the
       write cycle, without their 512 registers
     - 200
     - 37,610
     - 95,888
   * - 19bbbf2
     - despread's clock runs during derotation only while the phase clock
       runs, so a format error freezes the shared stages as before
     - 0
     - 38,094
     - 96,297

D4 was not coded. Each stream still needs its own adder in the second cycle
of a word, so S - 2 x_k would add 32 subtractors and keep 512 more register
bits, about 2,000 cells more than it saves.

.. list-table:: Lane
   :header-rows: 1
   :widths: 10 48 12 15 15

   * - commit
     - change
     - estimate
     - lane after
     - block after
   * - cef2d82
     - release 1.0
     -
     - 45,814
     - 111,247
   * - 63eee36
     - L1: each rotator's table holds only its own phases (17, 31, 57 and 57
       octant angles), generated from the full table's Q15 values
     - 1,300
     - 44,051
     -
   * - 9491a49
     - L3, part: the combine stage forms 23170 x in its rounding stage, and
       the five-fold adders and registers go
     - 2,000
     - 42,511
     -
   * - ef3c06b
     - L2, part: engine lane 2's twiddle multiplier has rows for octants 0,
       2 and 4 only
     - 350
     - 41,239
     -
   * - 1990c7b
     - L3, part: the delay lines alternate their polarity, so a plain chain
       of flops with inverted outputs needs no inverter per stage
     - 2,000
     - 38,916
     - 101,522
   * - 5e34caf
     - the staged write data is held as its complement
     - 130
     - 39,044
     - 102,064
   * - 7364312
     - a shared read register of the store (27ebaef) taken out again, since
       a macro output must go straight into a register beside that macro
     -
     - 39,743
     - 103,410

The lane's steps saved 6,071 cells, short of the 11,800 its budget needs.
Synthesis puts about 7,800 inverters into the lane, 2,500 of them behind
full adders with inverted outputs and 2,700 behind flops, which have only
an inverted output. Polarity in the RTL removes them only in plain register
chains. Trials of complemented flops behind logic, inverted adder levels,
the phase register ahead of the table, a radix-2 four-point sum and ripple
adders in the butterflies each gave more cells or no gain, and none was
kept. The rest of the lane sits in the rotator cores, the twiddle
multipliers, the combine stages and the butterflies, and getting it to
34,000 needs another engine or rotator architecture.

Both branches together synthesize to 92,373 standard cells at commit
fb023f4, the recovered RTL freeze (run T13): despread 38,263, derotation
198, the lane 39,177 and the rest 14,735. ``make unit-breakdown`` gives the
parts.
