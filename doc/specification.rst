Oleander-PCM specification
==========================

Oleander-PCM is the downstream half of a V.90 server modem for 480 calls. The
host sends each call's data frames over a byte bus, the chip turns every frame
into six mu-law octets with spectral shaping, and the octets leave on four TDM
backplane highways of 120 calls each. It is a full chip on IHP SG13G2 in a
64-pad QFN, clocked at 102.4 MHz, with eight 1024x64 single-port banks that
hold the call records and two 1024x32 two-port macros that buffer the playout.

What is seen at the pins and registers is in :doc:`interface`. This document
describes how the chip does it: the units, the arithmetic of a lane, the record
layout, the crossbar pipeline, the playout window, clocks, resets and modes,
and the floorplan. Sizes and margins are derived in :doc:`budgets`.

Data flow
---------

A host message enters on the host bus and is framed by ``host_if``, which
pushes each complete message into a four-entry asynchronous FIFO. The
``dispatcher`` takes messages from the FIFO on the core clock. A frame message
goes to a lane with a free input slot. A record message goes to the
``table_loader``, which writes the word through the crossbar. A lane reads the
call's record through the crossbar, encodes and maps the frame, runs the
spectral shaper over the held frames, writes the record back and hands the six
octets of the oldest held frame to the ``playout_writer``. The writer stores
them in the playout buffer. ``tdm_tx`` reads the buffer on the TDM clock and
shifts the octets out on the highways.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``host_if``
     - host_clk
     - byte bus receiver, message framing and checks, FIFO write side
   * - ``async_fifo``
     - host_clk, core_clk
     - four whole messages, Gray-coded pointers
   * - ``dispatcher``
     - core_clk
     - keeps each call in at most one place, feeds the lanes and the loader
   * - ``table_loader``
     - core_clk
     - crossbar master for host record writes and SPI record reads
   * - ``lane`` (x LANES)
     - core_clk
     - modulus encoder, rank-select mapper, spectral shaper
   * - ``xbar_hub``
     - core_clk
     - round-robin arbitration for each bank, return routing for each master
   * - ``bank_slice`` (x8)
     - core_clk
     - request and read registers at each bank's pins
   * - ``playout_writer``
     - core_clk
     - merges the lanes' octets into byte-masked writes on port A
   * - ``tdm_tx``
     - tdm_clk
     - frame and slot counters, idle fill, port B read and idle write-back, serializers
   * - ``spi_slave``
     - spi_sclk
     - SPI mode 0 shift logic, command decode
   * - ``spi_regs``
     - core_clk
     - registers, status and interrupt, record read-back through the loader
   * - ``clock_reset``
     - all
     - test clock muxes, reset synchronizers, soft resets and the drain before a core reset

LANES is a package parameter (``oleander_pkg::LANES``) between 4 and 6. The
crossbar has LANES + 1 masters. The loader is master LANES.

Size
----

The first plan put the chip at about 31,000 cells. The first synthesis by unit
(run cell-count-1, runs/cell_count.rst) counted 51,017 logic cells at LANES = 4,
without buffers and ties, and that count is now the planned size. The lane and
the hub carry the difference: the lane's registered boundary, its 256-bit
record window and two filter threads, and the hub's 5:1 request and 8:1 return
multiplexers, 64 bits wide. LANES = 4 is the setting nearest the first plan.

.. list-table:: Planned size by unit, logic cells
   :header-rows: 1

   * - Unit
     - First estimate
     - First synthesis
   * - lane (each)
     - 6,000
     - 9,531
   * - ``xbar_hub``
     - 4,500
     - 6,376
   * - ``dispatcher``
     - 600
     - 990
   * - ``spi_regs`` and ``spi_slave``
     - 900
     - 881
   * - ``playout_writer``
     - 500
     - 483
   * - ``tdm_tx``
     - 400
     - 481
   * - ``table_loader``
     - 500
     - 422
   * - ``host_if`` and the host FIFO
     - 400
     - 1,581
   * - ``bank_slice`` (each of 8)
     - 450
     - 177
   * - top level, everything but the lanes
     - 10,500
     - 12,894
   * - chip, LANES = 4
     - 31,000
     - 51,017

