chest ports and registers
=========================

Software configures an NDP over the APB and writes START, and the block
captures the next NDP that arrives on the input stream. When the NDP's last
matrix has left on the output stream, the block records a done with its
results and raises the interrupt. The arithmetic behind the output beats is
given in the *chest specification*.


Ports
-----

Every output comes from a register, and no path runs from an input port to an
output port without one.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - name
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 709 ps
   * - ``rst_n``
     - in
     - 1
     - none, synchronized to ``clk``
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk``
     - one tone of both chains, ``{ch1 Q, ch1 I, ch0 Q, ch0 I}``, ch0 I in
       [15:0], 16-bit two's complement
   * - ``s_axis_tuser``
     - in
     - 2
     - ``clk``
     - LTF symbol index
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - high on tone 511 of every symbol
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - beat accepted
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - one tone's 2x4 matrix, stream s and chain c in
       [32(4c + s) + 31 : 32(4c + s)], I in the low half
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - high on tone 511
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - beat accepted
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 5 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - none, synchronized to ``pclk``
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``paddr``
     - in
     - 8
     - ``pclk``
     - byte address
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - read data, zero outside a read's completing cycle
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - access refused, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - done interrupt, IRQ.PENDING and IRQ.ENABLE, active high level
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan shift, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - tester clock
     - 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     - tester clock
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - tester clock
     - chain outputs


Input stream
------------

The input follows the AMBA 4 AXI4-Stream Protocol Specification without TKEEP,
TSTRB, TID or TDEST. A beat transfers in a cycle in which ``s_axis_tvalid``
and ``s_axis_tready`` are both high. While a capture is armed or runs, the
block takes one beat a cycle and never stalls the input. At other times it
takes at most one beat every two cycles. It allows any gaps in
``s_axis_tvalid``. Its input stage holds up to two beats, so a beat that
transfers in the cycle in which ``s_axis_tready`` falls is kept in order, not
lost.

NDP start
~~~~~~~~~

A beat starts an NDP when its symbol index is 0 and either it is the first
beat after a core reset or the beat consumed before it had ``tlast``. A beat
is consumed when a capture takes it or when it is discarded. A held beat is
not consumed until a capture takes it.

Capture
~~~~~~~

While no capture runs, a beat that starts an NDP is held in the input stage,
and ``s_axis_tready`` stays low until a capture takes it. Every other beat is
discarded, which means it transfers, is counted in DISCARDS and is dropped. An
accepted START arms a capture. The armed capture takes the held beat, or the
next beat that starts an NDP, as tone 0 of symbol 0. It then expects exactly
LTF_COUNT symbols of 512 beats, with symbol index n on every beat of symbol n,
and ``tlast`` on tone 511 and on no other beat. After tone 511 of the last
symbol the capture ends, and later beats follow the rules above until the next
START.

Format error
~~~~~~~~~~~~

A beat that disagrees with its expected position, by its symbol index or its
``tlast``, ends the NDP at once with ERROR = 1 (format), a done and the
interrupt. The NDP sends no output beats. The disagreeing beat is then treated
as follows:

* If it starts an NDP, it stays held in the input stage and becomes tone 0 of
  the next armed capture. This keeps the first beat of a good NDP that
  follows a truncated one.
* If it is the capture's own first beat (a one-beat packet, with ``tlast`` on
  tone 0), it is discarded, because holding it would fail every later
  capture in the same way.
* Otherwise it is discarded.

A discarded disagreeing beat counts in the DISCARDS of the NDP that it ends.

Examples:

* LTF_COUNT is 4 and the FFT sends an NDP of two symbols and then a good NDP.
  The good NDP's first beat arrives where symbol 2 is expected, disagrees and
  starts an NDP, so it is kept. After the next START the good NDP is captured
  whole.
* LTF_COUNT is 2 and the FFT sends four symbols. The capture ends after
  symbol 1 and the NDP completes normally. The 1,024 beats of symbols 2 and 3
  do not start an NDP and are discarded.
* A symbol is cut short without ``tlast`` and a new NDP follows at once. The
  new NDP's first beat disagrees but does not follow a ``tlast``, so it is
  discarded, and so is the rest of that NDP up to its first ``tlast``. The
  next NDP after it is captured normally.

DISCARDS counts the beats discarded since the previous done was raised or the
last core reset, and is reported with the next done. Between core resets, the
counts of consecutive dones add up to every discarded beat. A run of discards
that spans the raising of a done is split between the two by the cycle in
which the done is raised.


Output stream
-------------

