Floorplan and power grid
========================

The chip is a 3,675 um square die with a 64-pad ring around a core of
2,954.88 x 2,948.4 um. The ten SRAMs stand along the core's edges, where their
pin rows face channels that open toward the middle, and the four lane blocks
stand in one column east of the hub, with their pins facing it, so that no
bank bus crosses a lane. The north-east corner of the core is a notch that
stays empty for the clock synthesizer of the next revision.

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
on the row grid counted from the die's origin. The outline comes from the
utilization target (see Utilization): a 2,955 um core square, rounded inward.
The first row boundary above the 360 um margin is at 362.88 um, which leaves
2,952.12 um for rows below the north margin. That is 780 whole rows, so the
core is 2,948.4 um tall, and 6,156 whole sites make it 2,954.88 um wide.

.. list-table:: Die, from the core outward
   :header-rows: 1

   * - Item
     - Size (um)
     - Note
   * - core
     - 2,954.88 x 2,948.4
     - 6,156 sites by 780 rows
   * - gap for the core ring
     - 40 (west), 40.12 (east), 42.88 (south), 43.72 (north)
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
     - 3,675 x 3,675
     - 2,955 + 2 x (40 + 180 + 70 + 70), 13,505,625 um2

The notch is 30% of the core width by 35% of the core height, rounded outward
to whole sites and rows so that it is never smaller than that. It starts at
x = 2,068.32 um and y = 1,916.46 um (507 rows) in core coordinates, and is
886.56 x 1,031.94 um, or 914,877 um2. In the die it runs from
(2,428.32, 2,279.34) to the core's corner at (3,314.88, 3,311.28).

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
that places the pads. A pad row runs from 320 um to 3,355 um along its edge.

On the west and south edges the pads are spread evenly, 189.69 um apart. The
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
     - 320 to 3,355
     - 189.69
   * - south
     - 17 to 32
     - 320 to 3,355
     - 189.69
   * - east
     - 33 to 40
     - 320 to 2,279.34
     - 244.92
   * - east, facing the notch
     - 41 to 48
     - 2,279.34 to 3,311.28
     - 128.99
   * - north, facing the notch
     - 49 to 55
     - 2,428.32 to 3,314.88
     - 126.65
   * - north
     - 56 to 64
     - 320 to 2,428.32
     - 234.26

Pad positions sit on a 1 um grid. No two pads abut, since the narrowest gap
is 46 um (on the north edge), and I/O fillers fill every gap, which keeps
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
     - 2,170.4
     - 1,023.54
     - 1,520
     - 1,360 to 1,520
     - west

The west pairs start 60 um above the core's south edge and stand 60 um apart,
so the top pair ends at 2,678.76 um. The east pair stands flush against the
east edge and ends 60 um below the notch, so it starts at
1,916.46 - 60 - 832.92 = 1,023.54 um.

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
apart. The row is centred over the TDM pads as far as the west pairs allow:
it must stay 60 um east of them to keep the mouth of pair 0's channel open,
and on this core that limit binds. So ``u_playout_lo`` starts at
x = 844.48 um and ``u_playout_hi`` at 1,569.97 um, both at y = 0, and the row
ends at 2,255.46 um.

The hub's nominal place is the midpoint of the mouths of the middle west
channel (784.48, 1,369.38) and the east channel (2,170.4, 1,440), which is
(1,477.44, 1,404.69), or (1,837.44, 1,767.57) in the die. The lanes' pins
are turned toward it, and the hub's return box stands against the lane column
at its height (next section). Up to release 1.0 no box held the hub, and the
placer spread its cells over the field west of the lane column and into the
gap between lanes 0 and 1.

Hub parts and bank channels
---------------------------

The hub is placed as parts, which the flow finds by hierarchy and register
name (``flow/oleander/hub_parts.tcl``). A request part holds one bank's
request register (``bank_req_*``), the request mux that feeds it and the
arbiter's pointer, and a return part holds one master's return register
(``rsp_*``) with its return mux. A gate belongs to a part when it lies in that
part's data cone and in no other part's, so the arbiters' shared decode and
the grant OR are placed freely. The arbiter state that every arbiter reads
(``granted_last``, ``refused_last``) is the part ``hub``. Each bank's gated
cells, its clock gate and the 173 registers that it clocks, form the part
``channel_B``.

