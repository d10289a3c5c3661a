chest specification
===================

chest estimates the channel of one sounding NDP for one 80 MHz subblock of a
Wi-Fi 7 station. The SoC carries four instances, one for each subblock of a
320 MHz channel. An instance takes the receive FFT's output for up to four
2x EHT-LTF symbols, 512 tone positions and two receive chains. It removes the
known LTF value and the common phase of every symbol, despreads the symbols
into spatial streams, removes each stream's cyclic shift, denoises every
stream in the delay domain and streams out one 2x4 channel matrix per tone to
the beamforming-report engine.

The block is one flat level named ``chest`` on ASAP7, timed at 1.41 GHz
(709 ps) at SS, 0.63 V, 100 C. From release 1.4 the same layout is also
signed off as a 1.5 GHz speed grade (666 ps), with the same function, ports,
registers, arithmetic and cycle counts. It has one denoise lane and seven SRAM macros,
four 256x128 macros for the corner-turn buffer and the lane's three register
files. Its ports, registers and protocols are specified in the companion
document *chest ports and registers*. Every result is bit-exact against the
Python model in ``model/``, which follows the rules below.


Data flow
---------

Capture, despread, denoise and readout run in this order, because each of
them needs every tone of the one before it. The common phase and the
derotation of a symbol need only that symbol and symbol 0, so they run during
capture as soon as the symbol's pilots are in. Only the last symbol's phase and
derotation lie between the end of capture and despread.

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - phase
     - unit
     - work
     - cycles (LTF count 4)
   * - capture
     - ``u_capture``
     - removes the LTF sign, packs two tones into a 128-bit word, writes
       symbol n into buffer macro n and reads symbol 0's pilots back from
       macro 0
     - input rate, one tone a cycle at most
   * - common phase
     - ``u_phase``
     - pilot correlation and vectoring CORDIC for each symbol n >= 1
     - about 20 after the symbol's last tone
   * - derotation
     - ``u_derotate``
     - rotates symbols 1 to L - 1 in place in their own macros, one word
       every two cycles
     - about 524 a symbol, the last one after capture
   * - despread
     - ``u_despread``
     - applies P, removes the cyclic shift, rescales and fills the pilot
       tones, one word address every two cycles
     - about 527
   * - denoise
     - ``u_lane[0].u_unit``
     - each stream pair through a transform to taps, the tap window and the
       transform back
     - 1,117 a stream pair, 4,468 for four
   * - readout
     - ``u_readout``
     - one tone's 2x4 matrix a beat
     - about 518

A stream pair is the two receive-chain responses of one spatial stream. After
despread it fills exactly one buffer macro. The block has one lane
(``LANES`` = 1), which takes the streams in increasing order, chain 0 and then
chain 1 of each. ``LANES`` stays a parameter of the top level. With more lanes
stream s goes to lane s mod ``LANES``, and three lanes would not shorten an
NDP of four streams, because one lane would still take two. The section on
size explains why we build one lane.

The sequencer in ``u_ctrl`` arms capture and starts the common phase and the
derotation unit with it. When capture, phase and derotation are all done, it
starts despread, then the lane, then readout, and hands the buffer to each in
turn.


Tone grid and standards
-----------------------

The receive FFT delivers the 2x EHT-LTF grid of an 80 MHz subblock as 512
tone positions k = 0 to 511 in FFT order. Tone k is subcarrier 2k for k < 256
and 2(k - 512) for k >= 256, so k = 0 is DC and k = 256 to 511 are the
negative frequencies. Tones are 156.25 kHz apart, and a tap of the 512-point
delay transform is 12.5 ns, so the taps span the 6.4 us of one symbol.

Pilot tones
   The pilots are those of the 996-tone RU at subcarriers +-24, +-92, +-158,
   +-226, +-266, +-334, +-400 and +-468 (IEEE Std 802.11ax-2021, Clause 27,
   pilot subcarriers), which the EHT-LTF of an 80 MHz subblock keeps
   (IEEE P802.11be, EHT-LTF). On the 2x grid they are the 16 tones 12, 46, 79,
   113, 133, 167, 200, 234, 278, 312, 345, 379, 399, 433, 466 and 500. No two
   pilots are neighbours.

P matrix
   The LTF symbols are spread over the streams by the HE-LTF mapping matrix
   (IEEE Std 802.11ax-2021, Clause 27, HE-LTF). Row s is stream s and column
   n is LTF symbol n. The number of streams equals the LTF count L.

   ::

      P4 = [[ 1, -1,  1,  1],
            [ 1,  1, -1,  1],
            [ 1,  1,  1, -1],
            [-1,  1,  1,  1]]
      P2 = [[ 1, -1],
            [ 1,  1]]
      P1 = [[ 1]]

   The rows are orthogonal, so summing P[s][n] times symbol n over n gives L
   times stream s. Pilot tones carry row 0 on every stream, so at a pilot
   every symbol n holds P[0][n] times the sum of all streams.

Known LTF value
   Every tone of the 2x EHT-LTF carries a known value of +1 or -1
   (IEEE P802.11be, EHT-LTF sequence), and the FFT output is that value times
   the channel. We must remove it before the delay-domain transform. Left in,
   it turns the channel into a pseudo-random sequence across the tones, whose
   taps spread over the whole delay range, and the window would remove most
   of the channel. The sequence differs between the four 80 MHz subblocks of a
   320 MHz channel, while the four instances are identical, so software loads
   each instance's table into the LTF_SIGN registers. Bit k is 1 where the
   known value of tone k is -1. Tones that carry no LTF (guard tones and DC)
   hold only noise, and their bit does not matter.

Cyclic shift
   CSD_s is the phase step per tone of stream s in units of 2 pi / 1024. We
   multiply tone k of stream s by exp(+j 2 pi k CSD_s / 1024). A transmitted
   cyclic shift T_CS, which multiplies subcarrier m by
   exp(-j 2 pi m 78.125 kHz T_CS), is removed by
   CSD_s = (2 T_CS / 12.5 ns) mod 1024. For example T_CS = -400 ns gives 960.
   A shift of whole samples gives an even step, whose ramp is a circular move
   of the 512 taps by T_CS / 12.5 ns.


Number formats
--------------

Samples are complex with 16-bit two's-complement I and Q. A packed sample is
32 bits, I in [15:0] and Q in [31:16]. Every value between rescales is an
exact integer, and every adder and product is as wide as its exact result.
These primitives define the arithmetic:

::

   sat16(x)      = min(max(x, -32768), 32767)
   rnd(x, s)     = (x + 2^(s-1)) >> s            arithmetic shift (floor), s >= 1
   rescale(x, s) = sat16(rnd(x, s))              on I and Q separately
   neg16(x)      = sat16(-x)                     so neg16(-32768) = 32767

Every rescale adds half an LSB, truncates and saturates, which is
``rescale``.

Phase table
~~~~~~~~~~~

A phase phi is 10 bits, angle 2 pi phi / 1024. One table of 16-bit
coefficients serves every rotation. It is built from the octant r = 0 to 128:

::

   Tc[r] = floor(32767 cos(2 pi r / 1024) + 0.5)
   Ts[r] = floor(32767 sin(2 pi r / 1024) + 0.5)

   table(phi):
     q = phi >> 8,  u = phi & 255
     (c0, s0) = (Tc[u], Ts[u])             if u <= 128
              = (Ts[256-u], Tc[256-u])     otherwise
     q = 0: (c0, s0)    q = 1: (-s0, c0)    q = 2: (-c0, -s0)    q = 3: (s0, -c0)

table(phi) = (C, S) stands for exp(+j angle) in Q15, with 1.0 held as 32767.
For checking, table(0) = (32767, 0), table(1) = (32766, 201),
table(64) = (30273, 12539), table(100) = (26790, 18868),
table(128) = (23170, 23170) and table(256) = (0, 32767). The hardware keeps
the octant as a ROM of two 15-bit magnitudes, generated into ``rtl/gen/`` by
``scripts/gen_phase_rom.py``, and builds the other seven octants by the
symmetries above.