Call record
-----------

Call c (0 to 479) lives in bank c mod 8, in words (c div 8) x 16 to
(c div 8) x 16 + 15. Words 960 to 1023 of each bank are not used. A record is
16 words of 64 bits, exactly 1,024 bits, so the last four words are packed
without gaps.

.. list-table:: Record words
   :header-rows: 1

   * - Word
     - Contents
   * - 2i (i = 0 to 5)
     - mask of symbol i, bits 63 to 0
   * - 2i + 1
     - mask of symbol i, bits 127 to 64
   * - 12 to 15
     - the 256-bit call vector Q, with Q[63:0] in word 12 and Q[255:192] in word 15

.. list-table:: Call vector Q
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 7:0
     - a1
     - pole of section 1, signed, value a1/128
   * - 15:8
     - b1
     - zero of section 1, signed, value b1/128
   * - 23:16
     - a2
     - pole of section 2
   * - 31:24
     - b2
     - zero of section 2
   * - 33:32
     - L
     - lookahead depth, 0 to 3
   * - 39:34
     - K
     - magnitude bits in a frame; values above 42 act as 42
   * - 41:40
     - H
     - frames held, 0 to 3
   * - 53:42
     - P
     - playout pointer, the absolute TDM frame of the call's next octet
   * - 54
     - A
     - active: the call has started playout
   * - 57:55
     - reserved
     - kept as written
   * - 71:58
     - x
     - filter state: last input, 14 bits signed
   * - 91:72
     - y1
     - filter state: last output of section 1, 20 bits signed
   * - 111:92
     - y2
     - filter state: last output of section 2, 20 bits signed
   * - 159:112
     - held frame 0
     - the oldest held frame
   * - 207:160
     - held frame 1
     -
   * - 255:208
     - held frame 2
     -

A held frame stores its six symbols as octets, symbol i in bits 8i+7 to 8i, each
the data sign in bit 7 and the magnitude code u in bits 6 to 0. The data sign
is stored before inversion, because the inversion of a held frame is decided
later. A preloaded held frame is used as written, so the host writes 0 in bit 7
of its symbol 0.

The host starts a call by writing all 16 words with H = 0, A = 0 and a zero
filter state. It can also preload held frames, and A = 1 with a chosen P, which
the workload run does so that every timed frame runs the full search and its
octets land in known frames.

Lane
----

A lane has three stages in a row, each working on a different call. Each stage
takes at most 480 core cycles for a frame at L = 3, measured from taking the
frame to passing it on, and a stage passes a frame on only when the next stage
is free. The dispatcher never gives a lane a frame of a call that is still
inside any lane, so the record of a call sees one read-modify-write at a time.
A frame travels through the stages in order, and the lane reports ``done_`` for
it after its write-back, in the order the frames arrived.

Modulus encoder
~~~~~~~~~~~~~~~

The encoder reads words 0 to 12. The modulus of symbol i is m_i, the number of
set bits in mask i (0 to 128). The frame's value V is the message's 42-bit
magnitude field with the bits at and above K cleared. The encoder divides by
restoring division, one quotient bit a cycle:

.. code-block:: text

   R0 = V
   k_i     = R_i mod m_i      for i = 0 to 5
   R_(i+1) = R_i div m_i

The frame is in range when every m_i is at least 1 and R6 = 0, which is the same
as V being below the product of the six moduli. The indices of a frame out of
range are not used. A frame out of range is
dropped in the shaper stage: the record is not written, the call goes on with
its next frame, STATUS.RANGE is set and EVENT_CALL takes the call number.

Rank-select mapper
~~~~~~~~~~~~~~~~~~

The mapper reads the six masks again, because masks are streamed and not
stored. The magnitude code u_i is the position (0 to 127) of the set bit of mask
i that has exactly k_i set bits below it. Codes grow with amplitude.

Spectral shaper
~~~~~~~~~~~~~~~

The shaper reads words 12 to 15. With H below L the new frame is only stored as
held frame H and H grows by one, and the other held frames keep their
contents. Otherwise the shaper decides the oldest frame
of a window of n = H + 1 frames: the held frames 0 to H - 1 and the new frame as
frame H. With H = 0 the new frame is decided at once. If the host has written an
L below H, the window is still H + 1 frames.