``floorplan.py`` sizes a box for each group of parts from their own cell
area (``flow/floorplan/hub_parts.tsv``, written by
``flow/oleander/part_areas.tcl`` from the floorplan's database) and a
density:

.. list-table:: Boxes
   :header-rows: 1

   * - Box
     - Parts
     - Cells (um2)
     - Density
     - Place (um)
   * - ``hub_return``
     - ``return_0`` to ``return_4``
     - 43,012
     - 0.25
     - 1446 to 1860, 1560 to 1975
   * - ``hub_state``
     - ``hub``
     - 944
     - 0.40
     - 2290 to 2339, 1594 to 1642
   * - ``hub_request_01``
     - ``request_0``, ``request_1``
     - 18,549
     - 0.40
     - 1900 to 2270, 1394 to 1519
   * - ``hub_request_23``
     - ``request_2``, ``request_3``
     - 19,830
     - 0.40
     - 1900 to 2270, 1539 to 1673
   * - ``hub_request_45``
     - ``request_4``, ``request_5``
     - 18,779
     - 0.40
     - 1900 to 2270, 1693 to 1820
   * - ``hub_request_67``
     - ``request_6``, ``request_7``
     - 19,436
     - 0.40
     - 2290 to 2510, 1662 to 1883
   * - ``channel_0`` to ``channel_7``
     - one bank's gated cells each
     - 13,804 each
     - 0.23 to 0.26
     - the bank's half of its channel

The request boxes stand in the gap between lanes 0 and 1, which every lane
reaches in about a millimetre (lane 3 through the throat at bank 6's
corner): the east pair's box at its channel's mouth, and the west pairs'
stacked against the column's west edge in the order of their channels. The
return box stands at the hub point against the column, where the eight read
buses meet and next to the lanes' return pins. The arbiter state box stands
among the request boxes, below the east pair's box and beside the second
west pair's, because every arbiter reads it. In the return box, up to
eco-hub-5, ``granted_last`` stood 0.6 mm from the arbiters, and that path
was the last one to miss setup (runs/release_1_1.rst). A channel box is the bank's
half of its pair's channel, a row clear of the middle and 40 um clear of the
mouth, because legalization moves cells by a row or two and the mouth fills
with the buses' repair buffers. The registers on a pin row's end stand 25 um
inside the macro's span for the same reason.

The global placer's own regions do not work on this design (runs
place-regions-1 and -2, runs/release_1_1.rst), so the boxes are
guides. After the first global placement, ``place_regions.tcl`` spreads each
part evenly over its box in the order that the placement gave it (sorted by
y into bands of equal count and each band by x), steps every other cell out
of the boxes, legalizes the parts inside their boxes with regions that only
this step sees, holds them, and places the rest again. The parts are movable
again for resizing and legalization. Detailed placement only legalizes
(``ENABLE_DPO = 0``), because its wire length pass moved part cells up to
19 um out of their boxes. ``scripts/check_floorplan.py`` holds
the placed and the final database to the boxes: no gated register may stand
outside its pair's channel, and at most 2% of a box's cells more than 10 um
outside it. The first boxes, at the hub point and at a density of 0.40,
left global route with 926 and 440 overflowed gcells, and the placement's
own estimate fell from 1,654 and 730 overflow to 0 as the return box went
to 0.25 and the parts were spread evenly (place-hub-1 to -5).

Budgets
~~~~~~~

``floorplan.py --budget`` (``flow/floorplan/budget.py``, run by ``make
own-checks``) checks three budgets on the boxes and fails on each miss.

The first is the wires. A path between a lane, a box and a bank is taken as
(cells + wire x length) x 1.05 + setup, where 1.05 is the OCV of the
constraints, and must fit in one cycle less the setup uncertainty and the
correlation spread, 9.766 - 0.293 - 0.982 = 8.491 ns. The length runs from a
box's centre to the farthest pin of the group, round the macros, the lanes
and the notch, and lane 3's wires leave its corridor by the throat or the
channel under lane 0, whichever is shorter. The grant, which comes back to
the lanes in the cycle of the request, is checked as a loop from each lane
through the state box to every lane's grant pin.