Rotation
~~~~~~~~

::

   rot(x, phi, s):  (C, S) = table(phi)
                    I = xI C - xQ S,   Q = xI S + xQ C       exact
                    result = (rescale(I, s), rescale(Q, s))

The hardware uses three multipliers, k1 = C (xI + xQ), k2 = xI (S - C) and
k3 = xQ (C + S), with I = k1 - k3 and Q = k1 + k2. This is the same integer.
Note that a rotation by phase 0 is not a copy, because 1.0 is 32767. For
example rot((32767, 0), 0, 15) = (32766, 0). Symbol 0, the reference, is
therefore not rotated at all.

Transform factors
~~~~~~~~~~~~~~~~~

The DFT engines multiply by constant factors Qc(phi). A quarter turn
(phi mod 256 = 0) is exact, 32768 times 1, j, -1 or -j, which is a shift and
a sign. Every other phase uses table(phi). The products keep their Q15 scale
until the engine's single rescale.

Rescales
~~~~~~~~

This is every rescale in the block. Sums marked exact are not rescaled.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - where
     - operation
     - result
   * - capture, LTF sign
     - neg16 on I and Q where the sign bit is 1
     - 16 bits
   * - derotation, symbols 1 to L - 1
     - rot(y, theta_n, 15), written back in place
     - 16 bits
   * - despread, P sum
     - exact sum of up to four samples, with at most one negated
     - 18 bits
   * - despread, ramp and 1/L
     - rot(A, rho, 15 + log2 L), shift 15, 16 or 17
     - 16 bits
   * - despread, pilot fill
     - (a + b + 1) >> 1, never saturates
     - 16 bits
   * - DFT8 inside DFT32
     - (23170 x + 16384) >> 15, no saturation
     - exact integer
   * - lane F1, DFT16
     - rescale by 15 + 4
     - 16 bits
   * - lane F1 and I1, twiddle
     - rot(x, phi, 15)
     - 16 bits
   * - lane F2, DFT32
     - rescale by 15 + 5
     - 16 bits
   * - lane I1, DFT32
     - rescale by 15
     - 16 bits
   * - lane I2, DFT16
     - rescale by 15
     - 16 bits

The transform to taps scales by 1/16 and 1/32, which is the 1/512 of the
inverse DFT. The transform back is unscaled, so with the full window the
output equals the input within the rounding of the passes.


Capture
-------

An input beat carries one tone of both chains,
``tdata[63:0] = {ch1 Q, ch1 I, ch0 Q, ch0 I}``, with the symbol index in
``tuser[1:0]`` and ``tlast`` on tone 511. Tones of a symbol arrive in order 0
to 511, and symbols in order 0 to L - 1. Which beats are taken is specified
with the input protocol in *chest ports and registers*.

Every sample of tone k whose LTF_SIGN bit is 1 is replaced by its negation,
neg16 on I and on Q of both chains. Everything after capture, pilots
included, sees the sign-removed samples y_n[k, c].

The unit packs tones 2a and 2a + 1 into one 128-bit word and writes it to
address a of macro n, tone 2a in bits [63:0] and tone 2a + 1 in bits
[127:64], each half in the input beat's format. A macro takes one write every
two beats, so capture never stalls the input.

For symbols n >= 1 the unit also collects the pilots. When pilot p of
symbol n arrives, it reads address p >> 1 of macro 0, which nothing writes
while symbols 1 to 3 arrive, and hands both chains' samples of symbol 0 and
symbol n to ``u_phase``, which accumulates

::

   corr_n = sum over pilots p and chains c of  conj(y_0[p, c]) y_n[p, c] P[0][n]

The sum is exact. Each product component is at most 2^31 in magnitude and
there are 32 of them, so a component fits 38 bits signed. Pilots are at least
20 tones apart, so one pipelined 16 x 16 multiplier takes the eight real
products of a pilot pair in eight cycles.


Common phase
------------

Capture reports the end of symbol n in the cycle after it writes word 255 of
macro n. For n >= 1, ``u_phase`` then waits until no product of the symbol's
last pilot pair is left in its multiplier and runs an iterative vectoring
CORDIC on (X, Y) = (Re corr_n, Im corr_n), with the angle z in units of
2 pi / 65536:

::

   if X < 0:  X, Y, z = -X, -Y, 32768
   else:      z = 0
   for i in 0 .. 13:
       if Y > 0:  X, Y, z = X + (Y >> i), Y - (X >> i), z + A[i]
       else:      X, Y, z = X - (Y >> i), Y + (X >> i), z - A[i]
   phi_n   = ((z + 32) >> 6) & 1023
   theta_n = (-phi_n) & 1023

Both right-hand sides use the old X and Y, ``>>`` is an arithmetic shift, and
Y = 0 takes the second branch. The angles are
A[i] = floor(atan(2^-i) 65536 / (2 pi) + 0.5):

=====  ====  ====  ====  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
i      0     1     2     3     4    5    6    7    8    9    10   11   12   13
A[i]   8192  4836  2555  1297  651  326  163  81   41   20   10   5    3    1
=====  ====  ====  ====  ====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

X grows by the CORDIC gain of about 1.65, so 41-bit X and Y never overflow,
and z fits 17 bits signed. One iteration a cycle gives theta_n, and the unit
raises ``theta_valid[n]`` with it, 18 cycles after capture's write of word 255
of macro n (20 cycles after tone 511 is taken), at every input rate. The last
pilot is tone 500, so at the full rate its products are in before the symbol
ends. Symbol 0 is the reference and counts as valid from the start. Symbols
n >= L are unused.


Derotation in place
-------------------

Symbol 0 is not rotated, so d_0 = y_0 exactly. Every later symbol is rotated
in its own macro and written back in the capture layout:

::

   d_n[k, c] = rot(y_n[k, c], theta_n, 15)         n = 1 .. L - 1

``u_derotate`` starts on symbol n as soon as ``theta_valid[n]`` is set and it
has finished symbol n - 1, so derotation never takes macro n before capture
has written its last word there. Its active bit rises one cycle after that,
and the buffer's registered select one cycle later still. It looks up the symbol's coefficient once, reads one
word of macro n every two cycles and passes its four samples through two
complex rotators, one for each chain, tone 2a in one cycle and tone 2a + 1 in
the next. It writes the rotated word back to the same address nine cycles after
the read, in the cycles between the reads. A symbol takes 256 reads and 256
writes, about 524 cycles.

``u_derotate`` holds only the symbol sequence, the step count, the phase
register and the port registers. It borrows despread's datapath, which is idle
until derotation has finished. The word read from macro n is loaded into
despread's read register of macro n, the phase register drives stream 0's
phase table in place of the ramp phase, and the two samples of a cycle enter
stream 0's two ramp rotators, sign-extended to 18 bits and with no extra
shift, which gives exactly rot(y, theta_n, 15). The rotated tones pass through
the first three stages of stream 0's tone pipeline, and the word to be written
is taken from its second and third stages in the cycle of the write. The pilot
fill is off outside despread, so those stages hold the rotated tones
unchanged. The borrowed part of despread is on ``despread_clk``, which runs
whenever derotation works on a symbol and the phase clock runs, so after a
format error the borrowed datapath holds its state just as derotation does.
The rest of despread stays stopped meanwhile (section Despread and
cyclic-shift removal, Clock split). The latency from the phase register to
the rotated samples is that of despread's own ramp (table, digits and
rotator), so the port schedule above holds.

Symbols 1 to L - 2 are derotated while later symbols are captured. Capture
then writes macro n + 1 and reads macro 0, so macro n is free. The last
symbol is derotated after capture. At the full input rate a symbol's 524
cycles are a little longer than the next symbol's 512 beats, so a symbol can
wait a few cycles after its phase is valid until the unit has finished the one
before.

