Release 1.0 cells by part
=========================

Release 1.0 (commit cef2d82, run T12) has 111,247 synthesized standard cells.
Despread with derotation takes 50,338 of them and the lane 45,814, against
the plan's budgets of 42,000 and 34,000. Before changing any RTL we counted
the release 1.0 netlist by part within these units, to see where the cells
go and how far each part is from the fewest cells its work needs.

How the parts were counted
--------------------------

``make unit-breakdown`` runs ``scripts/unit_breakdown.py`` on the
synthesized netlist (``build/synth/chest.v`` of ``make synth`` at cef2d82,
the netlist of run T12). Registers keep their RTL names in the flat netlist,
so each register goes to the part that its instance path names. A gate
without a name goes with the first named cell its output reaches, as
``scripts/count_cells.py`` assigns units, so the logic in front of a
register counts with it. The parts add up to the unit totals of
``count_cells.py`` exactly. Macros are left out.

The floor of a part is the fewest cells we can name for its work at one
lane and 709 ps, counted by a simple rule: one cell for every register bit
the schedule needs, one cell for every adder, compressor or select bit of
the arithmetic, and the rotator cores, their Booth digits and the phase
tables as built, since we know no smaller form of them that meets 709 ps.
Synthesis at 709 ps spends two to four cells on a bit of a carry-propagate
adder, so a real netlist lands above these floors.

Despread and derotation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - part
     - cells
     - registers
     - floor
     - floor counted as
   * - despread ramp rotators
     - 24,282
     - 2,320
     - 24,282
     - eight cores as built, since eight samples a cycle are rotated
   * - despread ramp digits
     - 1,020
     - 312
     - 1,020
     - four digit units as built
   * - despread ramp phase tables
     - 3,010
     - 296
     - 3,010
     - four tables as built, with their phase accumulators
   * - despread accumulators
     - 9,017
     - 608
     - 3,648
     - 32 accumulators of 19 bits, six cells a bit (register, hold gate, two
       negations, compressor, adder)
   * - despread ramp input hold
     - 608
     - 304
     - 608
     - 16 holds of 19 bits with their selects
   * - despread pilot fill and tone pipeline
     - 3,407
     - 1,281
     - 1,808
     - two tones of eight chains for the fill (512), three tones held to pack
       each word (768), fill adders (272) and selects (256)
   * - despread write words
     - 1,031
     - 512
     - 1,024
     - four words of 128 bits with one select a bit
   * - despread read words
     - 512
     - 512
     - 512
     - four words of 128 bits
   * - despread port and control
     - 396
     - 265
     - 396
     - as built
   * - derotation rotators
     - 5,130
     - 510
     - 0
     - despread's ramp rotators, free while derotation runs
   * - derotation digits
     - 260
     - 78
     - 0
     - despread's digits of stream 0
   * - derotation phase table
     - 748
     - 74
     - 0
     - despread's table of stream 0
   * - derotation read words
     - 393
     - 387
     - 320
     - despread's read registers, with the macro and sample selects
   * - derotation write words
     - 320
     - 192
     - 64
     - the first tone of a word held, the word in despread's write registers
   * - derotation port and control
     - 204
     - 81
     - 290
     - as built, with the selects in front of the shared rotators
   * - despread and derotation
     - 50,338
     - 7,732
     - 36,982
     -

Derotation ends before despread starts, so its rotators, digits, phase
table and word registers duplicate hardware that despread leaves idle at
that time. That is 6,381 of the 13,356 cells between release 1.0 and the
floor. The rest is mostly in the accumulators (5,369 above their floor),
where every one of the 32 carry-propagate adders closes a one-cycle loop at
709 ps, and in the tone pipeline (1,599 above), which delays every tone by
six stages where packing needs three.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - part
     - cells
     - registers
     - floor
     - floor counted as
   * - W512 rotators
     - 11,017
     - 1,332
     - 11,017
     - four cores as built, since F1 and I1 rotate four samples a cycle
   * - W512 phase tables
     - 3,207
     - 296
     - 1,450
     - half the tables, because every W512 phase is even
   * - engine radix-2 stages
     - 7,303
     - 1,944
     - 3,224
     - the delay lines (1,944), and 32 adders of 20 bits with one select a bit
   * - engine 8-point combine
     - 9,117
     - 1,328
     - 3,170
     - its registers (1,328), the 23170 products by shift and add, the
       butterflies and one select a bit
   * - engine W32 and W16 twiddles
     - 8,435
     - 981
     - 3,590
     - three multipliers of six or seven rows of 35 bits with their final sums,
       registers and swaps, and the lane 0 path
   * - engine 4-point stage and rescale
     - 2,872
     - 304
     - 784
     - 16 adders of 22 bits, the rounding and 304 registers
   * - engine control and tags
     - 218
     - 97
     - 218
     - as built
   * - transposers
     - 2,073
     - 772
     - 1,544
     - their registers with one select a bit
   * - lane store ports
     - 692
     - 342
     - 692
     - as built
   * - buffer read register
     - 389
     - 128
     - 128
     - one register a bit of the macro word
   * - control and window
     - 491
     - 96
     - 491
     - as built
   * - lane
     - 45,814
     - 7,620
     - 26,308
     -

The four W512 rotators and their tables (14,224 cells) are about a third of
the lane. The engine's 27,945 cells are 2.5 times its floor of 10,986 at
one cell a bit. Our count of the engine's work is narrower than the plan's
estimate of 14,700 (*chest design review*, row E1), which also counts the
engine's carries at 709 ps. Either way the lane's budget of 34,000 lies
well above its floor, and the largest single items are the twiddle
multipliers, the combine stage and the phase tables.

The rest of the block, 15,095 cells, was not broken down further.