The spread is the gap between the least and the most that the extraction
read worse than the flow's global route estimate on the 40 worst paths of
place-hub-5's routed chip, 0.332 to 1.314 ns (rc-corr-7,
``runs/excerpts/rc_corr_hub5.txt``). The global route stage must keep the
most, 1.31 ns, as its margin. The budget's figures come from the extraction
itself, so a path that the estimate reads only 0.33 ns better needs
1.31 - 0.33 = 0.98 ns of extracted slack to show that margin at global
route. The 0.9 ns of the eco8 chip (runs/rc_correlation.rst) was measured
on release 1.0's layout with its slews repaired, and it is neither figure
for this layout.

The cell and wire figures are kept in ``flow/floorplan/path_budget.tsv``,
which ``flow/floorplan/path_figures.py`` writes from a routed chip read flat
at the slow corner with the extraction. For each class it takes the worst
path, and the cells figure is that path's delay less the wire on its own
length, which runs from the launching cell to the capturing cell by way of
its farthest cell. The wire figure is the slope of stage delay against
stage length over the 777 distinct stages of the reported paths. We first
counted every gate delay on the path as cells. A gate that drives a long
wire is slowed by it, so the wire was counted twice, and with release 1.0's
figures the budget read eco-hub-5's grant loops 1.8 to 2.8 ns longer than
its extraction. The table below was made with figures from eco-hub-5:
0.446 ns/mm of wire, 7.27 ns of cells from a lane's request register to a
hub request register, 6.03 ns round the grant loop and 7.58 ns from the
arbiter state to a request register. The committed figures are now from
eco-hub-7c, the layout of release 1.1: 0.415 ns/mm of wire, 6.98 ns of
cells on a lane's request, 6.16 ns round the grant loop, 6.75 ns from the
arbiter state and 6.92 ns from a bank's read register to a return
register.

On the boxes that eco-hub-5 was built from, the budget's worst path of each
class compares as follows with the worst path between the same places on
eco-hub-5's extraction, read flat at the slow corner and given as delay x
1.05 + setup:

.. list-table:: Budget against eco-hub-5's extraction, boxes of place-hub-5 (ns)
   :header-rows: 1

   * - Class
     - Release 1.0 figures
     - eco-hub-5 figures
     - Extraction
   * - lane to request box
     - 8.97
     - 9.04
     - 9.07
   * - grant loop
     - 10.79
     - 8.39
     - 8.22
   * - lane to state registers
     - 8.94
     - 8.33
     - 8.22
   * - state registers to request box
     - 7.99
     - 8.94
     - 9.24
   * - request box to bank
     - 7.67
     - 2.50
     - 2.47
   * - bank to return box
     - 7.48
     - 8.28
     - 8.25
   * - return box to lane
     - 4.86
     - 3.68
     - 3.02

Row by row the new figures read the extraction 0.38 ns short to 1.75 ns
long, where the old ones ranged from 1.40 ns short to 5.52 ns long.

The second is the tracks out of lane 3's corridor. Lane 3's 359 nets must
pass the throat (413 tracks) or the channel under lane 0 (464), after the
global route's layer adjustments, 877 tracks in all. A return part in the
corridor would bring every bank's 75 read nets in as well, 884 nets, which
fails.

The third is the area: a repeater every 1,600 um of each bus, a hold cell
on each of the 77 bank inputs that the request register drives, and a
repair allowance of 3.35% of the parts' cells. The room counts from the
measured chip without these cells of its own (``area.own``), because the
budget estimates them afresh. The first version took the room that release
1.0 left below 53% (21,069 um2) and added the estimate on top, but release
1.0's 52.73% already held 974 repeaters on these buses, 2,061 hold cells
before the banks and 9,088 um2 of repair, about 65,800 um2 in all. On
eco-hub-5 the estimate for its own boxes was 1,213 repeaters against 1,520
on the buses, 616 hold cells against 593 (512 on ``A_DIN``, 78 on
``A_ADDR``) and 8,338 um2 of repair against 8,450. The repeaters are a fifth
short, most of it on the lanes' request nets, which reach four boxes and
got 318 repeaters where the estimate gives 172.

