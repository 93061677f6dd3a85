Oleander-PCM interface
======================

This document gives everything that can be seen at the chip's pins and
registers: the ports, the host messages, the SPI transfers and register map,
the highways and the interrupt, and the outcome wherever two requests can meet
on one address or resource. Times are at the pads.

Ports
-----

.. list-table:: Signal ports
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - 102.4 MHz core clock
   * - ``host_clk``
     - in
     -
     - 25 MHz host bus clock
   * - ``host_data[7:0]``
     - in
     - host_clk
     - message byte
   * - ``host_start``
     - in
     - host_clk
     - first byte of a message
   * - ``host_valid``
     - in
     - host_clk
     - the host offers a byte
   * - ``host_ready``
     - out
     - host_clk
     - the chip takes a byte
   * - ``tdm_clk``
     - in
     -
     - 8.192 MHz highway bit clock
   * - ``tdm_fsync``
     - in
     - tdm_clk
     - marks slot 0 of a frame
   * - ``tdm_hwy[3:0]``
     - out
     - tdm_clk
     - highways 0 to 3
   * - ``spi_sclk``
     - in
     -
     - SPI clock, at most 10 MHz, stopped low between transfers
   * - ``spi_cs_n``
     - in
     - spi_sclk
     - SPI select, low during a transfer
   * - ``spi_mosi``
     - in
     - spi_sclk
     - SPI data in
   * - ``spi_miso``
     - out
     - spi_sclk
     - SPI data out, 0 while not selected
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, low for at least 250 ns
   * - ``irq``
     - out
     - core_clk
     - level interrupt
   * - ``test_clk``
     - in
     -
     - 25 MHz scan clock
   * - ``test_mode``
     - in
     - static
     - selects ``test_clk`` and bypasses the reset logic
   * - ``scan_en``
     - in
     - test_clk
     - scan shift
   * - ``scan_in[3:0]``
     - in
     - test_clk
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - test_clk
     - scan chain outputs

In normal operation ``test_mode``, ``scan_en`` and ``scan_in`` are tied low and
``test_clk`` may stop. ``scan_out`` then carries the last flop of each chain and
has no meaning. In scan shift the tester drives every input with 18 ns input
delay and 2 ns hold on ``test_clk`` and strobes ``scan_out`` 10 ns before the
next rising edge of ``test_clk``. The functional outputs follow the shifted
bits through shift and are masked; they settle 2 ns before each rising edge.

Pads
----

Sixteen pads a side, numbered counter-clockwise from the north end of the west
side. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, which
drives the board's 10 pF in about 4.6 ns at the slow corner. The pad ring
script places them in this order; :doc:`pads` is the bonding list that it
writes.

.. list-table:: Pad order
   :header-rows: 1

   * - Pins
     - Edge
     - Pads in order
   * - 1 to 16
     - west, north to south
     - host_data[7:3], VDD, core_clk, VSS, host_clk, IOVDD, host_data[2:0],
       host_start, host_valid, host_ready
   * - 17 to 32
     - south, west to east
     - VSS, VDD, IOVSS, IOVDD, VSS, tdm_clk, tdm_fsync, tdm_hwy[0], tdm_hwy[1],
       IOVSS, tdm_hwy[2], tdm_hwy[3], IOVDD, VDD, VSS, VDD
   * - 33 to 48
     - east, south to north
     - scan_in[0], scan_out[0], scan_in[1], scan_out[1], scan_in[2],
       scan_out[2], scan_in[3], scan_out[3], VDD, VSS, IOVDD, IOVSS, VDD, VSS,
       IOVDD, IOVSS
   * - 49 to 64
     - north, east to west
     - VSS, VDD, IOVSS, IOVDD, VSS, VDD, IOVSS, test_mode, scan_en, test_clk,
       irq, rst_n, spi_miso, spi_mosi, spi_sclk, spi_cs_n

Pins 41 to 55 face the notch and carry supply only.

Host bus
--------

The bus is write-only and moves one byte on each rising edge of ``host_clk``
at which ``host_valid`` and ``host_ready`` are both high. ``host_start`` is high
with the first byte of a message. Inputs are sampled on the rising edge
(18 ns input delay, 2 ns hold). ``host_ready`` comes from a register and may
drop between any two bytes; the host then holds its byte until ``host_ready``
returns.