The output follows the AMBA 4 AXI4-Stream Protocol Specification without
TKEEP, TSTRB, TID, TDEST or TUSER. An NDP that completes without error sends
exactly 512 beats, tones 0 to 511, with ``m_axis_tlast`` on tone 511. Once
``m_axis_tvalid`` is high, it stays high with ``m_axis_tdata`` and
``m_axis_tlast`` stable until the beat transfers, except at a core reset. The
block sends one beat a cycle while ``m_axis_tready`` is high, and a low
``m_axis_tready`` stalls the readout for as long as it lasts, without loss.
The done is raised only after the last beat has transferred.
``m_axis_tdata`` is undefined while ``m_axis_tvalid`` is low.


APB
---

The APB follows the AMBA APB Protocol Specification with ``pready`` and
``pslverr``, without ``pstrb`` or ``pprot``. Every access completes in its
first access cycle, since ``pready``, ``prdata`` and ``pslverr`` are loaded at
the end of the setup phase. The only wait states follow an APB reset (see
Resets). Registers are 32 bits at word addresses. Unused bits read as zero and
ignore writes.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 44 16 16

   * - address
     - name
     - fields
     - reset
     - access
   * - 0x00
     - CTRL
     - [0] START, write 1 to start an NDP
     - 0x0000_0000
     - write 1, reads 0
   * - 0x04
     - STATUS
     - [0] BUSY, [1] DONE, [3:2] ERROR (0 none, 1 format, 2 core reset),
       [4] FULL_SCALE (from release 1.2), [31:16] DISCARDS
     - 0x0000_0000
     - read only
   * - 0x08
     - IRQ
     - [0] PENDING, [1] ENABLE
     - 0x0000_0000
     - PENDING write 1 to clear, ENABLE read-write
   * - 0x0C
     - LTF_COUNT
     - [2:0] COUNT, 1, 2 or 4 for a START
     - 0x0000_0001
     - read-write, configuration
   * - 0x10, 0x14, 0x18, 0x1C
     - CSD0 to CSD3
     - [9:0] STEP, phase step per tone of stream s in units of 2 pi / 1024
     - 0x0000_0000
     - read-write, configuration
   * - 0x20
     - WINDOW
     - [8:0] START, first kept tap, [25:16] LENGTH, 1 to 512 taps
     - 0x0200_0000
     - read-write, configuration
   * - 0x24
     - NDP_CYCLES
     - [23:0] cycles of the last NDP
     - 0x0000_0000
     - read only
   * - 0x28
     - LANE_CYCLES
     - [15:0] longest stream pair of the last NDP
     - 0x0000_0000
     - read only
   * - 0x2C
     - ID
     - [31:4] 0x4348_010, [3:0] LANES (1)
     - 0x4348_0100 plus LANES (0x4348_0101)
     - read only
   * - 0x40 + 4i, i = 0 .. 15
     - LTF_SIGN0 to LTF_SIGN15
     - bit b is tone 32i + b, 1 where the tone's known LTF value is -1
     - 0x0000_0000
     - read-write, configuration

Every other address (0x30 to 0x3C and 0x80 to 0xFC) is unmapped.

BUSY is high from an accepted START until its done is recorded, and falls in
the cycle in which DONE is set. It combines the APB side's busy flag, which an
accepted START sets and a recorded done or core-reset outcome clears, with the
core's busy level and reset as the APB side sees them through synchronizers:

::

   BUSY = busy_flag OR (core busy level AND NOT core reset seen AND NOT done acknowledge)

The core's busy level stays high until the core sees its done acknowledged,
and the APB side holds the acknowledge until it sees both the done request and
the core's busy level low, so the acknowledge masks the level from the cycle
in which the done is recorded. After an APB reset the core's busy level keeps
BUSY high until the running NDP's done is recorded, so a START is never
accepted between the end of an NDP and the record of its done. An accepted
START clears DONE and ERROR, and a recorded done sets DONE. ERROR, DISCARDS,
NDP_CYCLES and LANE_CYCLES otherwise keep the values of the last recorded done
until the next one replaces them.

NDP_CYCLES is the number of ``clk`` cycles from the transfer of the capture's
last beat to the transfer of the last output beat, the difference of the two
cycles' numbers. LANE_CYCLES is the largest number of ``clk`` cycles that one
lane took for one stream pair (both chains), counted in the same way from the
cycle in which it starts the pair's first pass to the cycle of its last write
for the pair. Both saturate at their maximum, as does DISCARDS, and both are 0
after an NDP that ends in a format error. A core-reset outcome leaves DISCARDS,
NDP_CYCLES and LANE_CYCLES unchanged.

Full-scale flag
~~~~~~~~~~~~~~~