Signs. Symbol 0 of every frame has data sign 0 and symbols 1 to 5 carry the
message's sign bits d0 to d4. Frame j of the window gets one inversion bit t_j,
and the sign of each of its symbols is the data sign XOR t_j. The far end reads
t_j back from the sign of symbol 0.

Linear value. For u = {e[2:0], q[3:0]} the linear magnitude is
lin(u) = ((2q + 33) << e) - 33, which runs from 0 to 8,031. A symbol's input is
x = lin(u) with sign s applied, a 14-bit signed value.

Filter. Two first-order pole-zero sections in cascade, each
H(z) = (1 + b z^-1) / (1 - a z^-1). One step, with floor division (an
arithmetic right shift) of each product and saturation to 20 bits signed
([-524288, 524287]):

.. code-block:: text

   y1 = sat20(x  + floor(b1 * x_prev  / 128) + floor(a1 * y1_prev / 128))
   y2 = sat20(y1 + floor(b2 * y1_prev / 128) + floor(a2 * y2_prev / 128))
   e  = floor(y2 / 64)                    14 bits signed
   metric = metric + e * e
   x_prev, y1_prev, y2_prev = x, y1, y2

Candidates. Pattern p runs from 0 to 2^n - 1, and bit j of p is t_j. Each
candidate starts from the record's filter state with a zero metric and runs the
6n symbols of the window in order, oldest frame first. The metric needs 31 bits
unsigned. The lowest metric wins and a tie goes to the lower pattern. At L = 3
this is 16 candidates of 24 symbols, 384 filter steps.

Decision. The winner's bit 0 decides frame 0 of the window. The filter state
advances over frame 0's six symbols with that inversion, frames 1 to H of the
window become held frames 0 to H - 1 (H stays the same), held frames H to 2
keep their contents, and frame 0's octets go to the playout writer. Octet i of the frame is {~s_i, ~u_i}: bit 7 is 1 for a
positive symbol and the magnitude code is inverted, so positive zero is 0xFF,
the idle code. The shaper then writes words 12 to 15 back.

Playout pointer. The lane reads the TDM frame f that the core sees
(``play_frame``, 12 bits) when it decides, and computes d = (P - f) mod 4096:

.. list-table:: Playout window
   :header-rows: 1

   * - Condition
     - Action
     - Flag
   * - A = 0 (first output of the call)
     - P = f + 6, A = 1
     - none
   * - d from 2 to 10
     - P unchanged
     - none
   * - d from 11 to 2047 (early)
     - P = f + 6
     - STATUS.OVERRUN
   * - d from 2048 to 4095, 0 or 1 (late)
     - P = f + 6
     - STATUS.UNDERRUN

Octet i then goes to absolute frame P + i, and P moves on by six. All sums are
modulo 4096. The full 12-bit difference catches a call that is 12 to 20 frames
late, which a 4-bit difference would take for an early one. A call paused for
more than 4,000 frames (0.5 s) must be restarted by the host with A = 0, since
the difference wraps after 4,096 frames.

Crossbar and banks
------------------

Every bank read takes exactly six cycles from the edge that loads the lane's
request register to the edge that loads the lane's operand register, when the
request is granted at once.

.. list-table:: Bank read pipeline
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - lane request register (``mem_req_*``)
     - lane boundary
   * - 1
     - hub request register, after arbitration and the (LANES + 1):1 mux
     - hub
   * - 2
     - bank request register, after the long wire
     - at the bank's pins
   * - 3
     - macro input latch, the array access begins (7.3 ns at the slow corner)
     - macro
   * - 4
     - bank read register
     - within 100 um of the DOUT pins
   * - 5
     - hub return register, after the long wire and the 8:1 mux
     - hub
   * - 6
     - lane operand register (``mem_rsp_*`` registered)
     - lane boundary