On the current boxes, with the arbiter state in its own box, the tracks
(359 of 877) and the area (46,412 of 162,203 um2) pass, and so do the grant
loops and the arbiter state's paths. With eco-hub-7c's figures the check
fails on lane 2's requests to three request boxes (8.53 to 8.59 ns against
8.491 ns) and on every bank's read path to the return box (8.54 to
8.96 ns). With eco-hub-5's figures it failed on the lanes' requests (over
by 0.12 to 0.55 ns) and the state box's paths (0.21 to 0.28 ns). The new
worst read path of a bank carries 0.74 ns more cells than eco-hub-5's,
from ``rsp_master`` to a return register's tag. eco-hub-7c's extraction
meets all of these paths (setup +0.056 ns at sign-off); the budget fails
because it asks the extraction for the whole 0.982 ns correlation spread,
which is the margin that the global route stage cannot yet keep
(``grt_margin`` in ``signoff/pending``). The check stays failing on these
paths (``floorplan_budget``).

``path_budget.tsv`` is written again from a new build with::

   python3 flow/floorplan/path_figures.py --run RUN --flat-run RUN

after ``make own-checks`` on that build, since it reads the build's final
views and the parasitics that ``scripts/flat_timing.py`` left in
``build/flat_timing``.

Bank wires on the routed chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/bank_paths.py`` (``make reports``) times each bank's worst request
path (hub request register to the bank slice, edge 1 to 2) and read path
(bank read register to a hub return register, edge 4 to 5) flat at the slow
corner on the extraction, against the 9.766 ns cycle. On the release build
(signoff-clean-4, ``make reports`` as run reports-clean4):

.. list-table:: Worst path of each bank's wires, slow corner, func mode (ns)
   :header-rows: 1

   * - Bank
     - Request cells
     - Request wire
     - Request slack
     - Read cells
     - Read wire
     - Read skew
     - Read slack
   * - 0
     - 1.44
     - 0.26
     - 6.17
     - 8.03
     - 0.21
     - -0.05
     - 0.47
   * - 1
     - 1.81
     - 0.25
     - 5.72
     - 7.54
     - 0.25
     - -0.01
     - 0.97
   * - 2
     - 1.86
     - 0.18
     - 5.93
     - 7.56
     - 0.19
     - +0.18
     - 1.21
   * - 3
     - 1.18
     - 0.27
     - 6.53
     - 7.70
     - 0.22
     - -0.00
     - 1.20
   * - 4
     - 1.88
     - 0.40
     - 5.95
     - 7.97
     - 0.21
     - -0.40
     - 0.20
   * - 5
     - 2.91
     - 0.37
     - 5.62
     - 7.83
     - 0.22
     - -0.33
     - 0.40
   * - 6
     - 1.27
     - 0.05
     - 6.51
     - 7.57
     - 0.25
     - +0.46
     - 1.40
   * - 7
     - 1.81
     - 0.08
     - 5.81
     - 6.91
     - 0.23
     - +0.01
     - 1.65

