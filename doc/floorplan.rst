Floorplan and power grid
========================

The chip is a 3,720 um square die with a 64-pad ring around a core of
3,000 x 2,993.76 um. The ten SRAMs stand along the core's edges, where their
pin rows face channels that open toward the middle, and the four lane blocks
stand around the crossbar hub, clear of the corridors that carry the buses
from the channel mouths to the hub. The north-east corner of the core is a
notch that stays empty for the clock synthesizer of the next revision.

Every size and place on this page comes from ``flow/floorplan/floorplan.py``,
which derives it from the plan's sizes and the macros' LEFs and writes the Tcl
that the flow reads. The flow finds the pads, macros and lanes in the netlist
by their masters and instance names, never from a list of coordinates. Core
coordinates count from the core's lower left corner at (360, 362.88) in the
die. The die's own coordinates are used for pads, and elsewhere only where
noted.

Die and core
------------

The core holds whole placement sites (0.48 um) and rows (3.78 um), and starts
on the row grid counted from the die's origin. The first row boundary above
the 360 um margin is at 362.88 um, which leaves 2,997.12 um for rows below the
north margin. That is 792 whole rows, so the core is 6.24 um lower than the
plan's 3,000 um square.

.. list-table:: Die, from the core outward
   :header-rows: 1

   * - Item
     - Size (um)
     - Note
   * - core
     - 3,000 x 2,993.76
     - 6,250 sites by 792 rows
   * - gap for the core ring
     - 40 (west, east), 42.88 (south), 43.36 (north)
     - the core's origin moves up to the row grid
   * - pad row
     - 180
     - ``sg13g2_IOPad*`` cells, 80 um wide
   * - bond pads
     - 70
     - ``bondpad_70x70``, one for each pad cell
   * - seal ring
     - 70
     -
   * - die
     - 3,720 x 3,720
     - 3,000 + 2 x (40 + 180 + 70 + 70)

The notch is 30% of the core width by 35% of the core height, rounded outward
to whole sites and rows so that it is never smaller than that. It starts at
x = 2,100 um and y = 1,942.92 um (514 rows) in core coordinates, and is
900 x 1,050.84 um, or 945,756 um2. In the die it runs from (2,460, 2,305.8) to
the core's corner at (3,360, 3,356.64).

.. list-table:: Keep-outs over the notch
   :header-rows: 1

   * - Keep-out
     - Where it is made
     - Why
   * - rows removed
     - ``rows.tcl``, after ``cut_rows``
     - nothing can be legalized there, and no Metal1 rail is drawn
   * - hard placement blockage
     - ``macros.tcl``
     - keeps global placement, the tree and repair out
   * - routing obstructions on Metal1 to Metal5
     - ``macros.tcl``
     - no signal wire
   * - obstructions on TopMetal1 and TopMetal2
     - ``macros.tcl``
     - pdngen keeps clear of obstructions, so the straps stop at the notch

Pad ring
--------

Each edge has sixteen pads in the bonding order of :doc:`interface`, between
180 um corner cells. The bonding list with every pad's position is
:doc:`pads`, written by ``make -C flow/oleander pads-doc`` from the same table
that places the pads. A pad row runs from 320 um to 3,400 um along its edge.

On the west and south edges the pads are spread evenly, 192.5 um apart. The
east and north edges border the notch. There the run of supply pads nearest
the notch corner (pins 41 to 48 on the east edge and 49 to 55 on the north
edge) is spread over the notch's own span, so that every pad facing the notch
carries supply and every signal pad lies outside that span. The rest of the
edge takes the other pads.

.. list-table:: Pad spacing
   :header-rows: 1

   * - Edge
     - Pins
     - Span (die, um)
     - Pitch (um)
   * - west
     - 1 to 16
     - 320 to 3,400
     - 192.5
   * - south
     - 17 to 32
     - 320 to 3,400
     - 192.5
   * - east
     - 33 to 40
     - 320 to 2,305.8
     - 248.23
   * - east, facing the notch
     - 41 to 48
     - 2,305.8 to 3,356.64
     - 131.36
   * - north, facing the notch
     - 49 to 55
     - 2,460 to 3,360
     - 128.57
   * - north
     - 56 to 64
     - 320 to 2,460
     - 237.78

Pad positions sit on a 1 um grid. No two pads abut, since the narrowest gap
is 48 um (on the north edge), and I/O fillers fill every gap, which keeps
supply pads apart as the kit's rules need. Every pad cell is ``dont_use`` for
synthesis and the flow does not buffer the ports (``DONT_BUFFER_PORTS = 1``).

Banks and channels
------------------

