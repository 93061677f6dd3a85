Integration notes
=================

Oleander-PCM is a 64-pad QFN part for a line card. The host writes call
records and six-symbol data frames into it over an 8-bit byte bus, the chip
encodes and spectrally shapes every frame, and the octets leave on four TDM
backplane highways of 120 calls each. The board supplies five clocks, one
reset, the core supply (VDD, VSS) and the pad ring supply (IOVDD, IOVSS), and
programs the chip over SPI. This page collects what a board or system engineer
needs to place it. The behaviour behind it is specified in
:doc:`specification` and :doc:`interface`, and every measured figure below
names the run in ``runs/`` that gave it.

The chip is not signed off yet. The open items are listed at the end.

Package, pads and supplies
--------------------------

The package has sixteen pads a side, numbered counter-clockwise from the north
end of the west side. :doc:`pads` is the bonding list, with each pad's cell,
instance and position. It is written from the same table that places the pad
ring, so the two cannot differ. Inputs use ``sg13g2_IOPadIn`` and outputs
``sg13g2_IOPadOut16mA``. There are no bidirectional pads.

.. list-table:: Pads by function
   :header-rows: 1

   * - Group
     - Pins
     - Edge
   * - host bus (``host_clk``, ``host_data[7:0]``, ``host_start``,
       ``host_valid``, ``host_ready``)
     - 1 to 5, 9, 11 to 16
     - west
   * - ``core_clk``
     - 7
     - west
   * - TDM (``tdm_clk``, ``tdm_fsync``, ``tdm_hwy[3:0]``)
     - 22 to 25, 27, 28
     - south
   * - scan data (``scan_in[3:0]``, ``scan_out[3:0]``)
     - 33 to 40
     - east, below the notch
   * - test control (``test_mode``, ``scan_en``, ``test_clk``)
     - 56 to 58
     - north
   * - ``irq``, ``rst_n``
     - 59, 60
     - north
   * - SPI (``spi_miso``, ``spi_mosi``, ``spi_sclk``, ``spi_cs_n``)
     - 61 to 64
     - north

That is 36 signal pads. The other 28 carry supply, in eight VDD/VSS pairs for
the core and six IOVDD/IOVSS pairs for the pad ring.

.. list-table:: Supply pads
   :header-rows: 1

   * - Net
     - Pins
     - Feeds
   * - VDD
     - 6, 18, 30, 32, 41, 45, 50, 54
     - core ring
   * - VSS
     - 8, 17, 21, 31, 42, 46, 49, 53
     - core ring
   * - IOVDD
     - 10, 20, 29, 43, 47, 52
     - pad ring
   * - IOVSS
     - 19, 26, 44, 48, 51, 55
     - pad ring

Every core supply pad feeds the core ring on TopMetal1 and TopMetal2,
including the pads that face the notch. IOVDD and IOVSS are joined around the
pad ring by abutment of the pad cells and fillers. The pads are timed with the
kit's I/O Liberty at 3.0, 3.3 and 3.6 V on IOVDD, beside the core's corners of
1.08, 1.20 and 1.32 V (``signoff/oleander.toml``).

Pins 41 to 55 face the notch in the north-east corner of the core and carry
supply only. On the east edge, pins 41 to 48 carry VDD, VSS, IOVDD and IOVSS
in turn, twice over. On the north edge, pins 49 to 55 carry VSS, VDD, IOVSS,
IOVDD, VSS, VDD and IOVSS. The next revision's clock synthesizer can take its
supply from these pads.

The die is 3,675 um square. Every bond pad is 70 x 70 um and centred 105 um
in from the die edge.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Period (ns)
     - Used for
   * - ``core_clk``
     - 7
     - 102.4 MHz
     - 9.765625
     - lanes, crossbar, banks, playout writes, SPI registers
   * - ``host_clk``
     - 9
     - 25 MHz
     - 40
     - host bus
   * - ``tdm_clk``
     - 22
     - 8.192 MHz
     - 122.0703125
     - highways, playout reads
   * - ``spi_sclk``
     - 63
     - at most 10 MHz
     - 100
     - SPI shift logic, stopped low between transfers
   * - ``test_clk``
     - 58
     - 25 MHz
     - 40
     - every domain in test mode, and nothing in normal operation