Cells include clock to output and the repeaters on the long wires; wire is
the interconnect delay alone. The request paths end at the bank's clock
gate enable (bank 5's at its write register) and keep 5.6 to 6.5 ns. The
read paths keep 0.20 to 1.65 ns, the least at bank 4 into a return
register's tag: with the gated registers in their channels the read
registers' clock comes within 0.46 ns of the return registers', where
release 1.0 lost 0.9 to 1.4 ns of skew on every read path. On eco-hub-5,
the layout before the arbiter state's box, the read paths kept 1.1 to
2.0 ns.

Lanes
-----

A lane block is 528 x 525.42 um with its 359 signal pins on its west edge
(``flow/lane/pins.tcl``), so a copy can only face east or west. Every lane
faces west, toward the hub. Three stand in a column whose east edge is 20 um
clear of the notch, and the fourth stands east of the playout row, under the
east pair.

.. list-table:: Lane blocks (core coordinates, um)
   :header-rows: 1

   * - Lane
     - x
     - y
     - Orientation
     - Pins face
   * - 0
     - 1,520.32
     - 485.37
     - R0
     - west
   * - 1
     - 1,520.32
     - 1,540
     - MX
     - west
   * - 2
     - 1,520.32
     - 2,085.42
     - MX
     - west
   * - 3
     - 2,275.46
     - 478.12
     - R0
     - west

Lane 0 stands 100 um above the playout row, which leaves a channel for the
playout pins under it. Lanes 1 and 2 stand 20 um above the east channel and
20 um apart. The column is split at the east channel, so the east pair's bus
runs west to the hub through the 529 um gap between lanes 0 and 1 and crosses
no lane. Lane 3 stands 20 um east of the playout row and 20 um below bank 6.
Its bus leaves its west edge into the 227 um corridor between it and lane 0,
turns north and joins the east pair's bus in the same gap.

There is no slot for a fifth or sixth lane in this core, and ``floorplan.py``
stops with an error for LANES above 4.

Corridors and routing
---------------------

The corridors are sized for the global router, not for the cells. The lane's
abstract blocks Metal1 to Metal4 over the whole block, and the global router
treats the ground over a lane as blocked on Metal5 too, so no layer over a
lane is open to the top's wires. The SRAMs block Metal1 to Metal4 and keep
Metal5 for their supply straps. On the previous floorplan (runs top-place-2
and top-route-1) lanes 0 and 1 stood between the west channels and the hub,
and the west pairs' buses had to pass between and around them. In
top-route-1, 10,100 of the 17,800 congested gcells lay over the lane blocks.

In this floorplan every bus runs in open ground. A bank slice's bus to the
hub is 86 request nets (valid, write, address 10, data 64, master 3, tag 2,
time 4, first) and 75 read nets (valid, master, tag, time, first, data 64),
161 in all, and a pair's is 322. A lane's bus is its 359 pins: 159 to and
from the crossbar, 58 from the dispatcher, 71 to the playout writer, 14 of
done events, 32 of latency registers, 12 of the play frame and the rest
clock, reset and scan.

.. list-table:: Buses by corridor
   :header-rows: 1

   * - Corridor
     - Size (um)
     - Buses
     - Nets
   * - west field, x = 784.48 to 1,500.32, between the west pairs and the
       lane column
     - 716 wide, the core's height
     - pairs 0, 1 and 2, lanes 0 to 2, host, dispatcher, SPI, playout port A
     - 966 bank, 1,077 lane
   * - gap between lanes 0 and 1, x = 1,520.32 to 2,170.4
     - 529 tall
     - east pair, lane 3
     - 322 bank, 359 lane
   * - corridor between lanes 0 and 3
     - 227 wide
     - lane 3
     - 359
   * - channel under lane 0
     - 100 tall
     - playout pins under the lane
     - up to 150

The flow places at a density of 0.35 with routability-driven placement
(``config.mk``), sets the lower layer adjustments in ``fastroute.tcl`` and
removes the clock nets' non-default rules before the global route
(``pre_route.tcl``). The global route stage stops with the database written
when its first route leaves any overflow, so detailed routing never starts on
an overflowed route.

Clock tree
----------

The core clock enters at its west pad. ``pre_cts.tcl`` places the clock mux
that selects the test clock (``u_core_clk_mux``) at the middle of the
bounding box of the sinks that it drives, and puts a trunk of ``buf_8``
stages every 250 um along the path from the pad to it, and another from the
test clock's pad. The tree builder then balances the core clock from the
middle. Each bank's clock gate (``sg13g2_slgcp_1``) is placed in its channel
beside the macro's clock pin, so that the gated tree starts at the bank.
After the tree, ``post_cts.tcl`` puts a ``buf_8`` beside each bank's gate to
drive its tree, since the gate's own drive gave its first stage 0.94 ns of
slew, and moves the macro's clock pin onto that buffer's net, ahead of the
bank's registers. The tree builder does not look past a buffer, so that
buffer goes in after the tree. Fanout 8 binds every clock net, from the
kit's Liberty limit, through ``CTS_CLUSTER_SIZE`` and ``split_clock_fanout``.
The tree step, and the post-route ECO stage again, put buffers in front of
a lane's clock pin when the lane's registers, counted at the pin plus the
insertion of the lane's own view (1.24 ns at the slow corner), run more than
0.25 ns ahead of the mean of the top's registers.

Two more steps follow the tree in ``post_cts.tcl``. A register clock pin
whose slew at the slow corner exceeds 0.15 ns on the placement estimate
(about 0.1 ns at typical, against sign-off's 150 ps there) gets a
``buf_8`` at the middle of its group, at most eight pins within 60 um on
one net: the banks' gated registers lie far apart, and the tree builder hung
some straight on a mid-level buffer 700 um away. In shift mode ``test_clk``
reaches every domain through that domain's clock mux, and the host, TDM and
SPI domains, with their small trees, take it 1.5 to 2.0 ns before the
core's registers; delay cells on each mux's test input bring each domain's
mean arrival, read at each register's active edge, within 0.25 ns of the
core's (``balance_test_clocks``), which sign-off's test clock port skew and
shift hold both need.

.. list-table:: Core clock insertion at the slow corner, placement estimate after the tree (run top-cts-1)
   :header-rows: 1

   * - Part of the path
     - Delay (ns)
   * - port and pad (``sg13g2_IOPadIn``)
     - 0.47
   * - trunk, six ``buf_8`` stages
     - 0.97
   * - clock mux
     - 0.30
   * - tree to the top's registers
     - 2.2 to 3.1
   * - bank clock gate and its buffer, ahead of a bank's tree
     - 0.71

The targets for the core clock, at the slow corner on the extraction, are a
largest register insertion of 5.0 ns and at most 1.0 ns between the earliest
and the latest register, a lane's registers counted at its clock pin plus
its own insertion (1.06 to 1.26 ns in its slow view). Release 1.0 reached
4.04 to 5.75 ns (signoff-clean-2): the banks' gated registers lay over the
hub field, so banks 0 and 1's trees ran up to 2.3 ns behind their gates, and
the register tree came 0.8 ns before the lanes and the gated trees, which
the tree builder balances as a separate tree of macro sinks.

Three changes answer this. Each bank's gated registers now stand in its
channel (previous sections), so its tree spans only the pin row and every
bank's registers come within 0.06 ns of each other. The tree builder takes
``buf_4`` and ``buf_8`` below a ``buf_16`` root, with repeaters every 200 um
(``CTS_ARGS``), in place of ``buf_16`` everywhere, which was most of the
chip's clock power. And ``post_cts.tcl`` puts ``buf_4`` stages in front of
the register tree's root until its registers' mean is within 0.1 ns of the
mean of the lanes' and the gated registers (``eco_register_tree_balance``,
six stages in place-hub-5). On place-hub-5's tree the core clock spans 3.98
to 4.47 ns on the placement estimate (insertion 4.49 ns and spread 0.63 ns
with the lanes), and every bank macro's clock comes 0.68 ns before its
earliest read register.

What now limits the insertion is the path before the tree: 0.50 ns through
the pad, 1.19 ns along the trunk's seven ``buf_8`` stages and 0.38 ns through
the clock mux, 2.06 ns in all, then twelve to thirteen tree stages of 0.12
to 0.15 ns each over a 2.2 mm spread of registers. The banks' gated trees add
the gate and its buffer (about 0.5 ns) after the macro tree. The spread is
now set by the tree's own skew (0.5 ns over the top's registers) and by the
farthest lanes, lanes 1 and 2, whose clock pins come 0.1 to 0.25 ns late.
``scripts/clock_report.py`` checks the built tree on each level's final
database with its extraction: insertion, spread with the lanes and skew per
clock, the SRAM clock pins against their read registers, clock-net fanout,
the lanes' balance (0.5 ns at most), and the two targets.