A bank macro (``RM_IHPSG13_1P_1024x64_c2_bm_bist``) is 784.48 x 336.46 um with
all its signal pins on one long edge. Two banks and a 160 um channel make a
pair of 784.48 x 832.92 um. The lower bank is mirrored (MX), so both pin rows
face the channel, and the channel opens toward the middle of the core.

.. list-table:: Bank pairs (core coordinates, um)
   :header-rows: 1

   * - Pair
     - Banks
     - x
     - Lower bank y (MX)
     - Upper bank y (R0)
     - Channel
     - Opens
   * - 0
     - 0, 1
     - 0
     - 60
     - 556.46
     - 396.46 to 556.46
     - east
   * - 1
     - 2, 3
     - 0
     - 952.92
     - 1,449.38
     - 1,289.38 to 1,449.38
     - east
   * - 2
     - 4, 5
     - 0
     - 1,845.84
     - 2,342.3
     - 2,182.3 to 2,342.3
     - east
   * - 3
     - 6, 7
     - 2,215.52
     - 1,050
     - 1,546.46
     - 1,386.46 to 1,546.46
     - west

The west pairs start 60 um above the core's south edge and stand 60 um apart,
so the top pair ends at 2,678.76 um. The east pair stands flush against the
east edge and ends 60 um below the notch, so it starts at
1,942.92 - 60 - 832.92 = 1,050 um.

Each bank slice sits in its channel. After global placement,
``place_guides.tcl`` moves each register that takes a bank's ``A_DOUT`` two
rows into the channel beside its pin, and each cell that drives a bank input
six rows in, and legalization then spreads them along the pin row.
Metal5 over every SRAM carries its
supply straps and is closed to signals by an obstruction (``reserve.tcl``).

Playout row and hub
-------------------

The two playout macros (``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 685.49 x 385.37
um) stand on the south edge, mirrored so that their pins face north, 40 um
apart. The row is centred over the TDM pads, whose centres lie at x = 1,019 to
2,174 um in core coordinates, so ``u_playout_lo`` starts at x = 858.675 um and
``u_playout_hi`` at 1,584.165 um, both at y = 0, and the row ends at
2,269.655 um. The script would hold the row at least 60 um east of the west
pairs to keep the mouth of pair 0's channel open. On this core the centred
row already stands 74.2 um clear of them, so that limit does not bind.

The hub's nominal place is the midpoint of the mouths of the middle west
channel (784.48, 1,369.38) and the east channel (2,215.52, 1,466.46), which is
(1,500, 1,417.92), or (1,860, 1,780.8) in the die. Counted along x and y, that
is 0.76 mm from either mouth and 2.52 mm from the far end of bank 0's pin row.
The placer puts the hub's cells around it.

Lanes
-----

A lane block is 528 x 525.42 um with its signal pins on its west edge. The flow
picks each copy's orientation so that its pins face the hub. Lanes 0 and 1
stand beside the west pairs, 20 um from the banks, with a 340 um horizontal
corridor between them centred on the hub (y = 1,247.92 to 1,587.92 um). The
mouths of pair 1 and of the east pair both open into that corridor.

.. list-table:: Lane blocks (core coordinates, um)
   :header-rows: 1

   * - Lane
     - x
     - y
     - Orientation
     - Pins face
   * - 0
     - 804.48
     - 722.5
     - MY
     - east
   * - 1
     - 804.48
     - 1,587.92
     - R180
     - east
   * - 2
     - 2,452
     - 504.58
     - R0
     - west
   * - 3
     - 1,552
     - 2,448.34
     - MX
     - west

Lane 2 stands on the free ground south of the east pair, 20 um in from the
east core edge and 20 um below bank 6. Its other place would be an east
column, 20 um west of the east pair and south of the corridor, opposite
lane 0. Moving it keeps the ground south of the hub open, 1,119.52 um wide
between lanes 0 and 2, so the buses of the south-west pair and of the playout
macros reach the hub across an open field rather than through a corridor
between two lanes. The cost is wire at the lane boundary. Counted along x and
y, the centre of lane 2's pins is 1.59 mm from the hub, against 0.59 mm in the
east column.

The fourth slot, in the east column north of the corridor, would run into the
notch. A lane there would reach x = 2,195.52 um, past the notch's 2,100 um,
and y = 2,113.34 um, above the notch's 1,942.92 um. So lane 3 stands on the
north edge, 20 um west of the notch and 20 um below the core edge. The ground
between it and the hub stays free, and the north-west pair's buses cross it.
A lane no taller than 335 um would fit the north-east slot below the notch,
and the script would then take it by itself.