Inside the chip the five clocks are asynchronous to each other, and every
crossing goes through a synchronizer, a Gray-coded count or held data with a
synchronized handshake. So the board need not keep any phase between them.

The relations that the board must keep are those of the network. The core
clock must be 102.4 MHz locked to the 8 kHz network frame, which is 12,800
core cycles a frame. ``tdm_clk`` runs at 8.192 MHz, 1,024 bit cells a frame,
and ``tdm_fsync`` marks slot 0 of each frame. Without a new ``tdm_fsync`` the
chip starts the next frame 1,024 edges later, so a frame sync every 1,024
``tdm_clk`` edges keeps the frame count steady. An early or late pulse
restarts the frame at once. The chip is timed at a core period of exactly
9.765625 ns, so a core clock above 102.4 MHz is outside its sign-off.

The four lanes decide up to 853,333 frames a second at 102.4 MHz, against
the 640,000 that 480 calls need. The bench measures a sustained rate of 393
core cycles a frame for each lane, against at most 480 (``lane_frame_cycles``,
run lane-route-3).

When a clock stops, the specified behaviour gives the following. Release
1.2's bench simulates two of these cases, SPI reads with ``core_clk`` stopped
(``spi_core_stopped``) and a core reset with ``host_clk`` stopped
(``core_reset_host_stopped``). The rest are derived and not simulated.

- ``spi_sclk`` stops between transfers as a matter of course. It must be low
  whenever ``rst_n`` rises. A transfer that ``rst_n`` cuts is ignored to its
  end, even if the master finishes it.
- ``test_clk`` may stop in normal operation.
- When ``host_clk`` stops, no byte moves. Nothing else but a core or host
  reset is affected, and unless such a reset clears the host side meanwhile,
  the host bus goes on where it stopped once the clock returns. A core reset
  started then cannot see ``host_ready`` stop, so it goes ahead at the
  drain's cut (4,096 core cycles) and sets RESET_CUT. ``host_ready`` then
  falls at the assertion with no ``host_clk`` edge, and is low when the clock
  returns. A host reset clears ``host_ready`` the same way, from its 25th
  cycle. A host that restarts ``host_clk`` during a core reset should do so
  less than 39 us or more than 41 us after the last rising edge of the
  write's data byte, because near the cut ``host_ready`` can fall between two
  ``host_clk`` edges.
- When ``tdm_clk`` stops, the highways hold their last bit and the frame count
  stands still. A TDM reset then sets a highway that holds 0 to 1 from its
  57th cycle, with no ``tdm_clk`` edge. Decisions still arrive, so each running call soon runs more
  than ten frames ahead, is flagged OVERRUN and is placed again six frames
  ahead of the stopped count.
- When ``core_clk`` stops, no frame is decided. ``host_ready`` falls once the
  four-message host FIFO is full, and SPI data bytes read as 0x00 because no
  answer arrives. The TDM side plays the buffer and writes idle behind it, so
  after 16 frames (2 ms) every slot carries 0xFF. When the clock returns the
  running calls are late and resynchronize with UNDERRUN. After a stop of
  more than 4,000 frames (0.5 s) the host must restart its calls with A = 0,
  since the 12-bit frame difference wraps.

A reset releases each domain through a synchronizer on its own clock, so a
domain whose clock is stopped stays in reset until the clock runs.

Resets and power-up
-------------------