Utilization
-----------

Utilization is the area of the SRAMs and of the standard cells of every level,
without fill and decap, over the core less the notch:

    (SRAMs + top cells + LANES x lane cells) / (2,954.88 x 2,948.4 - 914,877 um2)

The denominator is 7,797,291 um2, or 7.797 mm2. The SRAMs take 2.640 mm2
(eight banks of 0.2639 mm2 and two playout macros of 0.2642 mm2).
``scripts/check_floorplan.py`` counts the rest from the placed databases of
both levels and fails above 55% (the 52% target plus 3 points), and
``scripts/utilization.py`` gives the same ratio from the final databases.

The outline was derived at RTL freeze from the routed figures, with the clock
tree, hold buffers and diodes in. For a used area U the usable core must be
U / 0.52, and a square core of side S less the notch keeps about
1 - 0.30 x 0.35 = 0.895 of S squared, so

    S = sqrt(U / (0.52 x 0.895))

The routed chip of run top-final-1, on the earlier 3,000 um core, gave
U = 4.063 mm2: the SRAMs' 2.640 mm2, 0.565 mm2 of top cells and 4 x 0.214 mm2
of lane cells, with taps, the clock trees, repair buffers and diodes in. At
52% the usable core is 7.813 mm2, so S = sqrt(4.063 / (0.52 x 0.895)) =
2,955 um, and with the 720 um that the pad ring, seal ring and core ring take
across the die, the die is 3,675 um square (13,505,625 um2, the limit in
``signoff/oleander.limits.toml``). ``floorplan.py`` rounds the core inward to
whole sites and rows and the notch outward, so the usable core is 7.797 mm2
and the same cells give 52.1%. The chip built on it measures 52.53% after
its post-route ECO stage (run top-eco-1), with the lane output buffers, the
clock trunk and the repair at global route in, and ``make own-checks`` holds
it within a point of 52%.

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
     - 12 each, 3 apart; from release 1.2 the TopMetal2 bands are 11 wide and 5 apart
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