.. list-table:: Host messages, byte 0 first
   :header-rows: 1

   * - Message
     - Bytes
     - Layout
   * - frame
     - 8
     - byte 0 = {0001, 000, call[8]}, byte 1 = call[7:0], bytes 2 to 7 = the
       48-bit field F, most significant byte first
   * - record word
     - 11
     - byte 0 = {0010, 000, call[8]}, byte 1 = call[7:0], byte 2 =
       {0000, word[3:0]}, bytes 3 to 10 = the 64-bit word, most significant
       byte first

In a frame message F[41:0] holds the magnitude bits, of which the low K count,
F[46:42] holds the data signs d4 to d0 of symbols 5 to 1, and F[47] is ignored.
The reserved bits of byte 0 and byte 2 are ignored.

A message is dropped, and STATUS.HOST_ERR set, when its type is not 1 or 2,
its call number is 480 or more, or ``host_start`` comes before its last byte
(the new message then begins). The bytes that follow the first byte of a
dropped message, up to the next ``host_start``, go with it and raise no further
error. A byte without ``host_start`` outside a message
is dropped and flagged too. A complete message is never lost: ``host_ready``
stays low until the chip has room for it.

Messages of one call take effect in the order sent. Messages of different
calls may be served in any order. A frame message for a call whose earlier
frame is still in a lane, or whose record word is still in the loader, waits
in the dispatcher, and so does every message behind it.

Highways
--------

``tdm_fsync`` and the highways work on the rising edge of ``tdm_clk``. Let E0 be
the rising edge at which ``tdm_fsync`` is sampled high (50 ns input delay,
2 ns hold). Bit n of the frame, n = 8s + (7 - b) for bit b of slot s, is
launched by rising edge E0 + 1 + n and holds until the next, with 12 ns from the
clock pad to the highway pad. Octets go most significant bit first. A frame has
1,024 bit cells. Without a new ``tdm_fsync`` the next frame starts 1,024 edges
later. An early or late ``tdm_fsync`` restarts the frame at once, on the first
edge of its pulse, so a pulse wider than one bit cell starts one frame.
Pulses may come as close as two ``tdm_clk`` edges apart. The
unplayed slots of a frame cut short by an early ``tdm_fsync`` keep their
octets, which play 16 frames later unless a call overwrites them, except the
slot that port B read at the edge before E0. That slot is written idle, and
only its most significant bit goes out, in the bit cell launched by E0. A late
``tdm_fsync`` after a free-running frame start moves f on by two.

Call c plays on highway c div 120 in slot c mod 120. Slots 120 to 127 carry
0xFF, and so does a call's slot in any frame that has no octet for it. Octet i
of a decided frame, with playout pointer P, plays in the frame whose 12-bit
number is P + i. The first frame that starts after the idle fill is number 0.
A ``tdm_fsync`` sampled within one ``tdm_clk`` edge of the fill's end may or
may not start frame 0. The two-stage TDM reset synchronizer releases the TDM
side at the second or third rising edge after ``rst_n`` rises or a TDM reset
ends, and the fill then writes at the next 2,048 edges, so the first edge that
can start frame 0 is the 2,051st or the 2,052nd.

An octet is {bit 7 = 1 for a positive symbol, the magnitude code inverted}, so
0xFF, the idle code, is also positive zero. A test that must tell them apart
uses masks without bit 0.

SPI
---

SPI is mode 0 (clock idle low, data sampled on the rising edge and changed on
the falling edge), most significant bit first. ``spi_cs_n`` falls at least half
a period before the first rising edge and rises at least half a period after
the last falling edge. ``spi_mosi`` and ``spi_cs_n`` have an input delay of
40 ns. ``spi_miso`` changes on the falling edge, 12 ns from clock pad to pad,
and is 0 while ``spi_cs_n`` is high.

.. list-table:: SPI transfers
   :header-rows: 1

   * - Command byte
     - Transfer
     - Bytes after the command
   * - 0x40
     - register write
     - address, then data bytes to consecutive addresses
   * - 0x80
     - register read
     - address, a turnaround byte, then data bytes from consecutive addresses
   * - 0xC0
     - record word read
     - word index (bits 3:0), a turnaround byte, then the 8 bytes of that word
       of the record of call REC_CALL, most significant byte first

