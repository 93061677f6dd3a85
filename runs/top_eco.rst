Chip sign-off and post-route ECO
================================

Run top-final-1: the routed chip
--------------------------------

Fill, extraction, the final netlist and the flow's GDS ran on the routed
database of top-route-1. The flow's GDS merge stopped at first, because the
lane's GDS was not among the merged files ("LEF Cell 'lane' has no matching
GDS/OAS cell"). With it added, ``make -C flow/gds chip`` put on the seal ring
and the tiled fill, and the whole of ``signoff run signoff/oleander.toml``
ran on the result. Nine checks passed outright, and gatesim, placement,
macros, grid, antenna, power, IR drop, LVS, corners, parasitics and levels
passed but for their now empty pending rows.

.. list-table:: top-final-1, the checks that failed
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -8.73 ns, hold -2.34 ns (func, slow); shift setup -3.89 ns
     - see below
   * - electrical
     - 6,541 pins over the slew limit, 406 over capacitance
     - scan_en unbuffered (236 ns at the scan flops' SCE), long crossings
   * - clocks
     - clock pin slew 894 ps at typical; test_clk port skew 2.74 ns
     - bank clock gates; host, TDM and SPI trees 2 ns shorter than the core's
   * - sdc
     - host_data min 3.97 ns against at most 2
     - chip budgets referred to the mean register arrival, not the pin edge
   * - structure, crossings
     - 3 latches, 23 crossings not listed
     - scan lockup latches; scan and power-on reset paths
   * - equiv, rtl
     - 16 lane scan_in pins differ from the RTL
     - scan stitched through the lanes
   * - routing
     - 36 nets above Metal5
     - the bond pads (tool row in signoff/pending)
   * - drc
     - 5 to 8 windows a metal under 25% coverage; 260 NW.b1
     - no fill over the lanes; NW.b1 inside the SRAM macros, see below

The sign-off figures of top-final-1: IR drop 0.466% at the top (0.532% with
the lane's, ``scripts/ir_sum.py``), power 48.05 mW, utilization 48.04% by the
sign-off's count and 50.56% by ``scripts/utilization.py``, 50,610 cells in
all levels. ``scripts/current_density.py`` on its currents: worst 41% of a
DC limit (Metal3 beside the west pads). The scan shift simulation passed on
the final netlists of both levels (13,256 shift cycles), once the stitch's
own order file was used, and the four-state run passed with scan_out not
judged (see below).

``scripts/flat_timing.py`` linked the chip's final netlist and SPEF with the
lane's in all four lanes. Its figures differ from sign-off's, which times the
lanes by their Liberty views:

.. list-table:: Flat timing of top-final-1
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Worst path
   * - func, slow
     - -7.569
     - -2.117
     - lane 1 ``mem_req_bank[2]`` to ``u_hub/bank_req_wdata[235]``
   * - func, fast
     - +2.111
     - -0.927
     - ``bank_req_wdata`` to ``gen_bank[5]`` ``mem_wdata[36]``
   * - shift, slow
     - -3.645
     - -2.117
     - ``scan_in[3]`` to ``u_spi_slave/shift_out[3]``
   * - shift, fast
     - -1.435
     - -0.957
     - ``scan_in[3]`` to ``u_spi_slave/shift_out[3]``

``scripts/clock_report.py`` gave core_clk a spread of 4.06 ns over 3,259
registers (3.74 to 7.81 ns at the slow corner), and the bank SRAMs' clock
pins 3.34 to 6.75 ns. The lanes' clock pins sat at 2.40 to 3.18 ns, which with
their own 1.24 ns tree put the lanes' registers near the core's mean of
4.79 ns.

The NW.b1 markers are all inside five of the eight bank macros (0, 1, 3, 6 and 7), in strips
1.66 um wide that run up the bit array. In the GDS that sign-off checked
(``drc/checked.gds``) the macros are black boxes, yet the array's NWell is
still there, as 1.15 um stripes in the top cell with nothing that joins them.
In the chip's own GDS the same stripes belong to the SRAM's
``RM_IHPSG13_1P_BITKIT_TAP`` and ``_CELL_SUB`` cells, beside their taps. The
kit's deck with the same tables (nwell, nbulay) finds no marker in either
SRAM's own GDS (``make -C flow/gds sram-wells``), so we take the markers for
an effect of the black-boxing and keep them as a tool row.

The timing misses had three causes, which flat timing and the sign-off paths
both showed.

- Each bank's clock gate (``sg13g2_slgcp_1``, the kit's only gate with a test
  enable) sits by the hub, 1.5 mm from its bank, and drove the wire to the
  bank's tree itself: 0.60 pF, 3.8 ns of slew, 2.7 ns of delay. The bank
  registers were clocked up to 4 ns after the hub's, hence hold -2.34 ns on
  ``bank_req_wdata`` to ``mem_wdata`` and setup misses the other way.
- Nets the router sent around the lane blocks carry up to 0.74 pF on a
  single gate (``u_hub/_11944_``, a nand3_1, 7.3 ns), and scan_en was never
  buffered, since the functional SDC holds it constant.
- In shift, test_clk reached the host, TDM and SPI registers 2 ns before the
  core's, and chain 3 began on the SPI slave's falling-edge shift register,
  which left 2 ns for the tester's 18 ns input budget.

Run top-final-1b: the same layout, constraints and entries fixed
----------------------------------------------------------------

The chip's budgets are pin timing now: each counts from its clock's edge at
the clock pad, which is how sign-off times pads. The lockup latches, the scan
and power-on reset crossings, the lanes' scan_in pins (held low in the
equivalence checks, as the RTL ties them) and the output pads' board load are
listed in ``signoff/oleander.toml``. A run of the timing and logic checks on
the top-final-1 layout (``--only``, run top-final-1b) then gave:

.. list-table:: top-final-1b
   :header-rows: 1

   * - Check
     - Result
   * - structure, crossings, equiv, rtl, corners, parasitics, constrained, exceptions, sdc
     - pass
   * - slack
     - as before inside the chip; shift setup at ``scan_in`` passes; ``scan_out[1]``
       misses its functional output budget by 1.93 ns and ``spi_miso`` its
       shift budget by 1.24 ns, both into a 10 pF pad
   * - clocks
     - as before: clock pin slew 894 ps, test_clk port skew 2.74 ns, core_clk
       port skew 0.90 ns
   * - electrical
     - 6,530 slew pins, 395 capacitance pins at the slow corner

The chip's fill then went over the lanes on every metal and over the banks
on Metal5. On the top-final-1 layout so refilled, the kit's density deck
(``make -C flow/gds density``, 698 s) passes every Metal4 and Metal5 window,
but 4 windows on Metal1, 7 on Metal2 and 7 on Metal3 stay under 25% (17.4 to
24.8%), all over the lanes and the hub between them, where the routing
leaves little room at the fill's 0.8 um clearance. Metal5 reaches 59.74% over
the whole chip, against a maximum of 60%.

Post-route ECO
--------------

The ECO is a stage of its own on the extracted database (``make -C
flow/oleander eco eco2``, ``flow/oleander/eco*.tcl``). Each round loads the
previous round's final database and SPEF, reads the SDC again, makes its
changes, legalizes only new and resized cells, destroys the wires of every
net whose pins changed or moved, and routes those nets again with an
incremental global route and the detailed router, then runs the flow's fill,
final report and GDS steps.

The first try did everything in one round: gate buffers, slew and
capacitance repair (1,175 buffers), setup repair (627 resized, no buffer,
since every buffering move failed without estimated parasitics) and hold
repair (1,693 buffers). The hold repair worked on a clock that the new gate
buffers had not changed in its view (hold still read -2.29 ns), so most of
those buffers were not needed. Detailed routing of the 6,185 changed nets
stood at 1,505 violations after 16 iterations, and we stopped it.

The second try left timing repair to a second round. Its detailed routing
reached 219 violations and then stalled between 219 and 294 for ten
iterations. Its reports put them at the west edge, between the core and the
pads: tie cells stood up to 900 um from the flops whose unused reset pin
they hold, and each flop that repair resized took its long tie net into
routing again. We stopped it too, and the first round now moves every tie
cell with a single load more than 30 um away next to it (3,074 cells).