The hub arbitrates each bank round-robin among the masters whose request
register addresses it. A grant is signalled on ``mem_req_grant`` during the
cycle before the edge that loads the hub request register. The master
registers the grant and loads its next request, or clears its valid, on the
following edge. The hub does not grant a master in the cycle after granting it,
because the master's request register still shows the old request then. So a
master issues at most one request every two cycles, which is ample: a frame
needs 33 accesses in 480 cycles.

A request carries its bank, word address, write data, a 2-bit tag that the
master uses to route the answer, and a 4-bit issue time that the master took
from its own cycle counter when it loaded the request. The hub marks a request
as granted at once when the same master was not refused in the cycle before.
A read returns its data with tag, time, bank and that mark. Writes return
nothing. A bank serves its requests in grant order, so a read granted after a
write to the same word returns the new data. Each master's answers come back in
its request order, because every bank has the same latency and a master is
granted at most once a cycle.

Each lane keeps, for each bank, the largest value of (arrival time - issue
time) mod 16 among reads granted at once. These are the ``lat_`` registers, read
over SPI, which show the six-cycle bound at every bank on RTL and on netlists.

A bank slice drives the macro's pins from its request register with all byte
mask bits set, A_DLY tied to 1 and the BIST inputs tied off. Its registers and
the macro's clock are gated when it has nothing in flight.

Round-robin grants a waiting request within MASTERS - 1 cycles, and the bound
is tight, so a read that meets contention takes at most 6 + LANES cycles.

Playout and TDM
---------------

The playout buffer holds 16 TDM frames of 128 slots on four highways. Word
address {frame[3:0], slot[6:0]} selects macro frame[3] at macro address
{frame[2:0], slot[6:0]}, and byte h of the 32-bit word is highway h. Call c
plays on highway c div 120, in slot c mod 120. Slots 120 to 127 always carry
0xFF.

The playout writer takes a decided frame from a lane (call, first frame P and
six octets) and writes it as six byte-masked words on port A, one a cycle, to
frames (P + i) mod 16. While the TDM side's idle fill is running, and until
the core has seen its end, the writer takes frames from the lanes and drops
them, so the window stays closed.

The TDM side counts bit cells, slots and frames. Its 12-bit frame counter f is
the frame being played. The core sees f through a 12-bit Gray-coded counter
and a two-stage synchronizer. Before slot s of frame f starts, port B reads
word {f[3:0], s} into the serializers and then writes 0xFFFFFFFF back to it,
so a call that misses a frame plays idle and not stale octets, except in the
unplayed slots of a frame cut short by an early ``tdm_fsync`` (:doc:`interface`,
Highways). Port A never
writes frame f or f + 1 of a running call, because the lane keeps P - f at 2
or more, which covers the synchronizer's lag of a few core cycles.

After ``rst_n`` or a TDM reset the frame counter is 0 and port B writes
0xFFFFFFFF to all 2,048 words, one word a ``tdm_clk`` cycle, which takes
250 us. The highways carry 0xFF meanwhile. Frame timing follows
``tdm_fsync`` from the first one after the fill, and f counts up by one at
each frame start after that. Running calls then meet a new f and resynchronize
through the window, flagged.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Domain
   * - core_clk
     - west
     - 102.4 MHz
     - dispatcher, loader, lanes, hub, banks, playout port A, SPI registers
   * - host_clk
     - west
     - 25 MHz
     - host_if, FIFO write side
   * - tdm_clk
     - south
     - 8.192 MHz
     - tdm_tx, playout port B
   * - spi_sclk
     - north
     - 10 MHz
     - spi_slave
   * - test_clk
     - north
     - 25 MHz
     - every domain in scan shift

All clocks are asynchronous to each other. Each crossing uses one of three
schemes: a two-stage synchronizer on a level or toggle, a Gray-coded count, or
data held stable and qualified by a synchronized handshake.