FULL_SCALE tells software that the last NDP's estimate was clipped, so that
the firmware can lower the receive gain for the next sounding. A recorded done
with ERROR 0 sets it to 1 when at least one I or Q value in the NDP's 512
output beats is -32768 or +32767, and to 0 otherwise. Streams beyond LTF_COUNT
read as zero in every beat and never set it. A done with ERROR 1 loads 0,
because that NDP sent no beats. A core-reset outcome alone leaves the flag
unchanged, as it leaves NDP_CYCLES, and an accepted START does not clear it.
An APB reset clears it. The flag is loaded in the same cycle as DONE and
ERROR, so one STATUS read always returns all three from the same outcome.

FULL_SCALE exists from release 1.2 on. In releases 1.0 and 1.1 bit 4 of
STATUS reads 0, and ID is the same in all three.

For example, an NDP of LTF count 2 with -32768 in the Q value of stream 1,
chain 0 at tone 300, and with nothing discarded, ends with STATUS
0x0000_0012 (DONE and FULL_SCALE). The START of the next NDP gives
0x0000_0011 while it runs. If that NDP then ends with a format error, STATUS
reads 0x0000_0006 plus its DISCARDS, with FULL_SCALE 0. If a core reset ends
it instead, even in mid-readout, STATUS reads 0x0000_001A, with FULL_SCALE
still 1 from the NDP before.

PENDING is set whenever a done is recorded, whatever its ERROR. ``irq`` is
PENDING and ENABLE, from a register. A write to IRQ sets ENABLE from bit 1 and
clears PENDING when bit 0 is 1, so software writes ENABLE back when it clears.

Refusals
~~~~~~~~

A refused access completes with ``pslverr`` high and changes nothing. A
refused read returns 0. The table lists every refusal.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - access
     - refused when
   * - write to CTRL with START = 1
     - LTF_COUNT is not 1, 2 or 4
   * - write to CTRL with START = 1
     - BUSY is high
   * - write to CTRL with START = 1
     - the APB side sees the core in reset
   * - write to LTF_COUNT, CSD0 to CSD3, WINDOW or LTF_SIGN0 to LTF_SIGN15
     - BUSY is high
   * - write to WINDOW
     - LENGTH is 0 or above 512
   * - write to STATUS, NDP_CYCLES, LANE_CYCLES or ID
     - always
   * - read or write of an unmapped address
     - always
   * - read or write with ``paddr[1:0]`` other than 0
     - always

A write to CTRL with START = 0 and a write to IRQ are never refused.
LTF_COUNT stores any 3-bit value, and only START checks it.


Start and done
--------------

A START crosses to the core as a four-phase request and acknowledge. The core
samples the whole configuration (LTF_COUNT, CSD0 to CSD3, WINDOW and the LTF
sign table) when it sees the request, arms the capture and stays busy until
its done is acknowledged. Configuration writes are refused while BUSY is high,
so an NDP always runs with the configuration present when its START was
accepted.

The core raises a done after the last output beat's transfer (ERROR 0), or at
the beat that ends a capture with a format error (ERROR 1). The done crosses
back as a four-phase request and acknowledge, carrying ERROR, DISCARDS,
NDP_CYCLES, LANE_CYCLES and, from release 1.2, the full-scale flag. The APB side records it by setting DONE and
PENDING, loading the results and clearing BUSY. A core reset during an NDP
gives the third outcome, ERROR 2 (see Resets).

The APB side records a done only once its start handshake is idle, which
means that its start request is low and it sees the start acknowledge low. It
then raises the done acknowledge and holds it until it sees both the done
request and the core's busy level low. The core takes a new start request only after it has seen the done
acknowledge fall, so a START accepted right after DONE waits in the start
handshake until the done handshake has finished.


Resets
------

Each reset pin goes through a three-stage synchronizer on its own clock, and
both its assertion and its release are synchronous. Every register of a domain
therefore enters reset on the same edge, three to four cycles after the pin
falls, and leaves it on the same edge, three to four cycles after the pin
rises. Both clocks must run continuously. With ``test_mode`` high the
synchronizers are bypassed and the reset comes straight from the pin.