``rst_n`` (pin 60) resets the whole chip. Three soft resets, started by the
CTRL register over SPI, reset one domain each. No port takes a transfer while
the logic behind it is in reset. ``host_ready`` is low while either side of
the host FIFO is in reset, and the highways carry 0xFF. An SPI transfer that
starts while the core is in reset, or is running when the core reset is
asserted, is ignored whole (MISO 0, no register changed), even if the reset
ends during it. SPI transfers are served as usual during a core reset's
drain, and the first transfer that starts after the release works from its
first bit.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
     - Host waits
   * - ``rst_n``, low
     - 250 ns
     - everything but the SRAM contents
     - nothing defined, so records must be written again
     - ``FILL_DONE`` or ``FILL_END`` before the first frame
   * - core, CTRL bit 0
     - drain (at most 2,206 core cycles), host stop, then 14 cycles
     - core domain, both sides of the host FIFO and of the SPI crossing, the
       core's view of TDM signals, ``FILL_END`` and ``FILL_IRQ_EN``
     - records, playout buffer, TDM timing, ``RESET_CUT``, the fill end
       crossing
     - 25 us if ``host_clk`` runs throughout, else 41 us
   * - host, CTRL bit 1
     - 32 core cycles, the host side cleared from cycle 25
     - ``host_if`` and both sides of the host FIFO
     - everything else, with CTRL bits 7 and 6 as the write gives them
     - 1 us
   * - TDM, CTRL bit 2
     - 64 core cycles, the TDM side cleared from cycle 57, then the 250 us
       idle fill
     - ``tdm_tx``, the core's view of TDM signals, the fill end crossing and
       ``FILL_END``
     - records and calls, with CTRL bits 7 and 6 as the write gives them
     - 300 us, or ``FILL_END``

The chip sets each soft reset's length itself. A core reset first waits until
every lane, the table loader and the playout writer are idle, so that no
record or playout write is left half done. If that takes more than 4,096
cycles the reset goes ahead and sets STATUS.RESET_CUT. Before a soft reset
clears the host or TDM side, it stops ``host_ready`` or the highways on their
own clock, so these pins change only just after a rising edge of
``host_clk`` or ``tdm_clk``, within the 12 ns clock-to-out, at a soft reset
too, except while their clock is stopped (Clocks). With ``host_clk`` running,
a core reset asserts two to four core cycles after ``host_ready`` has
fallen. Host messages still in the FIFO at a core or host reset are
lost and must be sent again. A core reset also clears STATUS bits 3 to 0,
EVENT_CALL, FRAMES, the LAT registers, IRQ_EN and REC_CALL. When CTRL starts
a core and a host reset together, ``host_ready`` rises after the host reset,
which can end during the drain, so it does not mark the end of the core
reset. The host waits instead, as the table gives.

After ``rst_n`` and after a TDM reset, the TDM side writes the idle code to
all 2,048 playout words (250 us) while the highways send 0xFF, and the core
drops every decided frame until it sees the fill end. Frame timing then
follows the first ``tdm_fsync`` after the fill, and that frame is number 0.
Running calls resynchronize through the playout window after a TDM reset and
are flagged.

From release 1.2 the end of each fill also sets STATUS.FILL_END, which can
raise ``irq``, so a host can wait for the interrupt instead of polling
FILL_DONE. Release 1.1's chip has neither FILL_END nor its enable
FILL_IRQ_EN, and the release 1.1 sequence below runs unchanged on release
1.2, where it never gets an interrupt from FILL_END.

We power the chip up in this order, as for release 1.1:

1. Hold ``rst_n`` low while the supplies come up, with ``spi_cs_n`` high,
   ``spi_sclk`` low, and ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` low.
2. Start ``core_clk``, ``host_clk`` and ``tdm_clk``, and keep ``rst_n`` low
   for at least 250 ns with them running.
3. Release ``rst_n``. Its release reaches each domain through that domain's
   synchronizer, within two of its own clock cycles.
4. Start the first SPI transfer at least 100 ns after ``rst_n`` rises, so
   that it begins after the core's release, and read ID (0x4F) and CONFIG
   (LANES = 4).
5. Write the record of every call to be started, as soon as ``host_ready``
   is high. The records may be written during the idle fill.
6. Wait until STATUS.FILL_DONE reads 1, about 250 us after the release, then
   send frames and set CTRL.IRQ_EN.

With release 1.2 the host can wait for ``irq`` instead:

1. Bring the chip up and read ID and CONFIG, as in steps 1 to 4 above.
2. Write CTRL = 0xC0, which sets IRQ_EN and FILL_IRQ_EN.
3. Write the records, as above.
4. Wait for ``irq``. Read STATUS, which shows FILL_END and FILL_DONE, then
   write 0x40 to STATUS to clear FILL_END, which drops ``irq``.
5. Send frames.

After a TDM reset the same applies. The host writes CTRL with TDM_RST and
the enables it wants (0xC4 to keep both set, 0xC2 for a host reset), and
FILL_END is set once, when the new fill ends. A core or a host reset alone
starts no fill and sets no FILL_END.

A core reset clears FILL_END and both enables, and a fill that ends during
its drain or hold sets nothing. A host that starts a core reset, for example
during the 250 us fill, must therefore write the enables again when the core
reset has ended (CTRL = 0xC0) and then read STATUS. If FILL_DONE reads 1, the
fill has ended and no FILL_END will follow, and otherwise the host waits for
``irq``.

A host written for release 1.1 sees STATUS bit 6 set after every fill (0x60
where release 1.1 read 0x20), so it must compare STATUS under a mask of 0x3F.

Host and SPI programming
------------------------

The host bus is write-only. A byte moves at each rising edge of ``host_clk``
at which ``host_valid`` and ``host_ready`` are both high, and ``host_start``
marks the first byte of a message. ``host_ready`` can drop between any two
bytes, and the host then holds its byte.

A call is started by writing its whole record and then sending its frames.

1. Write all 16 record words with record word messages (11 bytes each).
   Words 0 to 11 hold the six 128-bit constellation masks. Words 12 to 15
   hold the call vector with the four shaping coefficients, the lookahead
   depth L, the magnitude bit count K, and H = 0, A = 0 and a zero filter
   state.
2. Send the call's frame messages (8 bytes each), one frame every six TDM
   frames. The first L frames only fill the lookahead. From frame L + 1 on,
   each frame decides the oldest held frame, whose six octets play in six
   consecutive TDM frames. The call's first decided frame starts six TDM
   frames after its decision.
3. Read STATUS and EVENT_CALL after each ``irq``, and write 1 to the STATUS
   bits that were seen to clear them.

For example, call 300 lives in bank 300 mod 8 = 4, words 592 to 607 (the
record of call c starts at word (c div 8) x 16), and plays on highway
300 div 120 = 2 in slot 300 mod 120 = 60.

Messages of one call take effect in the order sent. A frame for a call that
is still in a lane waits in the chip, with every message behind it. A record
write for a running call lands between two of its frames, never inside one
frame's read-modify-write. Changing the masks or K of a call with frames in
flight gives no defined result for those frames.

SPI is mode 0, most significant bit first. A register write is 0x40, the
address and data bytes. A register read is 0x80, the address, a turnaround
byte and data bytes, which come from consecutive addresses. A record word read
is 0xC0, the word index, a turnaround byte and the eight bytes of that word of
call REC_CALL. The full register map is in :doc:`interface`.

.. list-table:: Registers that the host watches
   :header-rows: 1

   * - Register
     - What it reports
   * - STATUS (0x03)
     - RANGE (a frame dropped as out of range), UNDERRUN and OVERRUN (a running
       call resynchronized late or early), HOST_ERR (a host message dropped),
       RESET_CUT (a core reset cut its drain short, or went ahead without
       seeing ``host_ready`` stop, because ``host_clk`` was stopped),
       FILL_DONE, and from release 1.2 FILL_END (a playout fill ended)
   * - EVENT_CALL (0x04, 0x05)
     - the call of the latest RANGE, UNDERRUN or OVERRUN event
   * - FRAMES (0x08, 0x09)
     - frames decided, modulo 65,536. A read of FRAMES_HI holds FRAMES_LO.
   * - LAT (0x20 + 8 lane + bank)
     - the largest read latency of each lane at each bank, in core cycles,
       among reads granted at once

``irq`` is a level output. It is high while CTRL.IRQ_EN is set and any of
STATUS bits 4 to 0 is set, or while CTRL.IRQ_EN and CTRL.FILL_IRQ_EN are both
set and STATUS.FILL_END is set, and it falls when those bits have been
cleared. FILL_DONE raises no interrupt, and FILL_END raises one only with
FILL_IRQ_EN (release 1.2). ``irq`` comes from a core register and is valid
at its pad within 20 ns of the core clock edge that sets it.

Board timing
------------

Every budget is pin timing, counted from the clock's edge at its own clock
pad, as the board sees it. Every output drives the board's 10 pF, which an
``sg13g2_IOPadOut16mA`` pad takes in about 4.6 ns at the slow corner. Every
input, clocks included, is assumed driven like the kit's ``sg13g2_buf_4``.
Setup and hold are met at every corner in both modes with these budgets
in the chip's sign-off run signoff-clean-4, the release 1.1 build (and in
signoff-clean-2, release 1.0's).

.. list-table:: Port budgets in normal operation
   :header-rows: 1

   * - Ports
     - Clock and edge
     - Board must give or take
   * - ``host_data[7:0]``, ``host_start``, ``host_valid``
     - ``host_clk`` rising
     - valid 18 ns after a rising edge, held until 2 ns after the next
   * - ``host_ready``
     - ``host_clk`` rising
     - valid 12 ns after the edge
   * - ``tdm_fsync``
     - ``tdm_clk`` rising
     - valid 50 ns after a rising edge, held until 2 ns after the next
   * - ``tdm_hwy[3:0]``
     - ``tdm_clk`` rising
     - valid 12 ns after the edge
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sclk`` rising
     - valid 40 ns after a rising edge, for the next one
   * - ``spi_miso``
     - ``spi_sclk`` falling
     - valid 12 ns after the falling edge, 0 while ``spi_cs_n`` is high
   * - ``irq``
     - none
     - valid 20 ns after the core clock edge that sets it
   * - ``rst_n``
     - none
     - at least 250 ns low, asserting every domain within 20 ns

``spi_cs_n`` must fall at least half a period before the first rising edge of
``spi_sclk`` and rise at least half a period after the last falling edge. The
chip times the release of its SPI reset from ``spi_cs_n`` falling as a
recovery check against the next rising edge. In a register read the chip has
750 ns at 10 MHz from the last rising edge of the address byte to the first
falling edge of data.

On the highways, bit n of a frame (n = 8 s + 7 - b for bit b of slot s) is
launched by rising edge E0 + 1 + n, where E0 is the edge at which
``tdm_fsync`` is sampled high. Octets go most significant bit first.

Test
----

In normal operation ``test_mode``, ``scan_en`` and ``scan_in[3:0]`` are tied
low, and ``test_clk`` may stop. ``scan_out[3:0]`` then carry the last flop of
each chain and must be ignored.

With ``test_mode`` high, every domain runs on ``test_clk`` through the clock
mux at its root and takes its reset straight from ``rst_n``, so no shifted bit
can reset a flop. With ``scan_en`` also high the chip is in scan shift. The
tester holds ``rst_n`` high through shift, drives every input 18 ns after the
rising edge of ``test_clk`` with 2 ns of hold, and strobes ``scan_out`` 10 ns
before the next rising edge. The functional outputs follow the shifted bits,
so the tester masks them. They settle 2 ns before each rising edge.

Four chains run from ``scan_in[k]`` to ``scan_out[k]``. Each holds sub-chain
k of every lane block (four lanes of 422 flops) and a share of the top's own
flops, so they differ by two at most. A lockup latch stands where a chain
passes between two clock domains on the same edge.

.. list-table:: Scan chains of the eighth ECO round's chip
   :header-rows: 1

   * - Chain
     - Elements
     - Top flops
     - Lane flops
     - Lockup latches
   * - 0
     - 2,648
     - 960
     - 1,688
     - 1
   * - 1
     - 2,647
     - 959
     - 1,688
     - 1
   * - 2
     - 2,646
     - 958
     - 1,688
     - 1
   * - 3
     - 2,648
     - 960
     - 1,688
     - 0

Chain 3 starts with the SPI slave's eight falling-edge flops, which take
each bit half a cycle after ``scan_in[3]``. The lengths come from the flow's
``scan_order.txt`` of the post-route ECO stage, and the shift simulation of
both final netlists passed with 13,256 shift cycles and no changed bit (runs
signoff-clean-2 and signoff-clean-4). That simulation covers
shift only. Capture and fault coverage have not been checked, and no test
patterns exist yet, since they need an ATPG.

The bench's ``testmode`` and ``fill`` runs exercise functional operation with
every domain on ``test_clk``. Both pass on the RTL and on the chip's final
netlist, with the lanes as RTL, in sign-off runs signoff-clean-2 and
signoff-clean-4.

The north-east notch
--------------------

The north-east corner of the core is kept empty for the analog clock
synthesizer of the next revision. It is 30% of the core width by 35% of the
core height, rounded outward to whole placement sites and rows.

.. list-table:: Notch
   :header-rows: 1

   * - Item
     - Value
   * - size
     - 886.56 x 1,031.94 um (914,877 um2)
   * - lower left corner, die coordinates
     - (2,428.32, 2,279.34) um
   * - upper right corner, die coordinates
     - (3,314.88, 3,311.28) um, the corner of the core
   * - lower left corner, core coordinates
     - (2,068.32, 1,916.46) um
   * - die and core
     - 3,675 um die, 2,954.88 x 2,948.4 um core at (360, 362.88) um

Nothing of this revision enters the notch. It has no rows, a hard placement
blockage, routing obstructions on Metal1 to Metal5 and obstructions on
TopMetal1 and TopMetal2, so the power straps stop at its edges. The core ring
runs outside the core, in the 40 um gap between core and pad row, so it
passes the notch on its east and north sides. The floorplan check holds the
placed chip to these keep-outs (``scripts/check_floorplan.py``, in CI). No
check has been run on the routed chip for wires inside the notch, where the
router's obstructions keep it out.

The pads that face the notch are pins 41 to 48 on the east edge, spread over
y = 2,279.34 to 3,311.28 um at a pitch of 128.99 um, and pins 49 to 55 on the
north edge, spread over x = 2,428.32 to 3,314.88 um at a pitch of 126.65 um. All of
them are supply pads, listed under Package, pads and supplies. Their centres
are in :doc:`pads`.

Power and IR drop
-----------------

The power figure comes from sign-off's power check on the final netlist with
its extracted parasitics, with the activity of the bench's workload run
(480 calls at lookahead 3, 5.8 ms) at the typical corner (1.20 V, 25 C). The
activity comes from a run without cell delays, so glitch power is left out,
and each lane counts with the power of its own level's run. We take the
figure as an estimate.

.. list-table:: Power and static IR drop
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - power on the workload, typical corner
     - at most 45.80 mW, release 1.0's
     - 32.87 mW (release 1.0: 45.80 mW)
     - signoff-clean-4
   * - clock power, same run
     - at most 17.19 mW, 10% below release 1.0's
     - 6.32 mW (release 1.0: 19.10 mW)
     - signoff-clean-4
   * - static IR drop at the top
     - 2%
     - 0.322%
     - signoff-clean-4
   * - static IR drop inside a lane
     - 1%
     - 0.066%
     - lane-route-3
   * - both levels added (``scripts/ir_sum.py``)
     - 3%
     - 0.388%
     - signoff-clean-4
   * - supply current against the LEF's DC limits
     - 100%
     - 37.60% at the worst
     - signoff-clean-4

The 3% limit is shared, 2% at the top and 1% in the lane, because a lane's
own drop adds to the top grid's drop at its pins. The drop is static, with
ideal supplies at the pads' pins on TopMetal2. The pads' own current is left
out, and IOVDD and IOVSS are not analysed, since they feed no logic cell or
macro.

Hand-off views
--------------

``make handoff`` writes the views that chip integration takes into
``build/handoff``, from the final databases of both levels, without running a
flow stage again. Run handoff-clean4 wrote 25 files from the release 1.1
build (run signoff-clean-4, a clean checkout of commit 747b817). They stay in the build folder and are not committed.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Chip (``oleander/``)
     - Lane (``lane/``)
   * - GDS
     - with seal ring and fill
     - the routed block
   * - netlist
     - with and without supply pins
     - with and without supply pins
   * - SPEF
     - slow, typical and fast (the extraction, capacitance scaled by 1.12
       and 0.88 at slow and fast)
     - the same
   * - SDC
     - ``func`` and ``shift``
     - ``func`` and ``shift``
   * - LEF
     - abstract of the final database
     - the lane flow's abstract
   * - Liberty
     - timing model of ``func`` at slow, typical and fast
     - the lane flow's views at slow, typical and fast
   * - checks
     - ``readback.tsv``, ``MANIFEST.tsv``
     -

The chip's timing models are read back against flat timing of the chip at
each corner, and in handoff-clean4 all 33 compared figures agree within
0.001 ns (runs/excerpts/handoff_clean4_readback.tsv; handoff-clean2, of
release 1.0, likewise). ``MANIFEST.tsv`` lists every file with its hash and source.

Note that the lane's Liberty check arcs are scalars written at ideal slews,
without the top's 5% derate on the lane's own clock tree. Against the lane's
netlist they read hold at the lane's inputs from 0.055 ns pessimistic to
0.077 ns optimistic at the fast corner (run flat-r15-2). An integrator who
times the chip with the lane's views should keep that margin on paths into a
lane.

What is not signed off
----------------------

The chip is built on the 3,675 um die of this document. The release 1.1
build (run signoff-clean-4, ``make signoff`` in a clean checkout of commit
747b817; doc/release.rst) meets setup and hold at every corner in both modes
(+0.056 ns and +0.011 ns), and its whole sign-off run gives ``SIGNOFF OPEN``
with 29 checks passed and only the two tool rows open; at the release bars
those two fail (run release-1.1). Every own check of the project passes on
it but the floorplan budget, a listed miss. The lane is signed off (runs
lane-route-3, signoff-clean-2 and signoff-clean-4). Each open item stands as
a row of ``signoff/pending`` (runs/release_1_1.rst).

ECO 1 (release 1.2: STATUS.FILL_END and the mends of R31 to R35) is made on
that database and signed off under ``signoff/oleander_eco1.toml`` on the
working build (runs/eco1.rst, runs/eco1_mends.rst, runs/reset_cut.rst): in
the whole run reset-cut-whole-1 every check passes but the same two tool
rows, tried again on the ECO's chip as ``oleander_eco1:routing:top_layer``
and ``oleander_eco1:drc:rule/NW.b1``. Setup is +0.054 ns and hold
+0.010 ns. The release build of 1.2 is still to be made.

.. list-table:: Open items of the chip
   :header-rows: 1

   * - Row
     - Figure
     - Run
   * - ``oleander:routing:top_layer``
     - tool row: the check counts the 36 bond pads as signal routing above
       Metal5, and ``scripts/signal_layers.py`` stands in for it
     - top-final-2, top-eco-1 to top-eco-5, signoff-clean-2, release-1.0,
       signoff-hub-5, signoff-clean-3, signoff-clean-4, release-1.1
   * - ``oleander:drc:rule/NW.b1``
     - tool row: 260 markers inside the black-boxed SRAMs, whose own GDS pass
       the kit's well rules (``make -C flow/gds sram-wells``)
     - top-final-2, top-eco-3 to top-eco-5, signoff-clean-2, release-1.0,
       signoff-hub-5, signoff-clean-3, signoff-clean-4, release-1.1
   * - ``mutants_unkillable``
     - 2 top mutants survive release 1.1's bench, the shaper tail, which no
       reachable state shows, and RESET_CUT's clear, which release 1.1 sets
       only at a drain cut that no run reaches; release 1.2's bench catches
       the second
     - mutants-4, reset-cut-whole-1
   * - ``early/oleander:exceptions:paths``
     - the func bound on ``scan_out`` matches no path before the chains are
       stitched, and passes on the stitched chip
     - ci-early-1
   * - ``floorplan_budget``
     - the floorplan budget reads lane 2's requests and every bank's read
       path 0.04 to 0.47 ns over one cycle less uncertainty, OCV and the
       0.982 ns correlation spread; the chip meets these paths
     - signoff-clean-4
   * - ``grt_margin``
     - the global route stage meets setup and hold on its own parasitics
       (+0.276 ns, +0.055 ns), not with the correlation table's margin
     - place-hub-7, signoff-clean-4

The die is 3,675 um square (13,505,625 um2), the locked die area goal, and
utilization is 51.62% (signoff-clean-4, ``scripts/utilization.py``;
52.73% in release 1.0).

The bank read latency holds at six cycles for every lane and bank on the RTL
and on the final netlists of both levels (runs latency-rtl-1,
latency-netlist-eco8-1 and, on the chip at this outline, latency-netlist-eco3-1
and on the release builds latency-netlist-clean2-1 and
latency-netlist-clean4-1;
runs/latency.rst).