A format error ends the NDP, and two cycles later the capture and phase
clocks stop, so the phase unit and derotation hold their state and the
phase-valid bits keep their values while the block is idle. A new START
clears every phase-valid bit but that of symbol 0 and stops derotation on the
first edge of the phase clock, which is the edge on which capture is armed.
The macro enables of derotation are registered, so an access held from the
error is repeated while the NDP finishes and once more on that edge, and a
held write can put the old rotated word into its address again. That word is
never read, because capture writes every word of a macro before derotation
or despread reads it, and a macro that the next NDP does not use is not read.
Capture then writes only macro 0 for the first 512 beats, so a derotation
held from an earlier NDP never meets it. START is refused while BUSY, so this
clearing only ever follows DONE.


Despread and cyclic-shift removal
---------------------------------

For every tone k, chain c and stream s < L:

::

   A_s    = sum over n < L of P[s][n] d_n          exact, 18 bits signed
   rho    = (k CSD_s) & 1023
   v_s    = rot(A_s, rho, 15 + log2 L)             the 1/L is folded into the shift

Every row of P has exactly one -1, so A_s lies between -131071 and 131069 and
fits 18 signed bits. The derotated samples d_n come straight from the buffer.
Pilot tones cannot be despread, since they carry only row 0 of P. With L = 4
and a flat channel of 1 on every stream, a pilot would come out as
[4, 0, 0, 0] instead of [1, 1, 1, 1]. So after the ramp every pilot p of
every stream and chain is replaced by the mean of its neighbours, which are
never pilots:

::

   v_s[p, c] = (v_s[p-1, c] + v_s[p+1, c] + 1) >> 1      on I and Q

Schedule
~~~~~~~~

The unit works through the 256 word addresses in order, two cycles each. It
reads an address from every used macro in one cycle and leaves the next cycle
for a write, so a single-port macro never reads and writes in one cycle. The
words of one address hold two tones of four symbols and two chains. Each of
the 16 complex accumulators (4 streams, 2 tones, 2 chains) takes symbols 0 and
1 straight from the read registers in the first cycle of an address and
symbols 2 and 3 in the second, two samples a cycle. Eight ramp rotators, one
for each stream and chain, take tone 2a in one cycle and tone 2a + 1 in the
next. The accumulators of tone 2a + 1 run one cycle behind those of tone 2a,
so that each total is final in the cycle in which its rotator takes it. They
take symbols 2 and 3 from a copy of those read words, made in the cycle before
the next address is loaded. The ramp phase advances by CSD_s from one tone to
the next, so it needs no multiplier, and the two chains of a stream share its
coefficient. With L = 1 or 2 only the used macros are read and written, and
the schedule is the same.

The pilot fill needs tone p + 1, which for pilots 79, 167, 379 and 399 lies in
the next group. The output staging therefore holds a group's tones until the
next tone is ramped. Each write word is taken from the tone pipeline in the
cycle of its write, chain 0 in the cycle after the group's last tone is filled
and chain 1 two cycles later. The writes trail the reads by seven word
addresses, and the last groups are written after the last read, which gives
the 527 cycles of the table above.

Accumulator loop
~~~~~~~~~~~~~~~~

The accumulator loop is one cycle by architecture. In one cycle it selects
zero or its own value (clear on the first cycle of a word, hold on the
second), applies the P sign to each of the two samples, compresses the two
samples and the accumulator 3:2, and adds the carry-save pair into its own
register. A negated sample enters as its inverse, and its +1 goes into the
free least significant bit of the carry vector or into the adder's carry-in.
Where a sample's sign is the same in both cycles of a word, its sign is a
constant rather than a select register. The adder is a hand-written 18-bit
parallel-prefix structure with Ling factoring and valency-4 operators at the
first level, after "Exploration of High-Speed Modulo 2^n - 1 Adders", Sections
II and III, used here for plain integer addition. Splitting the loop would
halve the despread rate and miss the NDP budget. The loop registers are named
``acc_*``, get no deliberate clock skew, and a project script reports their
worst setup and hold slack separately.

Layout change in place
~~~~~~~~~~~~~~~~~~~~~~

Despread overwrites the buffer in place, one macro per stream, in 4-tone words
of one chain. Address 2j + c of macro s holds tones 4j to 4j + 3 of chain c,
tone 4j + t in bits [32t + 31 : 32t] as a packed sample. Group j of the
capture layout is exactly addresses 2j and 2j + 1, and a group is written only
after both its addresses were read, so no word is overwritten before it is
read. Macros s >= L are not written and keep whatever they held.

Clock split
~~~~~~~~~~~

Despread has two clocks, so that derotation, which borrows only part of the
unit, does not clock the whole of it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - clock
     - runs while
     - registers
   * - ``despread_clk``
     - despread is active, or derotation works on a symbol and the phase
       clock runs
     - control and buffer port, read registers, sample selects, P signs,
       accumulators, stream 0's phase table, digits and ramp rotators, and
       stages 1 to 3 of stream 0's tone pipeline
   * - ``despread_streams_clk``
     - despread is active
     - ramp phases of all four streams, the phase tables, digits and ramp
       rotators of streams 1 to 3, stages 1 to 3 of streams 1 to 3, stages 4
       to 7 of every stream, and the write select

The accumulators stay on ``despread_clk`` beside the read registers, because
the worst paths into them start there, and a gate between the two would add
clock divergence to every one of those paths. Derotation loads the read
registers while despread is idle, so the accumulators' inputs are held off
instead. Their sample selects (``take_first`` and ``take_second``) are
registers, cleared whenever despread will not be busy in the next cycle, so
the accumulators' inputs hold at zero while despread is idle and no logic
level is added in front of the one-cycle loop. Stream 0's ramp phase can move
to ``despread_streams_clk``, because derotation drives stream 0's table from
its own phase register.


Denoise lane
------------

A lane transforms one chain of one stream at a time, X[k] = v_s[k, c]. The
transform to taps uses the inverse kernel exp(+j 2 pi n k / 512), so tap n is
delay n, and the transform back uses the forward kernel. Both are a four-step
16 x 32 decomposition with the index maps

::

   k = 32 k1 + k2      k1 = 0 .. 15,  k2 = 0 .. 31
   n = n1 + 16 n2      n1 = 0 .. 15,  n2 = 0 .. 31

so that n k mod 512 = 32 n1 k1 + n1 k2 + 16 n2 k2. The 16-point transforms
run over k1, the twiddle is W512 to the power n1 k2, and the 32-point
transforms run over k2.

Engines
~~~~~~~

sigma = +1 selects the inverse kernel and sigma = -1 the forward kernel. The
factor (sigma j)^m is exact. Indices in these definitions are local to one
transform.