The command byte is compared whole, so other values (0x81, say) do nothing and
read zeros. MISO is 0 during the command and address bytes. During a register read the chip
fetches the next address at the first rising edge of each data byte, so a
burst that ends at one address has also read the next one (a burst ending at
0x07 refreshes the held FRAMES_LO). Burst addresses wrap from 0xFF to 0x00. A data byte whose answer has not arrived in
time is sent as 0x00, and a record read longer than eight bytes sends zeros.
A REC_CALL of 480 or more reads the spare words 960 to 1023 of its bank. During the turnaround byte MISO is 0
and the chip fetches the data: from the last rising edge of the address byte
to the first falling edge of data there are 750 ns at 10 MHz. A register write
takes effect within 200 ns of the last rising edge of its data byte, and a
data byte cut short by ``spi_cs_n`` rising writes nothing.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ID
     - R
     - 0x4F
   * - 0x01
     - CONFIG
     - R
     - bits 3:0 LANES
   * - 0x02
     - CTRL
     - R/W
     - bit 0 CORE_RST, bit 1 HOST_RST, bit 2 TDM_RST (write 1 to start, read 1
       while running), bit 6 FILL_IRQ_EN, bit 7 IRQ_EN. Bits written together
       start their resets together, each with its own sequence.
   * - 0x03
     - STATUS
     - R/W1C
     - bit 0 RANGE, bit 1 UNDERRUN, bit 2 OVERRUN, bit 3 HOST_ERR,
       bit 4 RESET_CUT, bit 5 FILL_DONE (read-only level), bit 6 FILL_END
   * - 0x04
     - EVENT_CALL_HI
     - R
     - bit 0: call[8] of the latest RANGE, UNDERRUN or OVERRUN event
   * - 0x05
     - EVENT_CALL_LO
     - R
     - call[7:0] of that event. EVENT_CALL has no hold, so a burst read can
       give EVENT_CALL_HI of one event and EVENT_CALL_LO of the next.
   * - 0x06
     - REC_CALL_HI
     - R/W
     - bit 0: call[8] for record reads
   * - 0x07
     - REC_CALL_LO
     - R/W
     - call[7:0] for record reads
   * - 0x08
     - FRAMES_HI
     - R
     - decided frames, bits 15:8, counting modulo 65,536; a read also holds
       FRAMES_LO
   * - 0x09
     - FRAMES_LO
     - R
     - decided frames, bits 7:0, as held by the last FRAMES_HI read
   * - 0x20 + 8l + b
     - LAT
     - R
     - bits 3:0: largest read latency of lane l at bank b, in core cycles,
       among reads granted at once

Unused addresses read 0 and ignore writes. Bits that the table does not name
read 0 and ignore writes. ``irq`` is high while IRQ_EN is set
and any of STATUS bits 4 to 0 is set, or while IRQ_EN and FILL_IRQ_EN are both
set and FILL_END is set. It comes from a core register, one core cycle after
the bits that raise it, and is valid at its pad within 20 ns of the core clock
edge that sets it.

FILL_END and FILL_IRQ_EN exist from release 1.2. Release 1.1's chip reads both
bits as 0 and ignores writes to them. A host written for release 1.1 writes 0
to CTRL bit 6 and clears only STATUS bits 4 to 0, so it gets no ``irq`` from
FILL_END, but it reads STATUS bit 6 set after every fill (0x60 where release
1.1 read 0x20), and it must ignore bits 7 and 6 of STATUS.

FILL_END marks the end of a playout fill, which FILL_DONE shows only as a
level. After ``rst_n`` and after every TDM reset the TDM side writes the idle
code to all 2,048 playout words, and FILL_END is set in the core cycle after
the core sees that fill end. It is set once for each such fill and by nothing
else. A write of 1 clears it, and a fill end in the same cycle as that write
wins, as for bits 3 to 0.

.. list-table:: FILL_END and the resets
   :header-rows: 1

   * - Event
     - FILL_END
     - FILL_IRQ_EN
   * - ``rst_n``
     - cleared, then set once when the fill that follows ends
     - cleared
   * - core reset
     - cleared. A fill that ends while the core is held sets nothing, and
       FILL_DONE still shows it
     - cleared
   * - host reset
     - kept
     - written with the rest of CTRL by the write that starts the reset
   * - TDM reset
     - cleared from the core cycle after the CTRL write until CTRL.TDM_RST
       reads 0, and a fill end in that time sets nothing. Set once when the
       new fill ends
     - written with the rest of CTRL by the write that starts the reset