The third try's incremental global route of 5,268 nets was still in the
maze router after 30 minutes: with no congestion setting of its own, the
reroute ran the default 50 passes, where the full global route runs 10. We
stopped it, and the reroute now runs 10 passes too. With 10 passes the
fourth try was still in the maze router after 28 minutes, so moving 3,074
tie cells cost more than it saved. The fifth try leaves them in place and
keeps every register at its size instead (``set_dont_use`` on the scan flops
for the ECO's repairs), so that no tie net is routed again.

.. list-table:: ECO rounds
   :header-rows: 1

   * - Round
     - Changes
     - Nets routed again
     - Router violations
   * - eco, try 1 (stopped)
     - gate buffers, repair_design, setup, hold
     - 6,185
     - 1,505 at iteration 16
   * - eco, try 2 (stopped)
     - gate buffers, test clock delays, chain 3, repair_design
     - 2,304
     - 219 to 294, iterations 10 to 17
   * - eco, try 3 (stopped)
     - as try 2, and the tie cells moved
     - 5,268
     - not reached (global reroute past 30 minutes)
   * - eco, try 4 (stopped)
     - as try 3, global reroute with 10 passes
     - 5,268
     - not reached (global reroute past 28 minutes)
   * - eco, try 5 (stopped)
     - as try 2, with 10 passes, registers kept at their size, tie cells left in place
     - 1,933
     - 1,514 at iteration 5, most at the west pads
   * - eco, try 6
     - as try 5, with setup, hold and shift hold repair, and the pad ring closed to the reroute
     - 2,204
     - 751 at iteration 5, 383 at 13, 133 at 23, 131 to 209 to the stop, 161 at 35
   * - eco, try 7
     - as try 6, less derating in the reroute, test_mode buffered, delay cells for leftover hold
     - 2,201
     - 437 at iteration 0, 56 at 20, 27 from 36 to 40; then 468 diodes and a second route

The fifth try's router put most of its 1,514 violations at the west edge
(x under 400 um), as shorts with IOVSS, IOVDD and the I/O fillers: bank and
hub nets were sent through the pad ring, whose I/O supply rings are pins on
Metal3 to Metal5 and cost the global router no capacity. The sixth try closes
the ring to the reroute with region adjustments of 1.0 on Metal2 to Metal5, up
to 25 um short of the pads' inner edge, where their core-side pins lie. It
also repairs timing in the same round, on placement estimates, since those
see the new gate buffers (setup -2.64 ns on 34 endpoints before repair and
-2.20 ns after, hold -0.68 ns; the extracted figures will differ).

The sixth try's router stayed between 131 and 209 violations from
iteration 14 until the session stopped it. Its last report (iteration 35)
held 161 markers, 143 of them Metal3 shorts, and all but a few came from four
nets: two new wires from ``repair_design`` to ``bank_req_wdata`` registers in
the west corridor, a hub net and lane 0's reset. Their global route ran out
to x = 0 through the pad ring and north along it, so the detailed router
could only short them against IOVSS, IOVDD and the I/O fillers. The rest of
the reroute was clean.

The corridors between the banks are full after the full route, and the
incremental route counts the routed wires as usage on top of the flow's
derating (0.5 on Metal2, 0.3 on Metal3), so they read as overflowed and the
router moved the overflow to the ring, whose closed capacity costs it no
more. The seventh try derates less in the reroute (0.3, 0.15, 0.05 and 0.05
on Metal2 to Metal5). It also frees test_mode for ``repair_design``, since
the functional SDC's case analysis had hidden its net (4.7 ns of slew at the
clock muxes' selects), and puts a delay cell in front of each hold endpoint
that repair leaves with setup slack to spare.

Five core nets of the seventh try still touch the ring's inner 8 um
(``5_9_eco_ring_nets.rpt``, x from 288 um), clear of the pads' supply rings,
and the router went from 437 markers to 27 by iteration 36, none near the
pads. In the same session, ``repair_antennas`` then stopped with ODB-0269
(it could not write markers to the results folder); the global route's
congestion report setting from earlier in the session seems to be the cause,
since the same database routed and repaired in a session of its own
(``eco_route.tcl``, as the flow's own detailed routing does) ran through.
That cost one detailed route (46 minutes).

Chip fill density
-----------------

The 800 um windows over the lanes and the hub fell short of 25% on Metal1 to
Metal3 (M2Fil.h at 17.35%). The fill script dropped every free polygon that
took no 4 um tile, because KLayout's ``fill_region`` hands those back apart
from the leftovers of polygons that did, so the narrow channels between wires
never saw the smaller tiles. Both now go on to the next tile size, 1 um strips
run along each metal's routing direction after the 2 um squares, and fill
keeps 0.6 um from drawn Metal2 and Metal3. On the refilled base GDS the kit's
density deck passes every window (worst Metal1 39.8%, Metal2 27.1%, Metal3
27.7%, Metal4 28.7%), with Metal5 at 59.76% against its 60% maximum. The fill
rules MxFil.a1, b and d were checked with the kit's deck on a 300 um
cut-out and with a tiled script over the whole chip, with no marker apart
from tiles clipped at the cut-out's edge. The fill's coupling to the wires,
which extraction does not see, was not measured. Sign-off's DRC on the
ECO's chip (top-eco-7) passes every density window too.

Run top-eco-7: sign-off of the ECO's chip
-----------------------------------------

The seventh try's database went through the flow's fill, extraction, final
report and GDS steps, the chip's own seal ring and fill, and a whole
``signoff run signoff/oleander.toml -D variant=eco --record``
(runs/excerpts/top_signoff_eco7.txt). Verdict FAIL, with 23 checks passed.

.. list-table:: top-final-1 against top-eco-7
   :header-rows: 1

   * - Item
     - top-final-1
     - top-eco-7
   * - func setup, slow
     - -8.73 ns
     - -8.51 ns (bank 3's ``rsp_valid`` to ``u_hub/rsp_data[108]``)
   * - func hold, slow / fast
     - -2.34 / -0.78 ns
     - -0.81 / -0.72 ns (bank 0's ``mem_wdata`` to the SRAM's ``A_DIN``)
   * - shift hold, slow
     - -2.34 ns
     - -1.31 ns (``scan_in[1]`` to ``u_tdm/hwy[3]`` SCD)
   * - slew / capacitance pins, slow
     - 6,541 / 406
     - 1,338 / 427
   * - clock pin slew, typical
     - 894 ps
     - 821 ps (``u_hub/bank_req_wdata[298]``)
   * - test_clk port skew
     - 2.74 ns
     - 2.52 ns (``u_spi_slave/shift_in[0]``)
   * - fill density windows
     - 32 under 25%
     - all pass
   * - routing shorts, LVS
     - 0, clean
     - 10 shorts, 5 LVS short groups
   * - antenna nets
     - 0
     - 14 (worst ratio 510, ``bank_req_addr[21]``)
   * - IR drop, power
     - 0.466%, 48.05 mW
     - 0.468%, 48.24 mW

The ECO cut hold and slew where it was aimed: the bank clock gates'
buffers brought hold from -2.34 to -0.81 ns, and slew pins fell by four
fifths. Setup did not move. The worst paths now run from the banks' response
registers to the hub, so the banks' clock, which the gate buffers made
earlier, is the next cause to read. The placement estimates that the ECO
repaired on had read -0.06 ns, so they miss the extracted wires of the
corridors by far, and the remaining slew and capacitance misses sit on the
hub's rebuffered wires (``wire10695`` 9.4 ns). The ECO's detailed routing
stopped at its bound with 37 markers, of which sign-off's checker keeps 10
shorts (six in the west corridor near x = 340 um, four on Metal5 by the
hub), and one antenna round left 14 nets over the ratio. Each stands in
``signoff/pending``. The two 'tool:' rows were tried again with signoff
1.6d and fail as before.

Own checks on the ECO's chip: the scan shift simulation passes with the
ECO's scan order (13,256 cycles, no changed bit), the four-state run passes,
utilization is 50.75%, and ``scripts/signal_layers.py`` passes. Flat timing
reads func setup -7.10 ns and hold -0.74 ns at the slow corner, shift hold
-1.09 ns.

Not done in this run: a second ECO round on this extraction, and a second
antenna round on the ECO's routing.

Second ECO round (variant eco2): repair on the global routes
------------------------------------------------------------

Cause read from top-eco-7. The worst setup path ran from bank 3's
``rsp_valid`` register into the hub: the register drove 750 fF (slew
1.85 ns), a ``nand4_1`` in the hub's response mux drove 462 fF (slew
8.2 ns, 6.1 ns of delay) and a ``buf_1`` from the first flow's long-wire
repair drove the rest. The launching bank register took its clock 1.5 ns
after the capturing hub register (5.19 against 3.67 ns), since the bank's
tree hangs below its gate and the gate's buffer. The recovery miss was the
same kind: the reset net from the power-on synchronizer ran through
``buf_1`` and ``buf_2`` repair buffers into 557 fF with a 3.5 ns slew. The
first round had repaired on placement estimates, on which every one of
these paths met (setup -0.06 ns after repair); its own report before
repair, on the extracted wires, read -7.12 ns. The crossings between the
hub, the banks and the lanes run round the lane blocks, far longer than
their Steiner trees, so the estimates hid them.

``flow/oleander/eco2.tcl`` therefore estimates every wire from the global
routes that the database holds (the guides that detailed routing followed)
and repairs slew, capacitance and setup on them. On these estimates the
input database read setup -5.63 ns and hold -0.87 ns, against -6.96 and
-0.82 ns on its extraction in the same session. The round also puts a
``buf_8`` in front of each group of register clock pins over 150 ps at the
slow corner (86 nets, 230 groups), four more delay gates on the SPI clock
mux's test input for the shift port skew, and routes again the 19 signal
nets in the first round's final shorts.

Tries that were stopped, each on its first error:

- The resizer stopped with RSZ-0074 ("found route to 1 pins, expected 2")
  on a net whose guides, read back as routes, do not reach a pin at the
  router's own pin position.
- A fresh global route in the session instead routed no net at all: the
  global router leaves every net that has wires.
- A guard that set dont_touch on nets whose guides miss a pin's centre
  flagged 4,208 nets, among them bank responses, and still missed the lane
  pin of ``lat_max[5]``; it was dropped. Each RSZ-0074 net is now set
  dont_touch when the resizer names it, listed in
  ``5_9_eco_untreed.rpt``, and the command runs again: five nets, the same
  that the parasitics estimate warns of (EST-0026).
- The first clock buffer stopped the session with a floating-point
  exception in the legalizer, whose grid had not been built; check_placement
  builds it now.
- Hold repair on the global routes had the router route the corridors again
  for each delay cell and placed no batch in 20 minutes. Hold is repaired on
  placement estimates, as in the first round.
- The reroute list stopped on a shorted net that the database did not
  know: the router's report writes names with their escapes
  (``gen_bank\[0\]``), and reading its line as a Tcl list had dropped
  them. The names are now split on white space and looked up as written.

The sixth try ran through repair. Repair of slew and capacitance on the
global routes inserted the bulk of the buffers; the five nets without a
tree were left untouched. On the global routes setup went from -5.63 ns to
-0.92 ns (``spi_miso``, whose pad nets the guides serve worst), and the
slew and capacitance report fell from about 1,490 lines to 77. Hold, then
repaired on placement estimates, went from -0.08 to +0.05 ns in function
with 44 buffers. The global routes had read -1.94 ns there (a scan input of
the hub), so the two estimates disagree on hold by almost 2 ns, and only
extraction decides. In shift, the SPI clock's new delay made the path into
the SPI slave's first register -2.46 ns; five buffers and two delay cells
brought it to +0.05 ns. In all, 1,498
cells were new or changed and 1,647 nets went to be routed again, none of
them through the pad ring.

Its detailed routing (40 iterations, about 4 minutes each towards the end)
went from 36,000 markers after the first pass to 14 at the bound, all
shorts. Ten of them lie at the core's west edge (x 331 to 360 um, y 911 to
915 um), on Metal3 against VDD and VSS, where bank response nets turn from
one corridor into the next over the core ring: the first round's shorts
sat at the same place, and routing those nets again did not move them, so
the cause is the nets' path round the west end of the banks, not the
router's luck. The next round should keep the global route out of the strip
west of the bank macros.

Antennas: the round's antenna repair did not fit the session's time, so
``eco2`` has none (the Makefile runs it with ``ECO_ANTENNA_ROUNDS=0``). A
repair started from the saved detailed route in a variant of its own
(top-eco2a-try1) inserted 144 diodes for 79 nets and then stopped with
GRT-0232 (congestion too high), with the router's allow-congestion setting
and without it. In the first round the repair ran in the routing session
itself, which is where the next round should run it.

Run top-eco2-6: whole sign-off of the second round's chip
---------------------------------------------------------

Fill, extraction, the final netlist, the flow's GDS and ``make -C flow/gds
chip TOP_VARIANT=eco2`` ran on the routed database, then ``signoff run
signoff/oleander.toml -D variant=eco2 --record``. Verdict FAIL: 22 checks
passed; sdc failed; slack, clocks, electrical, routing, antenna, LVS and DRC
are open. The DRC's only rule left is NW.b1 inside the SRAMs (the tool row),
260 markers as before. Excerpts: ``runs/excerpts/top_signoff_eco2_6.txt``.

The sdc failure came from the constraint on ``scan_out`` in function. To
clear an early-run miss in CI, its ``set_max_delay 20`` had been replaced by
a negative output delay (-10.234375 ns, the same 20 ns); the whole run's sdc
check asks every output delay for a port entry with ``output_ns``, and an
entry cannot have its maximum below its minimum. The ``set_max_delay`` is
back, and the early run's unmatched exception on the unstitched ``scan_out``
stands as an ``early/`` row in ``signoff/pending``. Run top-eco2-6b, ``signoff
run --only sdc,constrained,exceptions,slack,clocks,electrical`` on the same
layout with that SDC, passes sdc, constrained and exceptions, and gives the
same slack, clocks and electrical figures. The record in
``runs/signoff.csv`` is top-eco2-6's, so its exceptions (21) and excepted
endpoints (429) are those of the negative output delay; the committed SDC
gives 22 and 433.

.. list-table:: top-eco-7 against top-eco2-6 (timing from top-eco2-6b)
   :header-rows: 1

   * - Item
     - top-eco-7
     - top-eco2-6
   * - func setup, slow
     - -8.51 ns, 633 endpoints
     - -1.85 ns, 237 endpoints (bank 3's ``rsp_valid`` to ``u_hub/rsp_data[16]``)
   * - func hold, slow / fast
     - -0.81 / -0.72 ns
     - -0.71 ns (bank 0's ``mem_wdata`` to ``A_DIN``) / -0.98 ns (hub scan inputs, 402 endpoints)
   * - recovery, slow
     - -2.46 ns
     - -0.72 ns, 14 endpoints
   * - shift hold, slow
     - -1.31 ns
     - -0.80 ns (``scan_in[2]`` to the SPI slave)
   * - slew / capacitance pins, slow
     - 1,338 / 427
     - 100 / 155
   * - clock pin slew, typical
     - 821 ps, 255 pins
     - 161 ps, 3 pins
   * - test_clk port skew, slow
     - 2.52 ns (SPI registers early)
     - 1.83 ns (SPI ``shift_out[7]`` late), 1 of 85
   * - routing shorts, LVS
     - 10, 5 short groups
     - 14, 6 short groups
   * - antenna nets
     - 14
     - 79 (no antenna round)
   * - IR drop, power
     - 0.468%, 48.24 mW
     - 0.472%, 48.59 mW

The repair on the global routes did what the first round could not: setup
went from -8.51 to -1.85 ns, recovery from -2.46 to -0.72 ns, and slew pins
fell from 1,338 to 100. The clock-pin buffers cleared 252 of the 255 slow
clock pins. Hold at the fast corner got worse: on the global routes the
hub's scan inputs had read -1.94 ns, but hold was repaired on placement
estimates, which read them at -0.08 ns; extraction sides with the global
routes. The next round should repair hold on the global routes too, with a
reroute cheap enough to allow it (fewer congestion passes per update). The
SPI delay overshot for the falling-edge ``shift_out[7]``; the other 16 SPI
port registers are within the limit. The worst setup path is still bank 3's
``rsp_valid`` into the hub's response mux.

Own checks on the second round's chip (``make own-checks
TOP_VARIANT=eco2``, ``runs/excerpts/top_own_checks_eco2_6.txt``): the scan
shift simulation passes on both levels (13,256 cycles, no changed bit), the
four-state run passes, utilization is 50.97%, current density is at most
41.65% of a DC limit, the summed IR drop is 0.538% against 3%,
``scripts/signal_layers.py`` and both SRAM well checks pass. Flat timing
reads func setup -1.16 ns and hold -0.65 ns at the slow corner, -1.14 ns
at the fast one, shift hold -0.75 ns. The clock report fails one item: bank
0's SRAM clock pin arrives at 4.870 ns, after the earliest of its read
registers (4.746 ns), since the clock-pin buffers moved bank 0's registers
earlier.

Round three: repair on the extraction (top-eco3-1)
---------------------------------------------------

``flow/oleander/eco3.tcl`` (``make -C flow/oleander eco3``) starts from the
second round's extracted database. Sign-off's slow and fast SPEFs of
top-eco2-6 differ from the flow's ``6_final.spef`` only in their capacitance
unit (1.12 and 0.88 PF against 1 PF), so the round reads the flow's
extraction once a corner with that unit scaled (``eco_corner_spef``, with
tests in ``tests/test_eco_spef.py``). In the session it read setup -1.845 ns
and hold -0.984 ns, sign-off's figures for top-eco2-6 to the picosecond.

Causes read in top-eco2-6's reports and in probes on its layout:

- The hold miss at the hub's scan inputs (-0.98 ns fast) is clock skew. The
  core tree's ``clknet_7_47_0`` carries 838 fF and reaches
  ``clkbuf_leaf_79`` 1.15 ns (fast) and 1.64 ns (slow) after its driver;
  40 clock nets add over 0.1 ns of wire delay at the fast corner. The second
  round's clock-pin buffers changed these nets, and its reroute laid them on
  detours round the corridors (the one above runs some 360 um east, 600 um
  north and back west to loads 200 to 400 um from its driver).
- Routed again alone in a probe (wires destroyed and the driver taken off
  and put back, so that the global router takes the net as changed), those
  nets got the same routes, apart from the gated clocks of banks 1 and 5.
  So this round leaves the clock nets as they are and repairs the data
  paths against the clock arrivals that the layout has.
- The setup miss (-1.85 ns, bank 3's ``rsp_valid`` into
  ``u_hub/rsp_data[16]``) has a launch clock 2 ns later than the capture
  clock through two such detoured clock nets, a net of 652 fF after
  ``rebuffer12787``, a chain of ``buf_1`` fanout buffers at 1.1 ns of slew
  and a ``nand4_1`` into 174 fF.

What the round does, in order: slew and capacitance repair (140 buffers,
18 resized cells), setup by resizing and pin swaps only (165 cells up, 38
swaps; a new buffer's net has no extracted wire, so it would read short),
hold in function (797 delay cells) and in shift (13), and the detailed
placement of the new and changed cells alone. The 18 nets in top-eco2-6's
shorts are marked for the global router, and Metal3 is closed to it in the
west core margin (x 295 to 360 um). 2,052 nets were routed again. In the
session the round ended at setup -0.805 ns (one endpoint, ``rsp_data[16]``)
and hold +0.050 ns in both modes. The session took under two minutes.

A global-route estimate of the result (every net from its guides, the
flow's single RC) read setup -1.15 ns on two endpoints and hold -0.91 ns
at ``u_hub/rsp_data[93]``; the guides read the detoured clock nets longer
than the extraction does (``clknet_7_47_0``: 1.94 ns fast on the guides,
1.15 ns extracted), so the hold figure there is not the layout's.

Detailed routing: 40 iterations, ending at 22 violations (from 1,818 at
the second); the antenna round then found 139 violations and inserted 236
diodes, and its detailed route, again to 40 iterations, ended at 31
(the flow's antenna check then found 7 nets). The shorts that
stay lie where they were in top-eco2-6:

- on Metal2 to Metal4 in the west core margin (x 331 to 354 um) at
  y 911, 915, 1262, 1655, 2154 and 2547 um, where the power straps' via
  stacks cross the margin: a probe counted 384 core nets whose global route
  runs inside x 295 to 360 um, from the first rounds. Closing Metal3 there
  changed only the nets that this round routed again;
- on Metal5 by the hub (x 1198 to 1237 um, y 1129 to 1219 um), between bank
  response nets, ``rsp_data[33]`` and ``clknet_7_10_0``.

Run top-eco3-1 is the whole ``signoff run signoff/oleander.toml -D
variant=eco3 --record`` of the round's chip, after fill, extraction, the
flow's GDS and ``make -C flow/gds chip`` (``runs/excerpts/top_signoff_eco3_1.txt``).
Its verdict is ``SIGNOFF OPEN``: 23 checks pass, and routing, antenna, drc
(the NW.b1 tool row alone), lvs, slack, clocks and electrical stay open with
rows in ``signoff/pending``.

.. list-table:: top-eco2-6 (timing from top-eco2-6b) against top-eco3-1
   :header-rows: 1

   * - Item
     - top-eco2-6
     - top-eco3-1
   * - func setup, slow
     - -1.85 ns, 237 endpoints, 98.4 ns in all
     - -2.29 ns, 19 endpoints, 9.77 ns in all (lane 1's ``mem_req_bank[1]`` to ``u_hub/bank_req_wdata[244]``)
   * - func hold, slow / fast
     - -0.71 / -0.98 ns (402 endpoints)
     - met / -0.22 ns, 4 endpoints (``u_hub/rsp_data[40]`` SCD)
   * - recovery, removal
     - -0.72 ns, -0.03 ns
     - met, met
   * - shift hold, slow
     - -0.80 ns
     - -1.07 ns, 12 endpoints (``scan_in[1]`` to ``u_tdm/hwy[3]`` SCD)
   * - slew / capacitance pins, slow
     - 100 / 155
     - 122 / 146
   * - clock pin slew, typical; test_clk port skew
     - 161 ps on 3 pins; 1.83 ns
     - 162 ps on 3 pins; passes
   * - routing shorts, LVS
     - 14, 6 short groups
     - 9, 3 short groups
   * - antenna nets
     - 79 (no antenna round)
     - 7, worst ratio 213.9 against 200
   * - IR drop, power
     - 0.472%, 48.59 mW
     - 0.461%, 48.52 mW

The repair on the extraction cleared what it could see: fast-corner hold
went from -0.98 ns on 402 endpoints to -0.22 ns on 4, recovery and
slow-corner hold pass, and setup's total fell from 98.4 to 9.8 ns. Three
misses come from what such a repair cannot see:

- A new buffer's net carries no extracted wire, so the slew repair reads its
  load as pins alone and takes the smallest buffer. ``wire13006``, a buf_1
  that it put on ``test_clk``'s way to the clock muxes, drives 399 fF once
  routed (2.5 ns of slew), which makes the TDM tree 1.8 ns later in shift
  than the round had timed: shift hold -1.07 ns at ``u_tdm/hwy[3]``.
  ``wire10608`` (buf_1, from the second round) drives 1,044 fF after its
  net was routed again, which is the worst setup path.
- Nets routed again can take detours: ``u_hub/rsp_data[59]`` to
  ``rsp_data[40]``'s scan input now carries 225 fF, against the skew of the
  hub's late leaf clocks.
- The delay cells at the hub's scan inputs balance the clock skew of the
  detoured clock nets; if a later round shortens those nets, the cells then
  cost setup.

The routing shorts fell from 14 to 9, and LVS from 6 short groups to 3.
Eight of the nine lie in the west core margin, where the power straps' via
stacks cross it. The 18 nets of top-eco2-6's shorts were routed again with
Metal3 closed there, yet some of them short there again (``net8201``,
``bank_rsp_data[77]``): the global router kept them in the margin on Metal2
and Metal4, and the detailed router crossed the straps on Metal3. Closing
the margin on every signal layer, and routing again the 384 core nets that
run inside it, is the next step.

Own checks on the third round's chip (``make own-checks TOP_VARIANT=eco3``,
``runs/excerpts/top_own_checks_eco3_1.txt``): the scan shift simulation
passes on both levels (13,256 cycles, no changed bit), the four-state run
passes, utilization is 51.17%, current density is at most 41.58% of a DC
limit, the summed IR drop is 0.527% against 3%, ``scripts/signal_layers.py``
and both SRAM well checks pass. Flat timing reads func setup -1.82 ns at the
slow corner and hold -0.27 ns at the fast one, shift hold -0.89 ns slow. The
clock report fails one item: bank 0's SRAM clock pin arrives at 4.881 ns,
after the earliest of its read registers (4.740 ns).

Round four, tried and not adopted (top-eco4-1)
----------------------------------------------

``make -C flow/oleander eco4`` runs ``eco3.tcl`` again on top-eco3-1's
extraction, with buf_1 and buf_2 barred from the slew repair
(``ECO_REPAIR_DONT_USE``) and 20 detailed-routing iterations a pass
(``ECO_DRT_ITERS``). In the session it read top-eco3-1's setup and hold to
the picosecond (-2.286 and -0.215 ns) and ended at setup -0.268 ns and hold
+0.050 ns in both modes; 231 nets were routed again. Detailed routing ended
at 21 markers, the antenna round inserted 53 diodes for 17 violations, and
the second pass ended at 40 markers, all shorts; the flow's antenna check
then found none.

Only ``signoff run --only slack,electrical,clocks,antenna,routing`` ran on
it (``runs/excerpts/top_signoff_eco4_1.txt``), for time; drc, lvs and the
rest did not. Hold passes at every mode and corner and no net breaks an
antenna rule. But recovery fails by 1.80 ns on 73 endpoints and setup by
0.99 ns on 8, all from the power-on reset synchronizer to the dispatcher and
the lanes' ``rst_n``; the test clock's port skew in shift is back at
2.58 ns (the SPI slave's ``shift_out[7]`` late, 17 of 85 port registers),
and the shorts rose from 9 to 18, in the same west margin and by the hub.
The reset tree's nets were among those routed again, and the new routes are
the likely cause; they were not read in this session. The chip stays at
top-eco3-1 (``TOP_VARIANT = eco3``); ``make signoff`` does not run this
round.

Rounds five to eight: repair by resizing, routes kept (top-eco8-1)
------------------------------------------------------------------

Four rounds, each on the previous one's extraction read at sign-off's
corner scaling (``eco_corner_spef``), each a scripted stage on the routed
database: ``make -C flow/oleander eco5`` to ``eco8`` (``eco5.tcl`` to
``eco8.tcl``, with the sizing steps in ``eco_size.tcl``). The chip is now
``TOP_VARIANT = eco8``.

Round five (``eco5.tcl``), on top-eco3-1's chip:

- Slew and capacitance by resizing: every driver whose net is within 5% of
  its capacitance limit or whose load pins are within 5% of the 2.507 ns
  slew limit takes the next size of its family, pass by pass. Registers,
  delay cells and gates with no larger size get a buf_4 or buf_8 right
  beside them that takes over all their loads (``eco_buffer_after``): 133
  such buffers, 112 of them behind bank and hub registers whose outputs
  drove 300 to 490 fF; 65 drivers were resized. Clock-net drivers are only
  resized.
- Setup by resizing only (registers keep their size), then hold by delay
  cells at the endpoints only: ``repair_timing -hold`` had put buffers at
  drivers, where they took over long nets (``hold13536`` into 652 fF).
- Shift: ``wire13006`` on test_clk's way to the core, host and TDM muxes
  grows to a buf_4, and the SPI slave's test clock loses four of its seven
  delay cells, taken out one at a time while the port registers' clock
  arrivals came closer to their mean. In the session the 85 port registers'
  largest distance from the mean was 2.06 ns at the slow corner once the
  sizing had made ``wire13006`` a buf_2, 2.49 ns with the buf_4, and 0.47 ns
  without the four cells; shift hold was then met with no delay cell.
- The west core margin: rails that reach the core ring joined it by a via
  stack from Metal1 to TopMetal1, 12 um long on every metal, every 3.78 um,
  at x 329 to 341 (VDD) and 344 to 356 um (VSS); eight of top-eco3-1's nine
  shorts were signal wires across them. The round removes those stacks
  below TopMetal1 (1,518 vias and fill shapes) and checks that each of the
  253 rails keeps a Via1 to the grid outside the strip (its stacks to the
  TopMetal1 straps, the first 13.6 um inside the core); the ring and its
  TopMetal2 joints stay. ``pdn.tcl`` is unchanged,
  so the full flow builds the stacks again and each rebuild's round five
  takes them out.

Its tries, each stopped on what it showed (``build/oleander/logs/.../eco5``):

- try 1: the margins beside the core closed to the global router on every
  metal. 34 of the new buffers' nets were routed through the pad ring at
  x = 0 (``5_9_eco_ring_nets.rpt``); not routed further.
- try 2: via stacks removed, margins open. Detailed routing stood at 2,177
  markers after eight iterations, shorts on Metal4 with the SRAMs and their
  supply pins: the bank registers' new nets ran north-south over the banks.
  The SRAMs block Metal1 to Metal4 and Metal5 runs east-west, so nothing can
  cross a bank north-south, but the global router counts free tracks over
  the SRAMs' obstructions, which are drawn shape by shape.
- tries 3 to 5: the SRAMs closed to the global router by a region
  adjustment, then also no layer derated, then routing blockages on
  Metal2 to Metal4 over them. Detailed routing read the same 2,513, 2,482
  and 2,438 markers at iterations 5 to 7 as try 2 with the region
  adjustment, and 753 after eleven iterations without derating; with the
  blockages the new nets' guides came out as in try 4 (16,640 boxes, the
  same count over the SRAMs), so that try was not routed. The incremental
  global route ended with congestion each time, and with overflow it routes
  through closed regions.
- try 6 stopped at once: ``odb::dbGuide_create`` with a null via layer
  crashes the database (segmentation fault); a guide's via layer is the
  layer above for a via, its own for a wire.
- try 7, the round as it stands: a net that a new buffer takes over gets
  back the global route it had (``eco_restore_guides``), with a box over the
  driver and the buffer. The buffer stands 6 um from the driver and the
  loads have not moved. Detailed routing fell from 10,779 markers to 5 by
  its eighth iteration and to 3 at the end of its pass; the antenna rounds
  added 42 diodes and left no violation; 9 markers remained, all shorts on
  Metal5 among five nets by the hub.

Partial sign-off of round five (top-eco5-1, ``signoff run --record``,
stopped after 22 minutes once round eight was ready; drc and lvs did not
finish): antenna, grid, IR, power and the gate-level runs pass; setup
-0.012 ns (1 endpoint); hold -0.15 ns slow, -0.19 ns typical and -0.20 ns
fast at the SRAM inputs of banks 0 and 5 (34 endpoints); 26 slew and 4
capacitance pins at the slow corner; 3 clock pins at 160 ps; 3 shorts, all
on Metal5 by the hub, none in the west margin.

Rounds six to eight each read the last chip with the corner-scaled
extraction first (probes top-eco5-probe1 to top-eco7-probe1: the same
reports as sign-off's slack and electrical checks, which matched
top-eco5-1's figures to 0.01 ns):

- Round six (``eco6.tcl``): the timer's own list of violators joins the
  sizing, so that macros' outputs (the playout SRAM's B_DOUT pins over
  their 0.06 pF, lane outputs into the hub at 2.7 ns) get a buffer by the
  pin; 35 delay cells at hold endpoints, SRAM inputs among them. Its chip
  read hold met, only two clock-net pins over the slew limit, and setup
  -0.18 ns at ``u_hub/bank_req_addr[60]``, where a nor3_2 drove 223 fF at
  2.2 ns of slew and a nand3_1 111 fF at 1.8 ns (top-eco6-probe1).
- Round seven (``eco7.tcl``): a buffer behind each gate on the paths under
  0.1 ns of setup slack that drives over 80 fF at over 1 ns of slew and
  cannot grow (four). Setup +0.11 ns, hold 0.00 ns (top-eco7-probe1).
- Round eight (``eco8.tcl``): delay cells at the four endpoints under
  0.02 ns of hold slack, and the last short's two nets routed again with
  Metal5 blocked round the short and over lane 0. Setup +0.11 ns, hold
  +0.03 ns, port skew 0.47 ns (top-eco8-probe1). The short came back at
  the same place, (1269.04, 1219.16) um: over lane 0, whose abstract holds
  Metal5 obstructions every 7.56 um, between ``u_hub/net8191`` and
  ``eco5_drive_net_10713923``; a probe found no other net with a wire within
  30 um of it (top-eco10-try1, not kept). Rounds six to eight each left a
  short between these two nets on Metal5 over lane 0: at (1232.56,
  1225.88) um after round seven, at (1269.04, 1219.16) um after both tries
  of round eight.

Round nine (``eco9.tcl``, ``make -C flow/oleander eco9``) was tried and
stopped before routing (top-eco9-try1). It put a buf_16 halfway to the four
far leaves of ``clknet_7_47_0`` (3.03 ns of slew at ``clkbuf_leaf_79``) and
buffers by the three bank clock-pin groups still over 0.185 ns. In the
session setup then read -1.477 ns at the hub's
``u_hub/bank_req_wdata[231]``, against +0.108 ns before: with the detour's
slew gone, the hub registers under those leaves are clocked earlier (read
without the new nets' wires), and the data paths and delay cells of the
earlier rounds are sized against the late clock. The chip stays at eco8.

Weaknesses of these rounds, found by reasoning and by the probes:

- A buffer behind a driver is read wrong in its own session: the driver's
  net keeps its extracted wire and the buffer's net has none. Its effect is
  known only from the next extraction, hence one round more each time.
- The incremental global route ignored region adjustments and routing
  blockages wherever it ended with congestion (tries 3 to 5, round eight).
- Removing the rails' via stacks in the west margin is an ECO on the power
  grid that the floorplan's ``pdn.tcl`` does not make; the rails near the
  west edge are fed from 13.6 um inside the core instead.
- The hold slack is thin (+0.03 ns in the probe), and ``clknet_7_47_0``'s
  detour sets the hub's clock; shortening it needs the data paths balanced
  again (round nine).

Whole sign-off of the eighth round's chip (top-eco8-1)
------------------------------------------------------

``signoff run signoff/oleander.toml -D variant=eco8 -j 12 --record`` on the
GDS of ``make -C flow/gds chip TOP_VARIANT=eco8``
(``runs/excerpts/top_signoff_eco8_1.txt``). Verdict ``SIGNOFF FAIL`` with 23
checks passed. The antenna and slack checks failed only with "nothing
fails under the pending row: remove the row": the run read
``signoff/pending`` as it stood before this round, with top-eco3-1's slack
and antenna rows. With the rows removed, ``signoff run --only
antenna,slack`` passes both (top-eco8-1b): setup and hold met in both modes
at every corner, recovery and removal met, no net over an antenna ratio.
The whole run on the same layout with the updated pending file (top-eco8-2,
``runs/excerpts/top_signoff_eco8_2.txt``) gives ``SIGNOFF OPEN`` with 25
checks passed; open: routing (the short and the top_layer tool row), drc
(the NW.b1 tool row), lvs (one short group), clocks and electrical, with the
figures below.

Against top-eco3-1:

.. list-table::
   :header-rows: 1

   * - Item
     - top-eco3-1
     - top-eco8-1
   * - Setup, func, slow
     - -2.29 ns, 19 endpoints
     - met
   * - Hold, func, fast
     - -0.22 ns, 4 endpoints
     - met
   * - Hold, shift, slow
     - -1.07 ns, 12 endpoints
     - met
   * - Slew and capacitance pins, slow
     - 122 and 146
     - 2 and 0 (one clock net)
   * - Clock-pin slew, typical
     - 162 ps, 3 pins
     - 160 ps, 3 pins
   * - test_clk port skew, slow
     - 1.05 ns (at most 1.2)
     - 0.65 ns
   * - Antenna nets
     - 7
     - 0
   * - Routing shorts
     - 9
     - 1
   * - LVS short groups
     - 3
     - 1
   * - DRC
     - NW.b1 tool row only
     - NW.b1 tool row only
   * - IR drop
     - 0.461%
     - 0.468%
   * - Power
     - 48.52 mW
     - 48.52 mW

Removing the rails' via stacks in the west margin left the grid check, IR
drop and DRC passing. Own checks on the same chip (``make own-checks
TOP_VARIANT=eco8``, ``runs/excerpts/top_own_checks_eco8_1.txt``): scan
shift (13,256 cycles, no changed bit) and four-state pass, utilization is
51.21%, current density at most 40.76% of a DC limit, the summed IR drop
0.534% against 3%, signal layers and both SRAM well checks pass. Flat
timing meets setup (+0.324 ns slow) and reads hold -0.069 ns at the fast
corner at bank 0's ``A_DIN[20]`` in both modes, where sign-off's run with
the lane's Liberty views reads hold as met; the clock report still finds
bank 0's SRAM clock pin (4.861 ns) later than its earliest read register
(4.725 ns).