TM2.bR asks 5 um of space beside a TopMetal2 line wider than 5 um over a run
of more than 50 um, which the ring's 3 um gap breaks on the north and south
sides. Release 1.2's ECO takes 1 um from each TopMetal2 band on the side
that faces the other and rebuilds the TopVia2 arrays that no longer fit
(``eco/eco1_ring.tcl``), and ``make wide-space-eco1`` checks the rule on the
GDS. The TopMetal1 sides keep their 3 um, since TopMetal1 has no such rule.

The SRAMs' supply pins run north-south on Metal4, and the strip of periphery
supply next to the pin row is only 38.8 um tall, so the Metal5 pitch of 20 um
crosses it at least once in either orientation. ``VDDARRAY!`` joins VDD. The
lane blocks have their own rails and TopMetal1 straps, which are their supply
pins, and the core's TopMetal2 straps cross them with vias. The pad ring's
IOVDD and IOVSS are joined by abutment of the pad cells and fillers.

The Metal1 rails that reach the core ring join it by a via stack from Metal1
to TopMetal1, 12 um long on every metal. On the west edge these stacks stood
every 3.78 um in the 40 um gap, where the routes between the west banks and
the hub run, and in run top-eco3-1 eight of the nine routing shorts were
signal wires crossing them. ``reserve.tcl`` takes out the stacks below
TopMetal1 in the west margin once the grid is built, and stops the flow
unless each rail that reaches the margin keeps a Via1 to a TopMetal1 strap
inside the core (the first strap is 13.6 um inside). The ring, its straps and
their TopMetal2 joints stay. On the east edge a rail at the notch's lower
edge has no strap inside the core, so the east margin keeps its stacks, and
no bank bus runs there.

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
   * - ``cts``
     - clock trunk, bank clock gates at their macros, tree, setup and hold
       repair on placement parasitics
   * - ``global-route``
     - global route, which stops on any overflow, then three rounds of repair
       on its parasitics with a reroute and diodes after each, and a table of
       each round's figures (``global_route.tcl``, ``5_1_grt_rounds.tsv``)
   * - ``route``, ``final``
     - detailed routing with one antenna round at most, fill cells,
       extraction, final reports, netlist and the flow's GDS
   * - ``eco``
     - the post-route ECO stage (``post_route_eco.tcl``) on the extraction,
       in a variant of its own, then fill, extraction, reports and GDS again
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
   * - ``part-areas``
     - rewrites ``flow/floorplan/hub_parts.tsv``, the hub parts' and bank
       channels' cell areas, from this build's floorplan database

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
     - ``pdn.tcl``, then ``reserve.tcl``: Metal5 obstructions over the SRAMs,
       the rails' via stacks out of the west margin
   * - global placement
     - ``place_guides.tcl``: the hub parts and the banks' gated cells into
       their boxes and the rest placed again (``place_regions.tcl``), bank
       slice registers to their pins, then ``flow/scan/scan_stitch.tcl``,
       then the bond pads
   * - detailed placement
     - ``place_repair.tcl``: setup repair at the slow corner, legalized again
   * - clock tree, before
     - ``pre_cts.tcl``: the core clock's mux at the middle of its sinks with a
       trunk of buffers from the west pad, the test clock's trunk to the same
       mux, each bank's clock gate beside its macro's clock pin
   * - clock tree, after
     - ``post_cts.tcl``: a buffer after each bank clock gate with the macro's
       clock pin on it, fan-out split, the register tree's root balanced
       against the lanes and the gated trees, setup and hold repair
   * - global route
     - ``pre_route.tcl``: layer adjustments, clock nets without non-default
       rules, diodes at the lane boundary
   * - every stage
     - ``set_rc.tcl`` (``LAYER_PARASITICS_FILE``): wire RC of the estimates,
       fitted on the extraction (runs/rc_correlation.rst)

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