There is no slot for a fifth or sixth lane in this core, and ``floorplan.py``
stops with an error for LANES above 4.

Corridors and routing
---------------------

The corridors are sized for the global router, not for the cells. The lane's
abstract blocks Metal1 to Metal4 over the whole block, and the global router
treats the ground over a lane as blocked on Metal5 too, so no layer over a
lane is open to the top's wires. Every bus from the banks and the playout
macros to the hub has to pass between the lanes.

On the previous outline (a 2,820 um core, a 160 um horizontal corridor and
lane 2 in the east column beside the hub) those buses had only the 155 um
vertical corridor between lanes 0 and 2 and the 160 um horizontal corridor,
and both were over capacity. In run top-place-2 a trial global route of the
placed top left 62,019 overflowed edges (Metal2 20,107, Metal3 14,760,
Metal4 23,915, Metal5 3,237), gathered along the horizontal corridor, in the
vertical corridor, at the west channel mouths and in the bus from the east
pair's mouth.

The present floorplan widens the core to 3,000 um and the horizontal corridor
to 340 um. With lane 2 still in the east column, the vertical corridor would
be 335 um wide. Moving lane 2 south of the east pair then replaces that
corridor with the open ground described under Lanes. The table follows the
overflow as each change went in. The middle rows are trial global routes of
the placed top with five congestion passes, so they compare with each other
better than with the two runs, whose global routes had ten. The records are
in runs/top_route.rst.

.. list-table:: Overflowed edges after global routing
   :header-rows: 1

   * - Floorplan and placement
     - Adjustments, Metal2 to Metal5
     - Overflowed edges
   * - 2,820 um core, 160 um corridor, lane 2 beside the hub, density 0.6
       (top-place-2)
     - 0.65, 0.5, 0.15, 0.15
     - 62,019
   * - 3,000 um core, 340 um corridor, lane 2 beside the hub
     - 0.65, 0.5, 0.15, 0.15
     - 47,876
   * - same
     - 0.5, 0.3, 0.1, 0.1
     - 28,110
   * - lane 2 south of the east pair, density 0.35
     - 0.65, 0.5, 0.15, 0.15
     - 22,376
   * - same
     - 0.5, 0.3, 0.1, 0.1
     - 16,987
   * - routability-driven placement at a density of 0.35
     - 0.5, 0.3, 0.1, 0.1
     - 11,667
   * - routing stage after the clock tree, clock nets without non-default
       rules (top-route-1)
     - 0.5, 0.3, 0.1, 0.1
     - 1,367

In run top-route-1 the global route of the routing stage left 1,367
overflowed edges, 502 on Metal2, 329 on Metal3, 461 on Metal4 and 75 on
Metal5. The flow places at a density of 0.35 with routability-driven
placement (``config.mk``), sets the lower layer adjustments in
``fastroute.tcl`` and removes the clock nets' non-default rules before the
global route (``pre_route.tcl``).

Utilization
-----------

Utilization is the area of the SRAMs and of the standard cells of every level,
without fill and decap, over the core less the notch:

    (SRAMs + top cells + LANES x lane cells) / (3,000 x 2,993.76 - 945,756 um2)

The denominator is 8,035,524 um2, or 8.036 mm2. The SRAMs take 2.640 mm2
(eight banks of 0.2639 mm2 and two playout macros of 0.2642 mm2).
``scripts/check_floorplan.py`` counts the rest from the placed databases of
both levels and fails above 55% (the 52% target plus 3 points), and
``scripts/utilization.py`` gives the same ratio from the final databases.

The 3,000 um core is larger than 52% needs at placement, because the
corridors need the room for routing. ``scripts/utilization.py`` on a placement
of this outline at a density of 0.6, with lane 2 still beside the hub, gave
47.6% before the clock tree. We take it as an estimate at placement.

The outline that gives exactly 52% is derived at RTL freeze from the routed
figures, with the clock tree, hold buffers and diodes in. For a used area U
the usable core must be U / 0.52, and a square core of side S less the notch
keeps about 1 - 0.30 x 0.35 = 0.895 of S squared, so

    S = sqrt(U / (0.52 x 0.895))

The routed chip of run top-final-1 gives U = 4.063 mm2: the SRAMs' 2.640 mm2,
0.565 mm2 of top cells and 4 x 0.214 mm2 of lane cells, with taps, the clock
trees, repair buffers and diodes in. That is 50.56% of this outline. At 52% the
usable core would be 7.813 mm2, so S = sqrt(4.063 / (0.52 x 0.895)) =
2,955 um, and with the 720 um that the pad ring, seal ring and core ring take
across the die, the die would be 3,675 um square (13.50 mm2). The outline as
built, a 3,000 um core on a 3,720 um die, is 45 um wider than that, which we
keep for the corridors. ``floorplan.py`` rounds the core to whole rows and the
notch outward, which moves either result by a few um.

