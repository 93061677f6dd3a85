Sizes and budgets
=================

This page derives the main numbers of :doc:`specification` from the
requirements, so that a change to one of them shows what else moves.

Throughput
----------

A V.90 data frame carries six symbols, and each call sends 8,000 symbols a
second, so 480 calls need 480 x 8,000 / 6 = 640,000 frames a second. Each
lane stage takes at most 480 core cycles a frame, so a lane decides up to
102.4 MHz / 480 = 213,333 frames a second and LANES = 4 gives 853,333, a third
more than needed. At 640,000 frames a second four lanes would have 640 cycles
a frame.

The figure that shows this is ``lane_frame_cycles`` = LANES x core cycles /
frames decided, taken over a burst in which every record already holds three
frames, so that every frame in the burst runs the full search of 16 candidates
of 24 symbols. Dividing by frames accepted would count frames that only fill
the lookahead and take a fraction of the search, which hides a slow shaper.

Run candidate by candidate, the shaper's 384 filter steps at one a cycle would
leave 96 cycles of the 480 for reading four record words and writing them
back. Sharing the candidates' common frames cuts the search to 180 steps, which
leaves room for bank contention. The sustained rate is measured by the bench's
workload run and recorded in runs/.

The host bus carries one byte a cycle at 25 MHz, and a frame message is eight
bytes, so the bus can deliver 3.125 million frames a second, 4.9 times the
need. The workload burst is limited by the lanes, not the bus.

Crossbar
--------

.. list-table:: Accesses for one frame
   :header-rows: 1

   * - Stage
     - Reads
     - Writes
   * - encoder
     - 13 (masks and word 12)
     - 0
   * - mapper
     - 12 (masks)
     - 0
   * - shaper
     - 4 (words 12 to 15)
     - 4 (words 12 to 15)

That is 33 accesses a frame, 0.07 a cycle for each lane, and 0.28 a cycle over
four lanes spread on eight banks, so arbitration rarely delays a request.

Bank read cycle
---------------

The macro's access at the slow corner is 7.3 ns. With 5% OCV that is
7.67 ns of the 9.766 ns period. Less 0.293 ns of setup uncertainty, 1.8 ns
remain for the wire from DOUT to the bank read register, its setup and the
skew between the macro's clock pin and the register. This is why the bank
read register sits within 100 um of the DOUT pins, and why the macro's clock
pin may not be later than its read register's.

Port budgets
------------

.. list-table:: Port budgets at the pads
   :header-rows: 1

   * - Port
     - Clock
     - Budget
     - Derivation
   * - host inputs
     - host_clk, 40 ns
     - input delay 18 ns, hold 2 ns
     - the host's clock-to-out and board
   * - host_ready
     - host_clk
     - output delay 28 ns
     - 40 ns less the 12 ns clock-to-out into 10 pF
   * - tdm_fsync
     - tdm_clk, 122.07 ns
     - input delay 50 ns, hold 2 ns
     - backplane
   * - tdm_hwy
     - tdm_clk
     - output delay 110.07 ns
     - 122.07 ns less 12 ns
   * - spi_mosi, spi_cs_n
     - spi_sclk, 100 ns
     - input delay 40 ns
     - SPI master
   * - spi_miso
     - spi_sclk, falling edge
     - output delay 38 ns
     - launched at 50 ns, 12 ns clock-to-out before the rising edge at 100 ns

An SPI read leaves the chip 750 ns between the last rising edge of the address
byte and the first falling edge of data: the rest of the address byte's last
period and the eight periods of the turnaround byte, less half a period. The
core needs about 30 cycles (300 ns) of it for synchronizing the request,
waiting behind one loader access and reading a bank.

Playout buffer
--------------

Sixteen frames of 128 slots on four highways are 16 x 128 x 4 x 8 = 65,536
bits, exactly two 1024x32 macros. A call's frame covers six TDM frames, and the
window keeps P - f between 2 and 10, so writes land two to fifteen frames ahead
of the frame playing and a decision can come four frames early or late around
the middle of the window (P = f + 6 at a decision) with no octet lost.

The idle fill writes 2,048 words at one a ``tdm_clk`` cycle, 250 us, two TDM
frames.

Resets
------

.. list-table:: Reset lengths
   :header-rows: 1

   * - Reset
     - Length
     - Why it is enough
   * - ``rst_n``
     - 250 ns low
     - every flop is reset asynchronously, so the length only has to cover
       the reset tree's delay of a few ns. 250 ns, two ``tdm_clk`` periods,
       is the tested minimum with a wide margin.
   * - core
     - drain, at most 2,206 cycles and cut at 4,096, then the host stop, at
       most 21 cycles, then 14 cycles
     - the drain bound is derived below. The host stop takes one cycle for
       ``host_stopping``, at most four ``host_clk`` edges (160 ns) and three
       core cycles to see ``host_stopped``. The synchronizers release within
       two cycles of the end.
   * - host
     - 32 core cycles, the domain cleared from cycle 25
     - ``host_ready`` stops within four ``host_clk`` edges (160 ns, 17 cycles)
       of the start, before the clear at 244 ns. The clear lasts 8 cycles,
       which the two-stage synchronizer and the FIFO's Gray pointers need
       far less than.
   * - TDM
     - 64 core cycles, the domain cleared from cycle 57
     - the highways stop within four ``tdm_clk`` edges (488 ns, 50 cycles) of
       the start, before the clear at 557 ns. Then the 250 us fill.