A core reset clears the core's view of the fill (FILL_DONE falls during the
reset and rises again after it), but the fill itself runs on, so a core reset
alone never sets FILL_END. A fill that ends during a core reset's drain or
hold sets nothing, and one that had set FILL_END before is cleared with it,
so after a core reset the host must read FILL_DONE rather than wait for
FILL_END. A CTRL write loads bits 7 and 6 with every soft reset that it
starts, so a host reset written as 0x82 clears FILL_IRQ_EN, and 0xC2 keeps
it. A fill that was ending as the host started a TDM
reset is thrown away with the reset, so FILL_END is never read as 1 while
FILL_DONE reads 0.

STATUS bits 3 to 0, FILL_END, EVENT_CALL, FRAMES, LAT, IRQ_EN, FILL_IRQ_EN and
REC_CALL are cleared by a core reset and by ``rst_n``. When several lanes report an event in one
cycle, EVENT_CALL takes the call of the lowest lane. RESET_CUT is cleared only by ``rst_n`` or a write of 1. CTRL bit 0
reads 1 from the write until the core reset is asserted, after the drain and
the host stop or at the cut. A soft reset stops ``host_ready`` on ``host_clk``, and the
highways on ``tdm_clk``, before it clears their side, so at a soft reset too
they change only just after a rising edge of their own clock while it runs.
With the clock stopped there is no edge to stop them on. While ``host_clk``
is stopped, a core reset goes ahead at the drain's cut and clears
``host_ready`` at its assertion, 4,096 core cycles after CTRL.CORE_RST first
reads 1, and a host reset clears it from its 25th cycle. While ``tdm_clk`` is
stopped, a TDM reset sets a highway that holds 0 to 1 from its 57th cycle. The highways
go idle at most four ``tdm_clk`` edges after a TDM reset starts. SPI transfers work as usual during the drain. A transfer that overlaps
the core reset itself is ignored whole (MISO 0, no register changed), and the
first transfer that starts after the release works from its first bit. A host
should wait 25 us after starting a core reset (41 us unless ``host_clk``
runs throughout, both from the last rising edge of the write's data byte),
1 us after a host reset and 300 us after a TDM reset. ``host_ready`` does not mark the end of a core reset
that CTRL starts together with a host reset, since it rises after the host
reset, which can end during the drain.

Where requests meet
-------------------

.. list-table:: Contention outcomes
   :header-rows: 1

   * - Case
     - Outcome
   * - Two masters on one bank in one cycle
     - Round-robin grant. The bank serves requests in grant order, so a read
       granted after a write to the same word returns the new word. Which
       master goes first is free.
   * - A message for a call still in a lane or the loader
     - It waits in the dispatcher until the call has left, and holds every
       message behind it. Messages of one call take effect in order.
   * - A record write during a call
     - It takes effect between two frames of the call, never inside one
       frame's read-modify-write. The host must not change the masks or K of a
       call with frames in flight if it needs a defined result for them.
   * - Port A against port B on one playout word
     - Cannot happen for a running call: a write goes only to frames two to
       fifteen ahead of the frame playing. Writes that arrive during the idle
       fill are dropped.
   * - An SPI record read during a write to the same record
     - Each word is read whole, either before or after a write to it. Words of
       one record read in separate transfers may come from either side of a
       lane's write-back.
   * - An SPI register write of CTRL during a reset that it starts
     - The write completes. Transfers during the drain are served, a transfer
       that overlaps the core reset is ignored whole, and the first transfer
       that starts after the release is served.
   * - A host message during a core or host reset
     - Not taken: ``host_ready`` is low. A message cut by the reset is lost,
       and its bytes sent after the reset, which have no ``host_start``, are
       dropped as bytes outside a message and set HOST_ERR.
   * - A write of 1 to STATUS bit 6 in the cycle of a fill end
     - The fill end wins and FILL_END stays set.
   * - A fill end against a TDM reset started by CTRL
     - The reset wins from the core cycle after the CTRL write. FILL_END is
       set once, when the new fill ends.