Power grid
----------

.. list-table:: Supply grid (VDD and VSS)
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
     - Joins
   * - TopMetal1, TopMetal2
     - core ring in the 40 um gap, 4 um from the core
     - 12 each, 3 apart
     - every core supply pad's ``vdd`` or ``vss`` pin, the notch side too
   * - TopMetal1
     - straps north-south, stopping at the notch and at lane blocks
     - 4, pitch 75.6, offset 13.6
     - ring, Metal1 rails by via stacks, Metal5 SRAM straps
   * - TopMetal2
     - straps east-west, stopping at the notch
     - 6, pitch 75.6, offset 13.6
     - ring, TopMetal1 straps, each lane's TopMetal1 pins
   * - Metal5
     - straps east-west over each SRAM
     - 4, pitch 20, offset 8
     - the SRAM's Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``
   * - Metal1
     - rails along the rows
     - 0.44
     - standard cells

The SRAMs' supply pins run north-south on Metal4, and the strip of periphery
supply next to the pin row is only 38.8 um tall, so the Metal5 pitch of 20 um
crosses it at least once in either orientation. ``VDDARRAY!`` joins VDD. The
lane blocks have their own rails and TopMetal1 straps, which are their supply
pins, and the core's TopMetal2 straps cross them with vias. The pad ring's
IOVDD and IOVSS are joined by abutment of the pad cells and fillers.

The Metal1 rails that reach the core ring join it by a via stack from Metal1
to TopMetal1, 12 um long on every metal. On the west edge these stacks stand
every 3.78 um in the 40 um gap, where the routes between the west banks and
the hub run, and the routes shorted against them. The fifth post-route ECO
round (``flow/oleander/eco5.tcl``) takes out the stacks below TopMetal1 on
the west ring and checks that each of the 253 rails there keeps a Via1 to
the grid outside the strip (the rails' stacks to the TopMetal1 straps, the
first 13.6 um inside the core);
``pdn.tcl`` still builds them, so every rebuild's fifth round takes them out
again. On the eighth round's chip the grid, IR drop (0.468% against the 2%
share) and current density (at most 40.76% of a DC limit) pass (run
top-eco8-1, runs/top_eco.rst).

Flow
----

``make -C flow/oleander TARGET`` runs OpenROAD-flow-scripts with
``flow/oleander/config.mk`` and writes to ``build/oleander``. The lane's views
come from ``build/lane`` (``LANE_VIEWS``), and the lane's ``scan_order.txt``
from its reports (``SCAN_BLOCK_ORDER``).

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Does
   * - ``synth``
     - hierarchical synthesis of the top, with each lane as its Liberty view
   * - ``floorplan``
     - die, pad ring, scan flops, macros, keep-outs, rows and grid
   * - ``global-place``, ``place``
     - placement through global or detailed placement
   * - ``reports``
     - slack and paths at the slow corner and cells by unit after global
       placement, resizing and detailed placement, and global-route congestion
       after detailed placement (``build/oleander/place``)
   * - ``image``
     - pictures of the placed top and of its congestion estimate
   * - ``check``
     - ``scripts/check_floorplan.py`` on the placed database, and the check
       that :doc:`pads` is up to date
   * - ``ci``
     - ``place`` and ``check``
   * - ``pads-doc``
     - rewrites :doc:`pads`

.. list-table:: Hooks
   :header-rows: 1

   * - Stage
     - Script
   * - floorplan
     - ``pad_ring.tcl`` (``FOOTPRINT_TCL``), ``tracks.tcl``, ``fastroute.tcl``,
       then ``flow/scan/scan_replace.tcl``
   * - macro placement
     - ``macros.tcl``: macros, notch blockage and obstructions
   * - tapcell
     - ``rows.tcl``: rows cut at the macros and trimmed at the notch
   * - grid
     - ``pdn.tcl``, then ``reserve.tcl``: Metal5 obstructions over the SRAMs
   * - global placement
     - ``place_guides.tcl``: bank slice registers to their pins, then
       ``flow/scan/scan_stitch.tcl``, then the bond pads
   * - detailed placement
     - ``place_repair.tcl``: setup repair at the slow corner, legalized again

Synthesis keeps every unit as its own module (``SYNTH_HIERARCHICAL = 1``), so
that cells can be counted by unit. The lane's RTL stays out of the top's
synthesis, which takes the lane from its Liberty view. ABC maps with its area
script, and the floorplan strips ABC's buffers. Signal routing uses Metal2 to
Metal5, with Metal1 for pin access only, and the lane routes on Metal2 to
Metal4. Routing tracks follow the cells' grid from the core's origin.