A correct drain ends when the frame that the dispatcher holds has left its
lane. In the worst case every lane's three stages are full, the held frame's
call X has just entered a first stage behind two other frames, and the held
frame may enter a lane only once X has left every stage. We count the stage
times from the RTL at L = 3 and H = 3, the longest search, and add every
wait that another master can cause.

.. list-table:: Drain bound
   :header-rows: 1

   * - Term
     - Cycles
   * - X's lane: the shaper finishes the two frames ahead of X and then X,
       393 cycles a frame, with the encoder (266) and mapper (117) ahead of
       it
     - 1,174
   * - the held frame: 4 cycles to reach an encoder, then encoder, mapper and
       shaper (266 + 117 + 392)
     - 779, so 1,953
   * - the dispatcher's three quiet cycles and ``drain_done``
     - 5, so 1,958
   * - the playout writer's last port A write after the last write-back
     - 8, so 1,966
   * - waits for a bank (up to LANES = 4 cycles an access) and for the
       playout writer (up to 24 cycles a write-back), for X's lane and for
       the held frame
     - 135 + 105, so 2,206

The sum takes every wait at its worst at once, so it is an upper bound. The
cut at 4,096 cycles lies well above it, so with ``host_clk`` running
RESET_CUT marks only a drain that has stopped, and a host that waits 25 us
after a core reset waits longer than any correct drain and stop take (22 us).

RESET_CUT also marks a core reset that went ahead without seeing
``host_ready`` stop, because ``host_clk`` was stopped. Such a reset is
asserted at the cut, 4,096 cycles (40.0 us) after the CTRL write takes
effect, which is within 200 ns of the last rising edge of its data byte. It
is held 14 cycles and released through the two-stage synchronizer, 40.4 us
after that edge at most, so a host waits 41 us unless ``host_clk`` runs
from the write until the reset is asserted.

Floorplan and utilization
-------------------------

Utilization is the area of the SRAMs and of the standard cells of every level,
without fill and decap, over the core less the notch.

.. list-table:: Area
   :header-rows: 1

   * - Item
     - Area
   * - eight 1024x64 banks, 784.48 x 336.46 um
     - 2.112 mm2
   * - two 1024x32 two-port macros, 685.49 x 385.37 um
     - 0.528 mm2
   * - standard cells of both levels, routed, with taps, clock trees, repair
       buffers and diodes (run top-final-1)
     - 1.423 mm2
   * - total at 52%
     - 7.813 mm2 of usable core

The core is larger than that. A core of 3,000 x 3,000 um less a notch of
30% x 35% (900 x 1,050 um) leaves 8.055 mm2. Each side adds 70 um of seal
ring, a 70 um bond pad, a 180 um pad row and a 40 um gap for the core ring, so
the die is 3,720 um square. As built, the core is 2,993.76 um tall, a whole
number of 3.78 um rows, the notch is rounded outward to 900 x 1,050.84 um and
the usable core is 8.036 mm2. :doc:`floorplan` gives the positions that
follow.

The extra room is for routing, not for cells. On the previous 2,820 um core
the design placed at LANES = 4 reached 54.0% before the clock tree, but its
trial global route left 62,019 overflowed edges in the corridors between the
lane blocks (run top-place-2, runs/top_place.rst). With the 3,000 um core,
wider corridors, lane 2 south of the east pair and the routing settings of
:doc:`floorplan`, the global route left 1,367 (run top-route-1), and a
placement of this outline measured 47.6% before the clock tree. Routed, it
measures 50.56% (run top-final-1), and the outline that gives exactly 52%, a
2,955 um core on a 3,675 um die, is derived in :doc:`floorplan`. A 528 um lane block leaves no room for a fifth or
sixth lane in this core.

Bank pairs are two macros and a 160 um channel, 784 x 833 um. Three pairs
stand on the west edge from y = 60 um, 60 um apart (to y = 2,679 um), and the
east pair from y = 1,050 um ends at 1,883 um, 60 um under the notch at
1,943 um. The playout row, two macros 40 um apart, is 1,411 um wide and 385 um
tall on the south edge, centred over the TDM pads between the west pairs and
the east edge.

Static IR drop
--------------

The limit of 3% of the supply is shared between the levels, because a lane's
own drop adds to the drop of the top grid at its pins: 2% at the top and 1%
inside the lane.