.. list-table:: Clock-domain crossings
   :header-rows: 1

   * - From, to
     - Signals
     - Scheme
   * - host, core
     - FIFO write pointer; message words
     - Gray pointer; words held in the FIFO and qualified by the pointer
   * - core, host
     - FIFO read pointer
     - Gray pointer
   * - host, core
     - protocol error
     - toggle through a synchronizer
   * - tdm, core
     - frame counter f; fill done
     - Gray count; level through a synchronizer
   * - tdm, core
     - fill end (release 1.2)
     - level through a synchronizer of its own, then an edge register
   * - spi, core
     - register or record request; write address and data
     - toggle through a synchronizer; held data
   * - core, spi
     - read data
     - held stable from before the first data edge, 750 ns after the request,
       and loaded only once the answer toggle has left and then reached the
       request's own toggle (release 1.2)
   * - core, host and tdm
     - host and TDM stops (release 1.2)
     - level through a synchronizer on the domain's clock
   * - host, core
     - host stop seen (release 1.2)
     - level through a synchronizer
   * - core, host and tdm
     - soft resets
     - asynchronous assertion after the stop, release through each domain's
       synchronizer
   * - core, spi
     - core reset of the SPI crossing registers
     - asynchronous assertion, release on ``spi_sclk`` in the next transfer

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously everywhere and
released through a two-stage synchronizer in the core, host and TDM domains.
The SPI shift logic has no synchronizer, because ``spi_sclk`` stops between
transfers. It is held in reset while ``spi_cs_n`` is high, and ``spi_cs_n``
falling releases it half a period before the first rising edge, which the SDC
times as a recovery check. ``rst_n`` holds it too. The flag that arms the SPI
crossing's release (``spi_started``) is cleared by ``spi_cs_n`` alone, so a
transfer that ``rst_n`` cuts leaves it set, and the crossing stays in reset to
the end of that transfer, whatever the shift logic decodes after ``rst_n``
rises.

The CTRL register starts a reset of one domain. A reset of either side of a
crossing resets the crossing's registers on both sides, so no half of a
handshake survives its partner. The TDM side's frame counter and fill flag are
plain state of the TDM domain, not handshake halves, so a core reset resets
only their synchronizers in the core.

From release 1.2 the fill's end sets STATUS.FILL_END. The core's view of the
fill (``u_fill_sync``) falls and rises again around every core reset, so an
edge detector behind it would mark a fill after every core reset. The end is
therefore taken from a second synchronizer of the TDM side's fill flag
(``u_fill_end_sync`` in ``spi_regs``) and its edge register, on a reset of its
own, ``fill_crossing_rst_n``. That reset comes from a core-clock reset
synchronizer (``u_fill_crossing_sync`` in ``clock_reset``) that ``rst_n`` and a
TDM reset assert and a core reset does not, and test mode bypasses it to
``rst_n``. A TDM reset also clears FILL_END, from the cycle after its CTRL
write until CTRL.TDM_RST reads 0, and that clear wins over a fill end, so a
fill thrown away by the reset never sets FILL_END.

A soft reset stops the pins of the domain that it clears, on that domain's
own clock, before it clears the domain. So, while that clock runs,
``host_ready`` falls, and the highways go idle, just after a rising edge of
``host_clk`` or ``tdm_clk`` and never between two. The stop (``host_stopping``, or ``tdm_hold`` for the TDM
side) is a level through a two-stage synchronizer on the domain's clock
(``u_host_stop_sync``, ``u_tdm_stop_sync``). At the next edge ``host_ready``
takes 0, and the last stage of each highway's serializer takes 1. That is at
most four edges, 160 ns on ``host_clk`` and 488 ns on ``tdm_clk``. A host
reset therefore clears the host domain and both sides of the host FIFO only
from its 25th cycle (``host_late``, 244 ns), and a TDM reset clears the TDM
domain only from its 57th (``tdm_late``, 557 ns). A core reset waits after
its drain until it sees ``host_stopped``, the host-clock register that changes
at the edge where ``host_ready`` falls, through a synchronizer on the core
clock (``u_host_stopped_sync``). It asserts two to four core cycles after
``host_ready`` falls. While ``host_clk`` is stopped the wait ends at the
drain's cut, which sets RESET_CUT. The reset then clears the host side with
no ``host_clk`` edge, so ``host_ready`` falls at the assertion. In the same
way a host reset with ``host_clk`` stopped clears ``host_ready`` from its
25th cycle, and a TDM reset with ``tdm_clk`` stopped sets a highway that holds
0 to 1 from its 57th. Apart from ``rst_n``, these are the only changes of the
pins between two edges of their clock.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Length
   * - ``rst_n``
     - everything but the macros' contents
     - nothing defined: records and playout must be rewritten
     - at least 250 ns low
   * - core (CTRL bit 0)
     - core domain, both sides of the host FIFO and of the SPI crossing, the
       core's synchronizers of TDM signals
     - records, playout buffer, TDM timing, RESET_CUT, the fill end crossing
     - drain (at most 4,096 cycles), host stop, then 14 cycles asserted and
       release through the synchronizer
   * - host (CTRL bit 1)
     - ``host_if``, both sides of the host FIFO
     - everything else
     - 32 core cycles: host stop, domain cleared from cycle 25, release
       through the host synchronizer
   * - TDM (CTRL bit 2)
     - ``tdm_tx``, the core's synchronizers of TDM signals, the fill end
       crossing and FILL_END
     - records, calls
     - 64 core cycles: TDM stop, domain cleared from cycle 57, release
       through the TDM synchronizer, then the 250 us idle fill