While its domain is in reset, ``s_axis_tready``, ``m_axis_tvalid`` and
``m_axis_tlast`` (core) and ``pready``, ``pslverr``, ``prdata`` and ``irq``
(APB) are low, so no port accepts or offers a transfer. After the APB side
leaves reset, three to four ``pclk`` cycles after ``presetn`` rises,
``pready`` stays low for four more ``pclk`` cycles, so that the synchronized
core levels (busy, reset and the done request) are valid before the first
access. An access that arrives in the first cycle after the reset waits and
completes within ten ``pclk`` cycles of the release. ``s_axis_tready`` can
rise within five ``clk`` cycles of the release of ``rst_n``.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay asserted for at least 20 ns, four ``pclk`` periods. The
longest need is the APB side's view of a core reset, which records the
outcome of the NDP that the reset ends and refuses START meanwhile. The core's
reset level reaches a two-stage synchronizer on ``pclk`` through a crossing
path of at most one core period. The synchronizer is certain to catch a level
that covers one ``pclk`` edge with setup and hold met, so the level must last
longer than one ``pclk`` period plus the crossing delay, about 5.7 ns. At
20 ns the APB side sees the core in reset for at least three ``pclk`` cycles.
``presetn`` needs the same 5.7 ns to be caught by its own synchronizer, and
it clears the APB side in one edge after that. The core's own pipeline and
handshake side clear on one ``clk`` edge, and 20 ns is 28 ``clk`` cycles. A
shorter reset is outside this specification.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset returns the whole core to idle. The buffer's contents are not
cleared and are never read before they are written again. A held input beat is
lost, uncounted, and the first beat after the reset starts an NDP if its
symbol index is 0. A running readout stops, and ``m_axis_tvalid`` falls
without a ``tlast`` beat. The APB registers keep their values, including the
configuration. When the APB side sees the core in reset and an NDP is busy (a
START accepted and not yet done), it records ERROR = 2, DONE and PENDING,
raises ``irq`` if ENABLE is set, clears BUSY and drops its start request. If a
done request is seen in the same ``pclk`` cycle, both are taken. DISCARDS,
NDP_CYCLES, LANE_CYCLES and FULL_SCALE are then loaded from the done, and
ERROR reads 2. START is refused while the APB side sees the core in reset.

A beat with symbol index 0 counts as an NDP start after a core reset even
inside an NDP that the FFT began before the reset. If software starts again
at once, such a capture ends in a format error at the FFT's next ``tlast``,
and the NDP after it is captured normally.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns every register to its reset value and the APB side of
both handshakes to idle. A running NDP finishes with the configuration it
sampled. So does one whose START was accepted just before the reset, because
its request stays high for at least one ``pclk`` period, long enough for the
core to take it. BUSY reads 1 through the synchronized core busy level until
its done is recorded. The done is recorded after the reset (DONE, PENDING and
the results), but ``irq`` stays low until software sets ENABLE again. A done that was recorded before the
reset is lost with the registers and is not recorded again. The input and
output streams are not affected.

Both resets
~~~~~~~~~~~

When both resets are asserted with overlapping intervals, every register and
handshake returns to its reset value, no completion is recorded, and the first
beat after the reset starts an NDP if its symbol index is 0. If the APB reset
ends first, START is refused until the APB side sees the core out of reset.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - configuration write in the access after START
     - refused, because BUSY is set in the cycle that accepts START. The core
       samples the configuration that START saw.
   * - START during readout, or any other phase
     - refused while BUSY is high. The running NDP is not affected.
   * - START while the APB side sees the core in reset
     - refused.
   * - START in the cycle after DONE is set
     - accepted, because BUSY fell with DONE. The core takes the start once
       it has seen the done acknowledge fall.
   * - ``m_axis_tready`` low during the last beats
     - the done waits for the last beat's transfer, so BUSY stays high and
       NDP_CYCLES includes the stall. A stall that never ends keeps the block
       busy until a core reset, which records ERROR = 2.
   * - a done recorded in the cycle of a write that clears PENDING
     - PENDING stays set.
   * - a beat that starts an NDP, before or after START
     - the same capture either way. The order is free.
   * - core reset during the start handshake, from START's acceptance until
       the NDP runs
     - ERROR = 2, DONE, PENDING and the interrupt, always. The NDP does not
       run, even if the core had taken the request, and a request still high
       when the core leaves reset is never taken.
   * - core reset during a running NDP
     - ERROR = 2, DONE, PENDING and the interrupt. The output may end without
       ``tlast``.
   * - core reset during the done handshake
     - exactly one completion is recorded, either the NDP's own (ERROR 0 or 1
       with its results) when the APB side saw the done request first, or
       ERROR = 2. The order is free, and the results are intact in both.
   * - APB reset during the start handshake
     - the NDP runs with the configuration it sampled, and its done is
       recorded after the reset.
   * - APB reset alone during a running NDP
     - the NDP finishes, BUSY stays high meanwhile, and START is refused
       until its done is recorded (DONE, PENDING, ``irq`` only once ENABLE is
       set again).
   * - APB reset during the done handshake
     - the done is recorded once after the reset, unless it was recorded
       before it.
   * - core reset after an APB reset, while the NDP still runs
     - the NDP ends and no completion is recorded, because the APB reset
       forgot the START. BUSY falls.
   * - APB access pending when ``presetn`` is asserted
     - it waits and completes after the reset, as an access that arrives
       then.
   * - core reset while a beat is held in the input stage
     - the beat is lost and not counted.