Three choices work around the tools:

* Global placement runs without timing, because the timing-driven mode stops
  in its rebuffering on this design (RSZ-2008, "wire step options empty").
  The resizer and ``place_repair.tcl`` make up for it.
* The bond pads go in after global placement. The scan hooks walk from each
  port through its pad and stop at a second load on the port's net, which a
  bond pad would be. Before resizing they must be in, or the resizer takes
  each port to be far from its pad and buffers the wire outside the pad.
* The bank slice registers are moved, not fenced. A placement region around
  each slice makes the legalizer refuse the other cells that the global placer
  leaves inside it (DPL-0036).

The floorplan check holds a placed database to this page: utilization, the
notch's keep-outs, every pad on its edge in bonding order and at its planned
place, supply pads facing the notch, each macro's orientation and place
(lower bank of a pair MX, upper R0, playout MX with its pins north, lanes as
planned), request and read registers within 100 um of their bank pins, the
routing layers of both levels, and the scan chains' count, their ends and
their balance, with each lane's sub-chains counted from the lane's database.
It reads the legalized placement, since global placement still leaves a few
cells over the notch (17 in run top-place-2) that legalization moves out.
With no scan flip-flops in the database the chains are not checked, and
``--require-scan`` makes that a failure.

Results at placement
--------------------

These figures come from run top-place-2, on the previous outline (a 3,540 um
die, a 2,820 x 2,816.1 um core, a 160 um corridor and lane 2 beside the hub),
with the RTL as it stood at the first full synthesis, scan in and the lane's
placed abstract (528 x 525.42 um, with scan). The clock tree and hold repair
are not in, and the SRAMs are timed by their Liberty views. They are estimates
of the floorplan's fitness, not of the chip.

.. list-table:: Setup at the slow corner (102.4 MHz, 5% OCV, 3% setup uncertainty), ideal clocks
   :header-rows: 1

   * - Stage
     - core_clk WNS (ns)
     - TNS (ns)
     - Other groups
   * - global placement
     - -19.380
     - -11,207
     - host_clk -2.950, recovery -7.956
   * - after resizing
     - -4.610
     - -767.3
     - all met
   * - detailed placement with setup repair
     - -0.019
     - -0.019
     - all met, recovery 1.418

Before resizing, the core reset and the hub's select lines still drive
hundreds of pins through single gates, so the first row shows only how far
apart the logic stands. After resizing the hub's arbitration and request muxes
(``bank_req_wdata``, ``bank_req_addr``) are 4.6 ns short. Setup repair closes
them to one endpoint at -0.019 ns, against the target of -0.49 ns at placement.

.. list-table:: Top cells without buffers and ties, by unit
   :header-rows: 1

   * - Unit
     - Cells
   * - ``u_hub``
     - 7,528
   * - ``u_host_fifo``
     - 1,737
   * - ``gen_bank[*].u_bank`` (eight slices)
     - 1,440
   * - ``u_dispatcher``
     - 1,429
   * - ``u_spi_regs``
     - 801
   * - ``u_writer``
     - 740
   * - ``u_tdm``
     - 531
   * - ``u_loader``
     - 477
   * - ``u_host_if``
     - 375
   * - ``u_spi_slave``
     - 365
   * - ``u_clock_reset``
     - 198
   * - synchronizers and glue
     - 83
   * - total
     - 15,704

Utilization at detailed placement was 54.0% of that outline's 7.107 mm2 of
usable core, with the SRAMs at 2.640 mm2, the top's cells at 0.435 mm2 (ties
and repair buffers included) and four lanes of 0.190 mm2. That was already
above the 52% target before the clock tree and hold buffers. The bank read
registers stood within 36 um of their ``A_DOUT`` pins and the request
registers within 54 um of the bank inputs. The four scan chains hold 2,648,
2,647, 2,647 and 2,647 flops, each with four lane sub-chains of 422.

The trial global route of this run, with its 62,019 overflowed edges, led to
the present outline (see Corridors and routing).

.. list-table:: Run times (4 threads)
   :header-rows: 1

   * - Step
     - Time
   * - synthesis
     - about 1 min
   * - floorplan, pads, scan flops, macros and grid
     - 16 s
   * - global placement (a first pass without the ports, then the full one)
     - 18 s, 1 min 31 s
   * - resizing
     - 47 s
   * - detailed placement and setup repair
     - 1 min 3 s
   * - reports with global routing
     - about 5 min