::

   DFT16(x, sigma, s):   input k = 4a + b, output n = c + 4d      (a, b, c, d in 0..3)
     u[b][c] = sum over a of x[4a+b] (sigma j)^(a c)                 exact
     v[b][c] = u[b][c] Qc((sigma 64 b c) & 1023)                     exact
     y[c+4d] = sum over b of v[b][c] (sigma j)^(b d)                 exact
     out     = rescale(y, s)                                         s includes the 15 of Qc

   DFT8(z, sigma):       internal to DFT32, no rescale
     E[c'] = DFT4 of z0, z2, z4, z6 and O[c'] = DFT4 of z1, z3, z5, z7,
             exact, with factors (sigma j)^(a c'), c' = 0 .. 3
     for c = 0 .. 7, c' = c & 3:
       c even:  y[c] = E[c'] + (sigma j)^(c/2) O[c']
       c odd:   (cr + j ci) = sqrt2 exp(j sigma pi c / 4), cr and ci in {+1, -1}
                W = (cr + j ci) O[c']                                exact
                y[c] = E[c'] + ((23170 W_re + 16384) >> 15, (23170 W_im + 16384) >> 15)

   DFT32(x, sigma, s):   input k = 4a + b (a 0..7, b 0..3), output n = c + 8d (c 0..7, d 0..3)
     u[b][c] = DFT8(x[b], x[4+b], ..., x[28+b]; sigma)[c]
     v[b][c] = u[b][c] Qc((sigma 32 b c) & 1023)                     exact
     y[c+8d] = sum over b of v[b][c] (sigma j)^(b d)                 exact
     out     = rescale(y, s)

Passes
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 46 22 22

   * - pass
     - arithmetic
     - reads
     - writes
   * - F1
     - for each k2: a = DFT16(X[32 k1 + k2] over k1, +1, 15 + 4),
       A[n1][k2] = rot(a[n1], (2 n1 k2) & 1023, 15)
     - stream macro, 16 words of one k2 group (tone stride 32)
     - lane store, quads
   * - F2
     - for each n1: h[n2] = DFT32(A[n1][k2] over k2, +1, 15 + 5), then the
       window, which gives h'
     - lane store, row n1
     - the same row, in place
   * - I1
     - for each n1: b = DFT32(h' over n2, -1, 15),
       B[n1][k2] = rot(b[k2], (-2 n1 k2) & 1023, 15)
     - lane store, row n1
     - the same row, in place
   * - I2
     - for each k2: Y[32 k1 + k2] = DFT16(B[n1][k2] over n1, -1, 15)[k1]
     - lane store, column groups
     - stream macro, stream layout

The lane writes Y back to macro s in the stream layout, in place of X.

One engine does all four passes. It has four sample paths, and path b takes
the inputs 4a + b of a transform, one a cycle. A 32-point transform runs a
serial 8-point DFT over a on every path, multiplies path b by its W32 factor
and takes a 4-point DFT across the paths, which gives four outputs a cycle. In
the 16-point mode the four paths carry four interleaved transforms, one for
each k2 of a stream word. The kernel sign and the rescale travel with each
sample, so transforms of either direction follow each other without a gap. A
change from 32-point to 16-point transforms needs a gap of 3 cycles, and the
other way round 11.
The latency is 19 cycles for a 16-point transform and 17 for a 32-point one.
Transposers of 4 x 4 blocks in front of and behind the engine turn stream
words and quads into the engine's path order and back. Four W512 rotators,
each with its own phase table, apply the twiddles of F1 and I1 on the way to
the lane store. The window zeroes the taps at the engine's output in F2, so F2
and I1 are two passes of the engine with the window between them, and the
arithmetic is exactly that of the definitions above.

Rotator t takes sample t of every quad, so it only sees the phases 2 n1 k2
and -2 n1 k2 with k2 = 4m + t. These are multiples of 8 for t = 0, of 4 for
t = 2 and of 2 for t = 1 and 3, and they fold onto 17, 31 and 57 of the 129
octant angles. Each rotator's table (``lane_phase_table``, written by
``scripts/gen_lane_phase_table.py``) holds only those angles, with the Q15
values of the phase table, and gives exactly the phase table's cos and sin
for every phase its rotator sees. The unit bench compares the four tables with
the full one over all of these phases. In the same way path 2 of the engine
only meets even powers of W32, which fold onto the octant angles 0, 64 and 128,
and its multiplier has rows for those three alone.

The rotators work only in F1 and I1, so the four rotators and their phase
tables run on a clock of their own, gated by ``rotator_enable`` from
``lane_ctrl``. Like the other datapath controls, the enable is registered from
the timer of the next cycle. It is high from four cycles before the first
sample of F1 or I1 reaches the rotators (the three cycles by which the
phases lead the samples, and one to spare) until one cycle after the pass's
last rotated quad is written. The window mask stays on the lane's clock,
because its four keep registers must read 1 outside F2, where every tap is
kept.

The kit's flops have only an inverted output, and synthesis keeps the
polarity that the RTL gives a register, so a delay line of equal stages
would need an inverter behind every flop. The lines of the butterflies, of
the 8-point combine, of the transposers and of path 0's wait for the twiddles
therefore hold the complement in every other stage, and the lane store stages
its write data as the complement, so that those flops drive the macro pins
directly.

Each pass moves four samples a cycle for 128 cycles. Within a vector the
passes start at cycles 0 (F1), 141 (F2), 269 (I1) and 402 (I2), and the next
vector's F1 starts at cycle 558. F2 waits for the engine's change of size after
F1's last input, I1 follows F2 back to back, and I2 starts as soon as it can
read each column group after I1 has written it. The next F1 waits for I2's
last write, because both use the stream macro's single port. Every read,
write and select of a pass sits at a fixed offset from the pass start.

Window
~~~~~~

Tap n = n1 + 16 n2 is kept when ((n - start) & 511) < length and set to zero
otherwise, with start = WINDOW.START (0 to 511) and length = WINDOW.LENGTH
(1 to 512). For example start 0 and length 16 keep taps 0 to 15 (0 to 187.5
ns), start 500 and length 20 keep taps 500 to 511 and 0 to 7, which covers
energy that arrives before the timing point, and length 512 keeps every tap.
With L = 1, taps at delays 0 and 3 and the window [0, 16), both taps are kept.

Lane store
~~~~~~~~~~

The lane store is one 128x64 and two 64x64 two-clock macros, 16 kbit, exactly
one vector of 512 samples at 32 bits. Both ports of each macro are on the
lane's clock, each through a gate of its own that its enable opens (section
Memories). We keep it as 128 quads of four samples, quad q = 8 n1 + g holding
four samples of row n1. Samples 0 and 1 of a quad are in the 128x64 file at
address q, and samples 2 and 3 in one of the two 64x64 files, the first for
n1 < 8 and the second for n1 >= 8, at address q mod 64.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - samples of quad q = 8 n1 + g
     - macro
     - address
   * - 0 and 1
     - 128x64
     - q
   * - 2 and 3, n1 < 8
     - first 64x64
     - q
   * - 2 and 3, n1 >= 8
     - second 64x64
     - q - 64

A pass reads at most one quad and writes at most one quad a cycle, so each
macro's read port and write port move at most one word a cycle. F1 works
through the k2 groups g = 0 to 7 (k2 = 4g to 4g + 3). For group g it reads
stream addresses 16 k1 + 2g + c for k1 = 0 to 15 and writes quads (n1, g) for
n1 = 0 to 15. F2 and I1 read the eight quads of row n1 in eight cycles and write
them back in place. I2 reads column group g, quads (n1, g) for n1 = 0 to 15,
one a cycle, and writes stream addresses 16 k1 + 2g + c. The requests are
registered in front of the macros and the read data behind them.

Readout
-------

For tone group j = 0 to 127 the unit reads addresses 2j (chain 0) and 2j + 1
(chain 1) of every used stream macro, holds the eight words in bank j mod 2 of
two banks of four beat slots and sends four beats, one for each tone k = 4j + t:

::

   m_axis_tdata[32 (4c + s) + 31 : 32 (4c + s)] = packed sample of stream s, chain c, tone k
   m_axis_tlast = (k == 511)

Streams s >= L read as zero. The reads take two cycles of every four beats. A
group is read only while a bank is free for it, and a bank is freed when the
last beat of its group enters the output register, so the reads run up to one
group ahead of the output. The read requests follow a registered count of the
held banks, not ``m_axis_tready``. A stall of n cycles therefore costs n
cycles: after it, the next group is in its bank or arrives in time for its
beat 0, which goes straight from the arriving chain 1 word when the output is
free. The output protocol is specified in *chest ports and registers*.

From release 1.2 readout also forms the full-scale flag (STATUS.FULL_SCALE in
*chest ports and registers*). Every word at the registered read data of a
used stream macro is compared with -32768 and +32767 in each of its eight I
and Q values, and a hit sets the flag through one register a stream, placed
beside that stream's read data. Every word that reaches this stage is sent,
so the flag covers exactly the NDP's beats. We check there rather than at the beats, because the beat assembly
would then need a second copy in the ECO, and rather than at the output
register, whose ``m_axis_*`` paths have only the budget left by 285 ps of
output delay. The flag holds through the pass and clears when the next pass
starts, because the unit's clock is gated off outside readout.


Buffer layouts
--------------

The corner-turn buffer is four 256x128 single-port macros, 128 kbit, which is
exactly four symbols of 512 tones and two chains at 32 bits a sample.

.. list-table::
   :header-rows: 1
   :widths: 22 18 22 38

   * - phase
     - macro
     - address
     - word
   * - capture to despread
     - n, symbol n
     - a = 0 .. 255
     - tone 2a in [63:0], tone 2a + 1 in [127:64], each
       ``{ch1 Q, ch1 I, ch0 Q, ch0 I}``
   * - despread to readout
     - s, stream s
     - 2j + c, j = 0 .. 127
     - tone 4j + t of chain c in [32t + 31 : 32t], I low

Derotation writes its results back in the capture layout, and the lane
writes its results over the stream layout, so readout sees the same layout.

The buffer's port multiplexers give each macro to one owner at a time. The
sequencer's owner code selects capture, despread, the lane or readout. While
the code selects capture, the buffer picks the owner of each macro on its own.
A macro that the derotation unit reports active goes to that unit, and every
other macro goes to capture, which also reads macro 0 for the pilots. The
selects are registered, one-hot and one copy a macro, and follow the owner
code by one cycle, so the sequencer starts a unit one cycle after it hands
that unit the buffer. The lane drives one macro at a time, the one of the
stream it is working on.


Cycle budget
------------

NDP
~~~

The requirement is that an NDP completes within 6,200 cycles of its last
input tone, counted to the last output beat with the output always ready. It
is stated for two lanes, and we meet it with one. With LTF count 4 the
one lane takes all four stream pairs:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - step
     - data cycles
     - cycles, as built
   * - common phase of the last symbol
     - 14 iterations
     - 20
   * - derotation of the last symbol, 256 words at two cycles
     - 512
     - 524
   * - despread, 256 addresses at two cycles
     - 512
     - 527
   * - denoise, four stream pairs
     - 4 x 1,024
     - 4,468 (4 x 1,117)
   * - readout, 512 beats
     - 512
     - about 518
   * - total
     - 5,646
     - about 6,057

The bench's workload run measures 6,087 cycles for its worst NDP, which has LTF
count 4 (``FIGURE ndp_cycles``, commit 8c786e0). The 30 cycles above the sum
come from the handovers between the units and from the last derotation, which
at the full input rate starts some cycles after its phase is valid. The margin is 113 cycles, 1.8 % of the
budget, and it is a known risk. Every cycle added to the lane's vector costs
eight cycles of an NDP, so 15 more cycles a vector would miss the budget. With
L = 2 the lane takes two stream pairs and an NDP takes about 3,800 cycles.
NDP_CYCLES reports the measured figure.

Lane
~~~~

A lane must denoise one stream pair in at most 1,200 cycles, 600 a vector.
Four passes of 128 data cycles use 512 a vector. The passes overlap where the
engine and the stores allow it, and a vector takes 558 cycles:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - pass
     - start
     - data cycles
     - first read to first write
   * - F1: read stream words, DFT16, rotator, write quads
     - 0
     - 128
     - 32
   * - F2: read a row, DFT32, window, write the row
     - 141
     - 128
     - 23
   * - I1: read a row, DFT32, rotator, write the row
     - 269
     - 128
     - 27
   * - I2: read column groups, DFT16, write stream words
     - 402
     - 128
     - 28
   * - next vector
     - 558
     -
     -

A stream pair is two vectors, 1,116 cycles, and LANE_CYCLES counts 1,117,
because the last write of the pair shows one cycle later. The bench measures
1,117 (``FIGURE lane_cycles``, commit 8c786e0), a margin of 83 cycles.
LANE_CYCLES reports the longest stream pair of the last NDP.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - macro
     - count
     - use
   * - fakeram_256x128, single port, 16.72 x 84 um
     - 4
     - corner-turn buffer, macro k holds symbol k, then stream k
   * - fakeregfile_128x64, two clocks, 8.36 x 33.6 um
     - 1
     - lane store, samples 0 and 1 of every quad
   * - fakeregfile_64x64, two clocks, 8.36 x 28 um
     - 2
     - lane store, samples 2 and 3 of the quads of rows 0 to 7 and 8 to 15

With one lane there are seven macros, 6,367 um2 in all. Two lanes would give
the requirement's ten, 7,116 um2. Every macro sits behind a wrapper
(``ram_256x128``, ``regfile_128x64``, ``regfile_64x64``) with the LEF's pin
names, and the project writes its own behavioural models of all three, since
the kit's regfile models have the wrong ports. A read returns its data on the
macro output after the clock edge that took it. Macro inputs come
from registers through the buffer's owner select, and macro outputs go
straight into a register with no logic in front. Despread's write data
passes one more select, since its words are taken from the tone stages in
the write cycle rather than from a write register. The one exception is the lane's read return, which passes one AND-OR
level that selects the buffer macro the lane addressed. The 256x128 macro's
clock to output is 218 ps, 240 ps with a 10 % derate, which leaves about 420
ps of the 709 ps period (about 377 ps at 666 ps), after uncertainty and
setup, for the wire to the register. That register therefore sits in the channel beside the macro pins.
The macros' Liberty is a typical-only view, so every figure that rests on it
is an estimate.

Each wrapper also gates its macro's clock. The macro model charges power on
every edge of a clock pin, whether or not the macro is enabled, so every clock
pin has a gate of its own that passes only the edges of cycles in which that
port is used. The 256x128 macro's gate takes the chip enable, and each
register file has a gate on ``rclk`` with the read enable and one on ``wclk``
with the write enable. These enables are registers, reaching the gate through
at most the buffer's owner select, so the gate's enable path is short. The
macros have no reset, so unlike the gates in front of registers these enables
are not ORed with the reset. Their test enable is ``test_mode``. A simulation
check in every wrapper (``macro_gate_check``, left out of synthesis) asserts
that in functional mode every edge that the gate passes carries an access and
that no access is lost. It counts accesses on the wrapper's clock and edges on
the gated clock and compares the two counts at every falling edge.

The placement script moves each macro gate next to its clock pin, on the pin
side of the macro just outside its halo, before legalization. Left to the
placer, the gates of the lower buffer macros stood up to 28 um away in the
corridor.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - name
     - kind
     - value
   * - ``clk``
     - core clock, west edge
     - 709 ps at the 1.41 GHz grade, 666 ps at the 1.5 GHz grade; setup
       uncertainty 21 ps, hold 8 ps, at both
   * - ``pclk``
     - APB clock, north edge
     - 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - core reset, active low
     - three-stage synchronizer on ``clk``, assertion and release synchronous
   * - ``presetn``
     - APB reset, active low
     - three-stage synchronizer on ``pclk``, assertion and release synchronous
   * - ``func``
     - functional mode
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - scan shift, eight chains
     - ``test_mode`` = 1, ``scan_en`` = 1, ``clk`` and ``pclk`` from the
       tester at 100 MHz in phase

Every register with a reset uses a synchronous reset from its domain's
synchronizer, because the kit's scan flops have no asynchronous reset, and the
synchronizer flops have none either. Every register of a domain therefore
enters and leaves reset on the same edge. Datapath registers that are always
written before they are used have no reset. The enable of every clock gate
in front of registers is ORed with its domain's synchronized reset, so a gated
register still sees its reset. With ``test_mode`` high the synchronizers are
bypassed and both resets come straight from their pins, under the tester's
control. What each reset
does at the ports, and its minimum length of 20 ns, are specified in *chest
ports and registers*.

Start and done cross between the domains as four-phase request and
acknowledge pairs with two-stage synchronizers. The core's busy level and its
reset cross into ``pclk`` through two-stage synchronizers. The configuration
and the done results cross as held data, stable from before the request rises
until it is acknowledged. Every crossing path has a ``set_max_delay`` of one
core period, so held data settles within one core cycle, ahead of the
synchronized request, which takes at least two. The core samples the
configuration within five core cycles (3.5 ns) of the request's rise, less
than one ``pclk`` period, so no ``pclk`` edge after the request can reach the
sampled values.

The core's busy level is high from taking a start until the core sees its done
acknowledged. The APB side records a done when it sees the request, provided
its start handshake is idle, and it holds the acknowledge until it sees both
the request and the core's busy level low. BUSY is

::

   BUSY = busy_flag OR (core busy level AND NOT core reset seen AND NOT done acknowledge)

with the core's levels as the APB side sees them through the synchronizers.
The acknowledge masks the core's level from the cycle in which the done is
recorded until the level has fallen, so BUSY falls in the cycle in which DONE
is set. After an APB reset has cleared the busy flag, the core's level keeps
BUSY high until the running NDP's done is recorded. A format error can end an
NDP before the start handshake has finished, so the start handshake counts as
idle only once the APB side's start request is low and it sees the start
acknowledge low.

Two rules keep the handshakes whole across a core reset. The core takes a
start request only after it has seen the request line low once since its
reset ended, so a request still high from before the reset is never taken.
The done results (ERROR, DISCARDS, NDP_CYCLES, LANE_CYCLES and, from release
1.2, the full-scale flag) are held in registers without reset, so a done request that the APB side catches just as
a core reset begins still carries intact results. The core also raises a done
request only while it sees the previous acknowledge low.

The sequencer loads the done's full-scale bit from readout's flag when it
sends the done, and loads 0 when the NDP ended in a format error. Such an NDP
never runs readout, so readout's flag would still hold the previous NDP's
value. The bit is held with the other results through the done handshake, and
the APB side loads it into STATUS.FULL_SCALE with them on a recorded done. A
core-reset outcome loads none of them.

Clock gates (ICGx2_ASAP7_75t_R behind the ``clock_gate`` wrapper) sit in front
of every datapath unit, of the parts of despread and of the lane that work
only part of the time, and of every macro clock pin. The gates written in the
RTL are listed below. Every gate in front of registers also has the reset
ORed into its enable, which the table leaves out. Core control (``u_ctrl``)
and the reset synchronizers run on ``clk`` itself, and the APB registers on
``pclk``.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - gate
     - enable
     - clocks
   * - ``u_gate_capture``
     - ``capture_active``, which includes the first cycle after a core reset
     - capture
   * - ``u_gate_phase``
     - ``phase_active``
     - common phase and derotation control (``u_phase``, ``u_derotate``)
   * - ``u_gate_despread``
     - ``despread_active``, or ``rotate`` with ``phase_active``
     - ``despread_clk``, the part of despread that derotation borrows, with
       the accumulators (section Despread and cyclic-shift removal, Clock
       split)
   * - ``u_gate_despread_streams``
     - ``despread_active``
     - ``despread_streams_clk``, the rest of despread
   * - ``u_gate_readout``
     - ``readout_active``
     - readout
   * - ``u_gate_buffer``
     - ``buffer_active``
     - the buffer's owner selects and read-return select, and the four
       macro gates
   * - ``u_lane[0].u_gate``
     - ``lane_active``
     - the lane, with its rotator gate and its store's macro gates
   * - ``u_gate_rotators`` in the lane
     - ``rotator_enable``
     - the four W512 rotators and their phase tables
   * - ``u_gate`` in each ``ram_256x128`` (4)
     - chip enable
     - ``clk`` of the 256x128 macro
   * - ``u_read_gate`` in each register file wrapper (3)
     - read enable
     - ``rclk`` of the register file
   * - ``u_write_gate`` in each register file wrapper (3)
     - write enable
     - ``wclk`` of the register file

Synthesis infers more gates, one for each register bank with an enable of
four bits or more. The written gates take ``test_mode`` on their test enable,
so in test mode every clock runs and shift reaches every flop. The gates that
synthesis infers stand for the enables of their registers, so they get
``scan_en`` on their test enable when the scan flops are swapped in:
they open while the chains shift and gate as their enables say in every other
cycle, so the function in test mode is the function outside it. With
``test_mode`` there, every register behind them would load on every clock in
test mode, which the reset test's NDP in test mode showed on the netlist of
run T6 (sign-off's gate-level simulation of the routed netlist failed there,
while the synthesized netlist passed).

Scan
~~~~

Eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, hold every flop of both
domains. They are stitched by location after the first global placement,
following a space-filling curve over the core, and balanced to within a flop
or two, since the stages of a synchronizer stay together in order. The
``pclk`` flops form one block in the middle of a chain, and a lockup latch
follows the last flop before each change of clock, so every scan port stays
on ``clk``. Both clocks come from the tester in phase in shift, and the shift
mode's hold check covers the steps between domains. Macros are not in the
chains. The flop count and the chain length of the routed netlist are recorded
with run T2 in ``runs/``.

``scan_en`` reaches the scan flops and the clock gates that synthesis
infers through a buffer tree that the stitch builds: leaves of at most 32
loads on a BUFx4, each leaf a run of the chain order that also ends where its
bounding box would pass 30 um of half perimeter, branches of eight on a
BUFx8, and a BUFx12f at the port. ``test_mode`` has a tree of its own with
leaves of eight. Repair leaves both trees alone, since the nets are constant
in every timed mode.


Floorplan
---------

Outline
~~~~~~~

The outline is a 1.6:1 rectangle standing on its short edge, so the west and
east edges are the long ones. We size it from the cell area at 62 %
utilization, counting macros, as the floorplan tool does:

::

   core area = (cell area + macro area) / 0.62
   die       = core + 2.16 um (eight rows) on every side,  height = 1.6 x width

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - plan, two lanes
     - release 1.0 freeze, one lane (run T4)
     - recovered freeze, one lane (run T13)
   * - synthesized standard cells
     - 103,000
     - 111,247
     - 92,373
   * - cell area, scan flops counted
     - 12,540 um2
     - 17,553.8 um2
     - 15,056.3 um2
   * - macro area
     - 7,116 um2, ten macros
     - 6,367.0 um2, seven macros
     - 6,367.0 um2, seven macros
   * - core area
     - 31,710 um2
     - 38,626.6 um2
     - 34,574.0 um2
   * - core, width x height
     - 140.0 x 226.5 um
     - 154.494 x 250.020 um
     - 146.178 x 236.520 um
   * - die, width x height
     - 144.3 x 230.9 um
     - 158.814 x 254.340 um (1.601:1)
     - 150.498 x 240.840 um (1.600:1)
   * - utilization at the floorplan
     - 62 %
     - 61.9 %
     - 62.0 %
   * - standard-cell density outside the macros
     - 51 %
     - 54.4 %
     - 53.4 %
   * - worst setup slack at SS, placement (estimated wires)
     - above -35 ps (5 % of the period)
     - +2.4 ps
     - -34.0 ps
   * - global-route overflow
     - 0
     - 0
     - 0
   * - SLVT share of cells, routed
     - at most 32 %
     - 4.5 %
     - 10.6 %

The cell area per cell came out at 0.158 um2, not the planned 0.122 um2,
because every register is a scan flop and synthesis mixes three threshold
voltages, which is why the outline is larger than planned.

RTL freeze
~~~~~~~~~~

The recovered RTL is frozen at commit fb023f4, after the area recovery of
despread, derotation and the lane (*chest area recovery*). At that RTL, run
T13 synthesized 92,373 standard cells (17,503 registers) and seven macros,
placed 96,391 and routed 99,792, taps, fill and decap not counted. The
outline that 62 % starting utilization gives at 1.6:1 for those cells is
fixed from then on, and ``flow/floorplan.tcl`` writes it as numbers: core
146.178 x 236.520 um, die 150.498 x 240.840 um, with 2.16 um (eight rows)
between core and die on every side. The script still computes the
utilization of the netlist it is given at that outline and reports it,
beside the outline that the same rule would give that netlist.

Release 1.0 was frozen at commit 46fc978 with 111,247 standard cells on a
core of 154.494 x 250.020 um (die 158.814 x 254.340 um), and commit cef2d82
rebuilds it.

After freeze an RTL change needs a reason from a report, a review or a failing
test, and the commit that makes it names that reason.

Placement
~~~~~~~~~

The four buffer macros form a 2 x 2 array in the middle of the width, flush
with the south core edge. Macros 0 and 2 form the west column and 1 and 3 the
east column, with macros 0 and 1 in the upper row. The west column is
mirrored, so every buffer macro faces its pins into a central vertical
channel, where the four port multiplexers, their registers and the despread
unit sit. The channel is about a quarter of the core width (at least 20 um):
35.1 um at the recovered outline, whose core is 146.178 x 236.520 um. A
corridor of 21.6 um (80 rows, at least the 20 um it needs) between the two
rows carries the clock trunk and the input and output beats east and west, so
the tree does not detour around the array. The array is 2 x 84 + 21.6 = 189.6
um high, which leaves a strip of 46.9 um above it, and 2 x 16.72 + 35.1 =
68.5 um wide, which leaves 38.8 um on each side.

The recovered freeze's counts (run T13) set what each unit needs against the
room it is placed in. The areas below are the kit's cell sizes summed over the
synthesized netlist by unit, raised by the ratio of the floorplan's cell area
with scan flops to the synthesized one (15,056.3 against 13,780.3 um2, 1.093).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 28 14

   * - unit
     - cells
     - area
     - room
     - share
   * - despread
     - 38,263
     - 6,100 um2
     - the channel over the array's height, 35.1 x 189.6 = 6,655 um2
     - 92 %
   * - lane, with capture (1,430 cells, 290 um2)
     - 40,607
     - 6,620 um2
     - west of the array, 38.8 x 236.5 um less the three regfiles, about 8,440 um2
     - 78 %

Despread fills its channel, so it and the port multiplexers spill into the
corridor and the strip above the array, as placement shows. Every
macro has a 2.16 um halo.

The capture's packing and the readout's beat assembly sit in the channel, so
only a 64-bit beat crosses the west column and a 256-bit beat the east column,
both in the corridor. The lane lies west of the array beside the capture unit,
and the readout east of it. The lane's three regfile macros stand in a column
beside the west buffer column, from the upper row upwards, so the corridor
stays open, with their pins facing the lane's logic. The lane reaches one
buffer macro at a time, through the port multiplexers in the channel, over one
128-bit read bus and one 128-bit write bus. These buses cross the west macro
column on M6, between the M6 straps, because M1 to M4 are blocked over the
macros. The APB registers, the synchronizers and the sequencer lie in the
strip above the array, next to the north pins, and the lane may spill into the
strip's west end. Macros stay upright, since their pins are horizontal M4
stubs on one edge. Signal and clock routing uses M1 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - edge
     - pins
     - count
   * - west
     - ``clk``, ``rst_n`` and ``s_axis_*``
     - 71
   * - east
     - ``m_axis_*``
     - 259
   * - north
     - APB, ``irq``, ``pclk``, ``presetn``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 98
   * - south
     - none
     - 0

West and east pins are on M4 and north pins on M5. The ``clk`` pin sits at the
corridor's height, where the trunk starts. Every signal pin stands where the
hand-off LEF has it: the floorplan places the pins from ``flow/pin_table.tcl``,
which ``scripts/pin_table.py`` writes from ``views/chest.lef``, so a new layout
keeps the pins that the SoC abuts and routes to, and the floorplan check holds
the placed design to the table. The 259 east wires take about 35 %
of the corridor's 745 M4 and M6 tracks.


Clock tree
----------

The tree starts at the west pin and runs east along the corridor, with LVT
buffers and wires estimated on M5 and M6, and branches north and south into
the lane, the channel and the strip. The macros' clock pins hang on the
register tree, not on a tree of their own, each behind its own gate, which is
placed beside the pin (section Memories). The targets are an insertion delay
of at most 380 ps and a skew of at most 60 ps over every register and macro
clock pin, because the receive FFT and the report engine run on this clock
and their port budgets assume balanced trees. A project script measures both
on every routed run.

The longest path runs about 290 um from the pin to the north-east corner at
the recovered outline (146 um east and 142 um north). As
an estimate for the plan, that needs about six trunk stages and four levels of
branching, gating and leaf buffers, at about 30 ps each at SS, some 300 ps
against the 380 ps limit. The corridor exists so the tree need not detour
around the array.

The ``pclk`` tree is small and local to the strip. In shift both clocks run at
100 MHz from the tester.


Power grid
----------

The block's grid ends on M7. M8 and M9 carry the SoC's grid, whose M8 straps
land on the block's M7 straps, the block's supply pins. The static drop is
analysed with ideal sources at those landings, at the M8 pitch given in the
integration notes, and the limit is 3 % per rail, 18.9 mV at 0.63 V.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 26 34

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
     - where
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.27 um, every row
     - rails on the standard-cell rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, 2.7 um over the regfiles
     - whole core, and over every macro to its M4 supply stripes
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um, 10.8 um over the buffer columns
     - whole core, buffer macro columns included
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - whole core, supply pins

For planning we take 25 mW for the logic, an estimate until the workload gives
activity, over the 24,600 um2 outside the macros at the planned outline. That is 1.6 uA/um2 at
0.63 V, and we size the grid for 5 uA/um2, three times that, to cover the
despread channel. The buffer macros draw 4.5 uA/um2 at their 4 mW and the
regfiles up to 13.6 uA/um2 at their 2 mW. A strap fed at both ends drops
R' i' L^2 / 8 at its middle, with i' the current it collects per um, R' its
resistance per um from the kit's layer resistances and L the feed spacing:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - segment
     - feed spacing
     - drop, estimate
   * - M1 and M2 rails to M5
     - 5.4 um
     - 0.1 mV
   * - M5 to M6
     - 5.4 um
     - 0.4 mV
   * - M6 to M7
     - 10.8 um
     - 0.5 mV
   * - M7 to the M8 landings
     - 20 um
     - 2.0 mV
   * - total
     -
     - about 3 mV of 18.9 mV
   * - M5 to M6 over a buffer macro
     - 10.8 um
     - 1.4 mV
   * - M5 to M6 over a regfile, M5 at 2.7 um
     - 5.4 um
     - 0.5 mV

The M6 straps cross the buffer columns at a regular pitch of 10.8 um, twice
the core pitch. Without them a lower buffer macro would draw its supply
through its M5 straps alone, fed from the corridor at one end, 84 um away.
Such a strap drops R' i' L^2 / 2, about 330 mV at the macro's density, 17
times the limit. The gaps between the M6 straps over a buffer column hold
about 156 tracks each, about 1,100 over one macro, and the lane's buses need
about 270 of them.

The sign-off run's IR analysis, with the workload's activity and 4 mW per
256x128 macro and 2 mW per two-clock macro, confirms or replaces these
figures.


Size
----

Complex products use three real multipliers each, the lane's engine uses
constant multipliers for its W16 and W32 factors, and four W512 rotators serve
F1 and I1. The control figure includes the 512-bit LTF sign table on both
sides of the crossing.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - unit
     - planned cells
     - run T1, two lanes
     - run T4, one lane, release 1.0 freeze
     - run T13, one lane, recovered freeze
   * - capture
     - 6,000 with the common phase
     - 1,442
     - 1,435
     - 1,430
   * - common phase
     -
     - 3,449
     - 3,826
     - 3,835
   * - derotation (2 complex rotators in run T4, despread's from run T13)
     -
     - in despread
     - 7,055
     - 198
   * - buffer ports
     - 3,000
     - not counted apart
     - 68
     - 67
   * - despread (8 complex rotators, 16 complex accumulators)
     - 32,000
     - 72,643
     - 43,283
     - 38,263
   * - denoise lane (one engine, 4 W512 rotators, 2 transposers), each
     - 26,000
     - 45,322
     - 45,814
     - 39,177
   * - readout
     - 5,000
     - 3,235
     - 3,269
     - 3,242
   * - control, APB, synchronizers, clock gates and top-level logic
     - 5,000
     - 4,511
     - 6,497
     - 6,161
   * - whole block
     - 103,000 with two lanes
     - 177,800
     - 111,247
     - 92,373

The last two columns count the standard cells of each unit in the flat
synthesized netlists of runs T4 and T13, by the instance path that synthesis
keeps.
Every cell count in this specification is of standard cells, with the macros
left out, as sign-off counts them (its ``synth_cells``). Synthesis's own
report counts every instance, the macros too, so it gives 111,254 for the
same netlist, seven more. Run T1 synthesized the whole block with two lanes
and gave 177,800 standard cells beside its ten macros. In that run despread had 16 complex rotators, eight of them for
the derotation, and each lane had one 16-point and two 32-point engines. We then moved the derotation
into the in-place pass, let one engine serve all four passes of the lane and
rebuilt the rotator with fewer registers.

The plan keeps two lanes only up to 110,000 synthesized cells, the most that
sign-off fits on this machine, and sets ``LANES`` to 1 above that. Despread,
derotation and two lanes alone would come to about 131,900 cells, so
``LANES`` is 1 and the block has seven macros. The requirement's size is about
80,000 cells with ten macros, which only two lanes would give. Run T4 records
the whole block's count at the release 1.0 freeze.

The area recovery after release 1.0 (*chest area recovery*) moved
derotation onto despread's stream 0 datapath, narrowed the P sums and ramp
rotators to 18 bits, dropped registers of despread's tone pipeline and write
words, gave each lane rotator a table of its own phases, formed the combine
stage's 23170 x in its rounding stage and alternated the polarity of the
lane's delay lines. Despread and derotation fell to 38,461 cells, within
their budget of 42,000, and the lane to 39,177, above its budget of 34,000.
Run T13 records the whole block's count at the recovered freeze, 92,373, and
the outline is fixed from it. Two lanes would still come to more than
sign-off fits.

Verification
------------

The specification and the model come before the RTL, and the testbench is
written from the specification alone, independently of the RTL.

Model
~~~~~

``model/chest_model`` implements every rule of this document. Its tests,
``tests/test_model.py``, check the primitives and the phase table against
their definitions, the DFT engines and the lane against floating point, and
the review's cases, among them the flat channel at the pilots and the two
taps at delays 0 and 3. ``scripts/gen_cases.py`` draws the
bench cases from a transmitted NDP through a known channel, with a random LTF
sign table, a cyclic shift per stream, a common phase per symbol, the P
mapping, the single-stream pilot mapping and noise, quantized to 16 bits, and
writes them to ``tests/cases/<case>/``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - file
     - content
   * - count.hex
     - one line, the number of NDPs in the case
   * - ndp.hex
     - 32 lines of 8 hex digits per NDP: LTF_COUNT, CSD0 to CSD3, WINDOW,
       LTF_SIGN0 to LTF_SIGN15 (register formats), the number of input beats,
       the number of output beats (512), then eight zero lines
   * - in.hex
     - one line per input beat, 17 hex digits,
       ``{1'b0, tlast, tuser[1:0], tdata[63:0]}``, NDPs in order
   * - out.hex
     - one line per expected output beat, 65 hex digits,
       ``{3'b0, tlast, tdata[255:0]}``, NDPs in order

The cases are ltf1, ltf2, ltf4, window (length 1, length 512 and a wrapping
start), twotap (taps at delays 0 and 3, short window), flat (a flat channel
of 1 on four streams), streams (a different channel on each stream) and
workload (six back-to-back NDPs of random configuration). Release 1.2
adds full_scale and near_full_scale, NDPs at each LTF count just above and
just below full scale, which ``scripts/gen_full_scale_cases.py`` writes with
the model. The testbench's full-scale tests that run them are described in
*Top-level testbench*, section Full-scale flag.

Testbench
~~~~~~~~~

The self-checking top-level testbench in ``tb/`` compares every output beat
with the case's expected beat and checks every register read. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - test=workload
     - the workload case back to back with ``m_axis_tready`` held high,
       printing ``FIGURE ndp_cycles N`` (worst NDP) and
       ``FIGURE lane_cycles N`` (from LANE_CYCLES), held to 6,200 and 1,200
   * - test=ltf
     - cases ltf1, ltf2 and ltf4, unused streams zero
   * - test=window
     - case window, after a power-up from a random start with both resets
       together
   * - test=twotap
     - case twotap, both taps kept, after a power-up from a random start with
       the core reset first
   * - test=pilots
     - cases flat and streams, every pilot tone compared, after a power-up
       from a random start with the APB reset first
   * - test=backpressure
     - random gaps in ``s_axis_tvalid`` and long and random stalls of
       ``m_axis_tready``, data unchanged
   * - test=format
     - extra symbols, a wrong symbol index, early and missing ``tlast``, a
       truncated NDP (the kept beat), a one-beat packet, each followed by a
       correct NDP, with ERROR and DISCARDS checked
   * - test=apb
     - reset values, every register, every ``pslverr`` refusal, START while
       the core is in reset, a write clearing PENDING swept across the
       recording of a done
   * - test=resets
     - from a random start state, each reset alone and both together at
       20 ns, in mid-traffic and in
       every phase of an NDP, a core reset swept over every cycle of the start
       and done handshakes, a core reset during long backpressure, an APB reset
       during a running NDP, an APB reset swept over every pclk cycle of the
       start handshake, and an access or beat in the first cycle after each
       reset ends
   * - test=derotation
     - LTF counts 2 and 4 with long gaps among tones 501 to 511 of every
       symbol, both paced at one beat every three cycles, and a START in the
       first cycle after DONE (after a paced NDP, a full-rate NDP, a
       ``tlast`` on tone 501 and a format error during derotation), each NDP
       compared beat by beat
   * - test=random_start
     - a power-up from a random start (both resets, or the core reset alone
       first), an NDP whose first tone waits at the core reset's release,
       then an NDP of LTF count 2

Unit benches in ``tests/unit/`` check the units against the model's
intermediate results:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - folder
     - units and results
   * - ``front``
     - capture image, phases and readout beats
   * - ``despread``
     - the rotator arithmetic, the derotated image and the despread image
   * - ``lane``
     - the transform engine in each kind of transform, the lane's output
       for each LTF count and the window's edge cases, and the rotator
       clock's edges in every vector
   * - ``ctrl``
     - the APB registers, both crossings and the sequencer, with stub units
       and a synchronizer model of random latency
   * - ``macro_gates``
     - the three memory wrappers with random enables, against reference
       arrays, with the gate checks on, and in test mode
   * - ``split_gate``
     - the block with a format error while derotation works, then START:
       the borrowed datapath held, no edge of the second despread clock, and
       the next NDP exact

Other simulations
~~~~~~~~~~~~~~~~~

A four-state reset simulation starts from all-unknown state with
``m_axis_tready`` low, applies both resets at their minimum length, and
checks that no control output (``s_axis_tready``, ``m_axis_tvalid``,
``m_axis_tlast``, ``pready``, ``pslverr``, ``irq``) is unknown after reset. A
scan shift simulation shifts a pattern through every chain of the netlist.

Sign-off
~~~~~~~~

Sign-off is ``signoff run signoff/chest.toml`` with the modes ``func`` and
``shift`` at the kit's corners. It runs the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, timing,
the electrical checks, the layout checks and the static IR drop. Project
scripts cover the rest: the clock tree's insertion delay and skew over every
register and macro clock pin, the despread loop's worst slack, the macro
clock gates' distance and enable setup, the SLVT share
(at most 32 % of cells), the IR-drop sources, the scan shift simulation, the
four-state reset simulation, and a floorplan check in CI of utilization,
keep-outs, pin sides, macro orientation, chains and routing layers. Each has a
make target and was seen to fail once on a bad input, as *Project checks*
describes. The run table and the records of decisive runs are in ``runs/``.

Between routing and the final views a hold ECO stage works on the routed
database. Sign-off times one corner at a time, and the port budgets then
follow the mean clock arrival at that corner; the earlier stages time both
corners in one session, where the budgets follow another register, and read
input paths up to 12 ps better in hold than sign-off did (run T8). The stage
loads the fast corner alone, times both modes on the extracted wires, puts a
delay cell in front of every data pin with less than 8 ps of hold slack,
legalizes and routes the change, and fails if any hold miss is left.