A record write-back is four bank writes, so a core reset in the middle of one
would leave a record that is part old and part new. A core reset therefore
drains first: the dispatcher takes no more messages from the host FIFO, and
``clock_reset`` waits until every lane, the loader and the playout writer are
idle before it asserts the reset. The writer counts because it writes a
decided frame's six octets on port A in the six cycles after it takes the
frame, which can end after the lane's last write-back. A lane holds at most
three frames, one a stage (the encoder's registers are its input slot). The
frame that the dispatcher already holds is still sent, but a lane never takes
a frame of a call that is still inside one, so it first waits until its call
has left every stage and then passes all three stages itself. A correct drain
therefore ends within 2,206 cycles (:doc:`budgets`, Resets). If it has not
ended after 4,096 cycles, on the second pass of the 11-bit drain count, the
reset goes ahead and STATUS.RESET_CUT is set, a flag that only ``rst_n`` or a write of 1
clears. Messages still in the host FIFO are lost and must be sent again.

The SPI side of the crossing (the request toggle and fields in ``spi_slave``
and its answer synchronizer ``u_rsp_sync``) is cleared together with the core,
but it must not be released on the core clock. ``spi_sclk`` has no timing
relation to that release, which could then fall between two edges of a
running transfer. We release it on ``spi_sclk`` instead. Two flops in
``clock_reset`` are cleared by the core reset. ``spi_armed`` can only be set
at the first rising edge of a transfer, and ``spi_crossing_released`` follows
it one edge later and then stays set. A core release that meets that first
edge can leave ``spi_armed`` metastable, which the full period before the next
edge resolves. At all other edges both flops have their reset value at their
inputs, so the release cannot upset them. The crossing registers leave
reset at the second rising edge of the first transfer that starts after the
core reset has ended, well before that transfer's first request at the end of
its address byte (the 16th rising edge).

For the host, a transfer starts at its first rising edge of ``spi_sclk``. The
core is in reset from the end of the host stop until its release, and after
``rst_n`` until the core's synchronizer releases it. SPI transfers meet the
core reset as follows:

* A transfer that starts while the core is in reset is ignored whole, also
  after the release. MISO is 0 for all of it and no register changes.
* A transfer that is running when the core reset is asserted is ignored in the
  same way from the assertion on. A data byte that MISO has begun to send
  goes out whole, and a register write whose last rising edge came less than
  200 ns before the assertion can be lost.
* A transfer that is running when ``rst_n`` falls is ignored whole, even if
  ``rst_n`` rises during it and the master then finishes it.
* The first transfer that starts after the release works from its first bit,
  and so does every later one until the next core reset.
* A transfer whose first rising edge comes within one core cycle of the
  release is either served or ignored, and never only in part.

For example, a read of ID whose first rising edge comes 100 ns before the core
reset ends returns 0x00, not 0x4F, and a write of REC_CALL_LO in such a
transfer is lost. The same transfers starting 100 ns after the release return
0x4F and write the register. Transfers during the drain work as usual.

Note that ``host_ready`` does not mark the end of a core reset that CTRL starts
together with a host reset. It rises after the 32-cycle host reset, which can
be during the drain, and falls again on ``host_clk`` just before the core
reset is asserted. A host
that must not lose an SPI transfer waits as long as :doc:`interface` gives
for a core reset.

No port takes a transfer while the logic behind it is in reset. ``host_ready``
is low while either side of the host FIFO is in reset, and falls on
``host_clk`` before either side is cleared. The SPI slave ignores
transfers as described above, and the highways carry 0xFF.

Modes and test
--------------

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are low. In
``shift``, both are high. The clock mux at each domain's root and the reset
bypass follow ``test_mode`` alone: with it high every domain runs on
``test_clk`` and every domain reset comes straight from ``rst_n``, bypassing
the soft-reset bits and the synchronizers, so that no shifted pattern can reset
a flop. The SPI slave then also runs on ``test_clk`` and only ``rst_n`` holds
it, so a transfer starts when ``rst_n`` rises.

Full scan uses four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``. Each lane
has four sub-chains on its own ``scan_in[3:0]`` and ``scan_out[3:0]``. Chain k
holds sub-chain k of every lane and a share of the top's flops chosen so that
the chains differ by at most a few flops, so they stay balanced within 10% for
any LANES. A lockup latch stands where a chain passes between two clock
domains on the same edge. Falling-edge flops come first in a chain, so the
change from a falling-edge to a rising-edge flop has half a period of margin
and needs no latch. No chain ends on the first stage of a synchronizer, which
is the register ``meta`` of every ``cdc_sync``, the reset synchronizers
included. The RTL declares the scan ports, keeps the scan-in pads through
synthesis and ties the scan outputs low. The flow replaces the flops and
stitches the chains (:doc:`scan`).

Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with
``scan_en`` on the test pin. They gate the register groups of each lane stage
while idle, the shaper's candidate registers, and each bank slice while it has nothing in
flight. SRAMs, clock gates, clock muxes and synchronizers all stand behind
wrappers (``sram_bank``, ``sram_playout``, ``clock_gate``, ``clock_mux``,
``cdc_sync``).

Levels
------

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Contents
   * - oleander
     - ``oleander``
     - pad ring, ``oleander_core``, the ten SRAMs, LANES lane blocks
   * - lane
     - ``lane``
     - one lane, no memories

The lane is hardened once and placed LANES times, mirrored as needed, with no
parameter override. It routes on Metal2 to Metal4, so the top runs buses across
it on Metal5, and has its supply pins on TopMetal1. Every lane input goes
straight to a register and every output comes from one, so the lane's
boundary timing is one register to register path with the top's wire in it.

Floorplan
---------

The die is rectangular with a notch of 30% of the core width by 35% of the core
height in the north-east corner of the core, kept free of cells and signal
routing for a later analog clock synthesizer. The pads facing the notch carry
supply only.

The banks go in pairs. The lower bank of a pair is mirrored (MX) and the upper
one is not, so both pin edges face a channel between them that holds the two
bank slices. Three pairs stand flush against the west edge (banks 0 to 5) and
one pair against the east edge under the notch (banks 6 and 7), above the
playout row. Every channel opens toward the middle, so no bank bus crosses a
macro. The playout macros stand side by side on the south edge with their pins
facing north, above the TDM pads and held clear of the mouth of the first west
channel. The hub sits near the middle of the core and the lanes stand around it
between the corridors that run from the channel mouths. The notch leaves no
room for a lane north-east of the hub, so the fourth lane stands on the north
edge. The host interface and dispatcher sit west of the middle and the SPI
registers toward the north. :doc:`budgets` gives the sizes.

Power
-----

The core ring runs on TopMetal1 and TopMetal2 around the core, fed by every core
supply pad, including those facing the notch. TopMetal1 straps run north-south
and TopMetal2 straps east-west, stopping at the notch. Metal5 straps cross each
SRAM's Metal4 supply pins. Standard cells get Metal1 rails with via stacks up to
TopMetal1. A lane block has its own Metal1 rails and TopMetal1 straps, which are
its pins, and the top's TopMetal2 straps join them. The static IR-drop limit of
3% is shared, 2% at the top and 1% in the lane, because the drops add.
