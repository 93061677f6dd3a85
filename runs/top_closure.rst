Chip rebuilt at the outline
===========================

The chip is rebuilt on the outline derived at RTL freeze, a 2,955 um core on
a 3,675 um die, with the lanes in one column east of the hub
(:doc:`../doc/floorplan`), and with what the post-route ECO rounds taught
moved into the ordinary stages: the rails' via stacks out of the west margin
at the grid step, a clock trunk from the west pad to the middle of the core,
the bank clock gates at their macros with a buffer after each, wire RC fitted
on the extraction, repair of slew, capacitance, long wires, setup and hold on
global-route parasitics, and diodes before detailed routing. The RTL includes
the SPI reset change of R13.

Floorplan at global route
-------------------------

Each run below is the first global route of the routing stage, with 30
congestion passes, on the same placed and clock-tree database.

.. list-table:: Global route of the lane column floorplan
   :header-rows: 1

   * - Run
     - Adjustments, Metal2 to Metal5
     - Overflowed gcells
     - Usage
     - Wire length
   * - top-grt-1
     - 0.5, 0.3, 0.1, 0.1
     - 3 (Metal3 1, Metal5 2)
     - 15.8%
     - 6.86 m
   * - top-grt-2
     - 0.5, 0.2, 0.1, 0.05
     - 1 (Metal3)
     - 14.7%
     - 6.78 m
   * - top-grt-3
     - 0.5, 0.1, 0.1, 0.05
     - 0
     - 13.8%
     - 6.61 m

On the previous floorplan the same stage left 1,367 overflowed edges
(top-route-1), most of them over the lane blocks. Here no bus crosses a lane,
and the router uses a fifth of Metal2 and Metal3. The three gcells of
top-grt-1 were each one track over, at the south-west corner of bank 6, at the
mouth of pair 1's channel beside bank 3, and at lane 1's south-west corner,
where the east pair's bus enters the west field:

.. code-block:: text

   comment: capacity:26 usage:27 overflow:1
   bbox = (1144.8000, 1800.0000) - (1152.0000, 1807.2000) on Layer -
   comment: capacity:5 usage:6 overflow:1
   bbox = (2527.2000, 1382.4000) - (2534.4000, 1389.6000) on Layer -
   comment: capacity:24 usage:25 overflow:1
   bbox = (1879.2000, 1857.6000) - (1886.4000, 1864.8000) on Layer -

A gcell that a macro corner covers in part keeps few tracks, and lane 3's bus
turns west at bank 6's corner. With Metal3 and Metal5 derated less, only the
bank 6 corner stayed over, by one track of six, and with Metal3 at 0.1 the
route is clean. The global route stage stops with its database written while
any gcell is over, so detailed routing did not start on the first two runs.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          769303        159042           20.67%             0 /  0 /  0
   Metal3         1794080        309927           17.27%             0 /  0 /  0
   Metal4         1430487        199167           13.92%             0 /  0 /  0
   Metal5         1886161        143759            7.62%             0 /  0 /  0
   Total          5880031        811895           13.81%             0 /  0 /  0

The repair that followed top-grt-3 was stopped at its start: the functional
constraints hold ``scan_en`` and ``scan_in`` constant, so repair left
``scan_en``'s 3,857 loads on one net (162 ns of slew at the bank slices'
``SCE`` pins). The stage now frees them before repair, as the ECO rounds did.

Repair before detailed routing
------------------------------

In top-grt-4, on the route of top-grt-3 with ``scan_en`` and ``scan_in``
freed, ``repair_design`` on global-route parasitics (wire limit 800 um,
slew and capacitance margins of 20%) had gone through about 15,000 of 29,000
nets after 20 minutes, and was stopped. A stale session of top-grt-3 had
also gone on writing to the same log and results folder after its make was
stopped, since ``openroad.bin`` kept running; it was found and ended by its
process id.

In top-grt-5 the same repair runs on the placement estimate before the first
route, with the wire RC fitted over the whole chip (runs/rc_correlation.rst),
and took seconds:

.. code-block:: text

   [INFO RSZ-0034] Found 739 slew violations.
   [INFO RSZ-0035] Found 1 fanout violations.
   [INFO RSZ-0036] Found 322 capacitance violations.
   [INFO RSZ-0037] Found 1526 long wires.
   [INFO RSZ-0039] Resized 278 instances.
   [INFO RSZ-0038] Inserted 2940 buffers in 1807 nets.

The route that followed left six gcells over by one track (top-grt-5):
four in the core ring's gap east of the notch's lower corner, where Metal4
has no tracks, reached by nets of buffers that legalization had put in the
60 um strip between bank 7 and the notch, one at bank 6's corner and one in
the hub's field. The strip is a dead end, so ``macros.tcl`` now puts a
placement blockage between the notch and any macro less than 100 um below
it. The 800 um wire limit had also buffered 1,526 long wires; at 1,600 um,
about the delay-optimal repeater spacing that the resizer itself reports
(RSZ-0065), repair inserted 1,034 buffers in 327 nets, and the route left one
gcell over, at bank 6's corner again (top-grt-6):

.. code-block:: text

   comment: capacity:7 usage:8 overflow:1
   bbox = (2527.2000, 1382.4000) - (2534.4000, 1389.6000) on Layer -

That gcell is three quarters outside the bank, keeps 7 of its 8 Metal3
tracks at any derating above zero, and carries lane 3's bus where it turns
west under bank 6. Metal3, a fifth used and carrying no pins, is no longer
derated (top-grt-7).

Setup and hold are then repaired on the global route's own parasitics. In
top-grt-7 the route was clean (13.5% usage, 6 min 51 s), and before repair it
read setup -5.117 ns and hold -1.575 ns. Setup repair ended at -3.035 ns on
24 endpoints, and hold repair stood at -1.087 ns on 809 endpoints after 500
passes, both on lane 3, so the run was stopped. The placement estimate of
the same database read both paths as met, and showed the two causes:

.. code-block:: text

   0.173    1.085    2.460    5.900 ^ u_core/gen_lane[3].u_lane/mem_req_valid (lane)
   ...
   0.389    1.485 ^ clkbuf_leaf_3_u_core/clk/X (sg13g2_buf_16)      (fast)
   0.127    1.613 ^ u_core/gen_lane[3].u_lane/clk (lane)

* A lane drives each output through its own ``sg13g2_buf_1`` port buffer,
  which takes 2.46 ns into lane 3's 0.17 pF wire to the hub. Every lane output
  whose net spans more than 100 um now gets a ``buf_8`` beside the pin
  (``place_repair.tcl``, 646 outputs).
* The tree builder clustered its macro sinks (lanes, playout macros and bank
  clock gates) four at a time within 1,569 um, so lane 3's clock came from a
  shared leaf over a long wire, which the global route made longer. Macro
  sinks now cluster two at a time within 200 um (``CTS_ARGS``).

Both changes go in at placement and the clock tree, so the next run starts
there (top-grt-8).

.. list-table:: Global route stage, top-grt-8
   :header-rows: 1

   * - Step
     - Result
   * - repair on the placement estimate
     - 995 buffers, 36 cells resized, 300 nets
   * - first route
     - no overflow, 13.4% of the derated resources, 6 min 9 s
   * - timing on its parasitics
     - setup -3.016 ns, hold -0.359 ns (fast)
   * - setup and hold repair, incremental reroute
     - setup -2.165 ns on 3 endpoints, 364 hold endpoints repaired
   * - antennas
     - 570 nets, then none after five diode rounds
   * - end of the stage
     - setup -3.080 ns (``u_hub/bank_req_wdata[352]``), hold -0.012 ns,
       no overflow

The stage's log was lost: a ``make route`` started the stage again, since
its target was not a file, and truncated the log before it was stopped. The
figures above are from lines read during the run and from its reports. The
Makefile's stages are now file targets, so a later stage never runs an
earlier one again.

The worst setup paths at the end run through hub gates whose nets the hold
repair and the diodes made longer: ``u_hub/_10343_`` drives 4.71 ns of slew
into ``_10344_`` and a diode. Slew is repaired before setup and hold and not
after them, so the stage should repair slew and capacitance once more after
the diodes. The post-route ECO stage repairs them on the extraction.

Detailed routing
----------------

Detailed routing of top-grt-8 (run top-route-2, twelve threads) started from
30,386 violations and reached none at its 16th pass, 50 minutes in. Most of
the last few hundred were Metal2 shorts and spacing faults at the hub's
densest spot, between the east channel's mouth and lane 1's pins, which the
later passes cleared. The antenna check then found 229 nets over the ratio,
although the global route's own check had found none after its diodes. The
one repair round put diodes on them, and the reroute went from 5,030
violations to none, with 21 antenna nets left.

.. list-table:: Detailed routing, top-route-2 against top-route-1
   :header-rows: 1

   * - Item
     - top-route-1 (previous floorplan)
     - top-route-2
   * - global route overflow
     - 1,367 edges
     - 0
   * - first pass
     - 21,610 violations
     - 30,386 violations
   * - end of routing
     - 53 violations after 33 passes, 48 min
     - 0 after 16 passes, 50 min
   * - antenna nets after routing
     - 502
     - 229
   * - after antenna repair
     - 54 violations, 0 antenna nets after three rounds
     - 0 violations, 21 antenna nets after one round

Extraction and the post-route ECO stage
---------------------------------------

The routed chip was extracted by the flow (run top-final-2) and timed flat
with the lanes' netlists and parasitics at each corner's capacitance
(``scripts/flat_timing.py``):

.. code-block:: text

   mode   corner check slack (ns) crossing (ns)  status    endpoint
   func   slow   setup     -2.199        -2.199  VIOLATED  u_core/u_hub/bank_req_wdata[352]$_DFF_P_/D
   func   slow   hold       0.257         0.407  met       u_core/gen_lane[2].u_lane/u_shaper.load_level$_DFFE_PN0P_/SCD
   func   fast   setup      5.200         5.365  met       tdm_hwy[3]
   func   fast   hold       0.021         0.029  met       u_core/gen_bank[1].u_bank/access_tag[0]$_DFF_P_/SCD
   shift  slow   setup      1.295        16.399  met       u_core/u_spi_slave/shift_out[1]$_DFF_NN0_/SCD
   shift  slow   hold      -1.562         0.407  VIOLATED  u_core/u_spi_regs/u_req_sync/meta$_DFF_PN0_/D
   shift  fast   setup      1.072        18.436  met       u_core/u_spi_slave/shift_out[1]$_DFF_NN0_/SCD
   shift  fast   hold      -0.672         0.029  VIOLATED  u_core/u_spi_regs/u_req_sync/meta$_DFF_PN0_/D

The worst setup path is lane 3's request into the hub's request register for
a bank, read -3.080 ns at the end of the global route stage and -2.2 ns on
the extraction. Functional hold is met at both corners before any ECO.

The post-route ECO stage (``post_route_eco.tcl``, variant ``eco``) read the
extraction at each corner's capacitance as -2.082 ns of setup. Resizing for
slew and capacitance took it to -1.059 ns and setup repair by resizing to
+0.029 ns. The lanes stood within 0.18 ns of the top's registers, so no lane
got a clock buffer, and three hold endpoints got delay cells. It changed 506
cells and routed 192 nets again.

.. code-block:: text

   ECO before: setup: worst -2.082 ns, total -3.510 ns
   ECO design: setup: worst -1.059 ns, total -1.341 ns
   ECO setup: setup: worst 0.029 ns, total 0.000 ns
   ECO after: setup: worst 0.029 ns, total 0.000 ns
   hold: worst 0.087 ns, total 0.000 ns
   ECO shift: setup: worst 1.072 ns, total 0.000 ns
   hold: worst -1.562 ns, total -112.509 ns

Shift hold is the open item. In shift mode every domain runs on
``test_clk``, and the core domain's test clock now comes to the middle of the
core over its trunk and through the core's whole tree, while the SPI
domain's registers take it from their own mux near the north pads. The SPI
slave's registers are therefore clocked about 1.5 ns before the core's
registers that take their data (``u_spi_regs``), and those paths miss hold.
The ECO stage repairs shift hold only at scan inputs (``SCD``). The fix
belongs to the clock tree: after the tree, in shift mode, each domain's test
clock input should be delayed to the core domain's mean arrival, as the lane
clock pins are for the lanes. It is not in this run.

Sign-off
--------

``signoff run`` read the chip before the ECO stage with every check but drc,
bench, coverage and mutants (top-final-2, DRC in a run of its own), and the
chip after it with the timing, electrical, antenna, routing and grid checks
(top-eco-1). Both runs still read the pending rows of the previous layout,
so routing and LVS report those rows as stale: neither layout has a short,
and LVS is otherwise clean. The excerpts are in runs/excerpts.

.. list-table:: Sign-off of the chip at the outline
   :header-rows: 1

   * - Check
     - top-eco8-2 (previous outline)
     - top-final-2
     - top-eco-1
   * - setup, func, every corner
     - met
     - -2.082 ns, 6 endpoints
     - met
   * - hold, func, every corner
     - met
     - met
     - met
   * - hold, shift
     - met
     - -1.562 ns, 115 endpoints
     - -1.563 ns, 115 endpoints
   * - slew / capacitance pins, slow
     - 2 / 0
     - 91 / 31
     - 2 / 1
   * - clock pin slew, typical
     - 160 ps, 3 pins
     - 415 ps, 204 pins
     - 416 ps, 210 pins
   * - test_clk port skew, slow
     - 0.65 ns
     - 1.93 ns
     - 1.93 ns
   * - antenna nets
     - 0
     - 21
     - 1
   * - routing shorts, LVS
     - 1 short, 1 short group
     - none, clean
     - none
   * - crossings
     - pass
     - stitch ends tdm's run on a first stage
     - not run
   * - equivalence, gate-level bench, structure, constraints, grid, IR, power
     - pass
     - pass
     - grid, IR and power pass
   * - die area
     - 13,838,400 um2 (over the goal)
     - 13,505,625 um2
     - 13,505,625 um2
   * - power
     - 48.52 mW
     - 45.46 mW
     - 45.47 mW

The ECO stage closed functional setup and most of the electrical faults, and
its antenna round left one net. What is open has three causes, each answered
in the flow but not yet by a routed run:

* Shift hold and test clock port skew: the test clock reaches the host and
  TDM domains 2.0 and 1.6 ns before the core's registers and the SPI slave's
  port registers 1.9 ns before the mean. ``post_cts.tcl`` now delays each
  domain's mux input to the core's mean arrival, the global route stage
  repairs hold in shift mode too, and the ECO stage repairs shift hold at
  every endpoint, not only at scan inputs.
* The crossing check's stitch fault: ``scan_stitch.tcl`` now keeps a
  synchronizer's first stage off the end of every domain's run of a chain,
  and the crossing row for SPI shift bits into a lane names any bit.
* Clock pin slew on the bank trees' leaves (0.43 pF on some): not yet
  answered. The bank gated trees span the 784 um pin row and the hub field.

A trial of these changes from synthesis (top-grt-9, four threads) balanced
the test clock with three delay cells on each of the host and TDM muxes and
stitched no first stage at a domain's end. Its placement differed from
top-grt-8's, and its global route stage went badly: the clean route read
setup -22.1 ns and hold -2.06 ns at lane 1's inputs at the fast corner before
repair, setup repair left violations, functional hold repair could not meet
its margin, and the shift hold pass stood at -1.915 ns on lane 1's
``scan_in[2]`` with 235 endpoints when it was stopped to free the machine.
So the changes are in the flow but not shown to work; the next run starts
from top-grt-9's reports.

Cause of top-grt-9's figures
----------------------------

``read_sdc`` adds to the constraints in force and never clears them. After
the test clock balance (``post_cts.tcl``) read the shift constraints and then
the functional ones again, ``test_clk`` stayed defined with its input delays
on ``scan_in`` (18 ns late, 2 ns early), and the written ``4_cts.sdc``
carried it to global route. With ``scan_in`` freed there, paths from the
scan ports counted from ``test_clk`` against ``core_clk``'s capture: the
-22.1 ns at ``u_tdm_sync/u_sync/sync_out``'s scan input and the -1.9 ns at
lane 1's ``scan_in[2]``, which hold repair cannot mend. A probe on
top-grt-9's tree database (``4_cts.odb``) that deleted ``test_clk`` and
routed again read setup -3.45 ns at the hub and hold -0.34 ns at the fast
corner, the usual figures of this stage (top-grt-8: -3.08 ns).

``flow/oleander/sdc_modes.tcl`` now switches modes: ``read_func_sdc`` reads
the functional constraints, deletes ``test_clk`` (with its delays,
uncertainties and exceptions) and stops if it is still defined; the tree,
global route and ECO stages use it. The ECO stage returns to the functional
constraints after its shift hold pass.

A second fault showed in the next tree step: the test clock balance took a
register's rising-edge arrival, so the SPI slave's eight falling-edge
registers counted half a period late and put the SPI domain's mean 0.35 ns
after the core's, while its registers came 2.0 to 2.4 ns before it (a probe
listed each register's arrival in shift mode). The balance now reads each
register's active edge and puts three delay cells before the SPI mux as
well, which answers the SPI slave's shift hold and port skew rows at their
cause.

The tree step also gains a repair of register clock pin slew: pins over
0.15 ns at the slow corner on the placement estimate (about 0.1 ns at
typical) are grouped by net and place, at most eight within 60 um, with a
``sg13g2_buf_8`` at each group's middle. On top-eco-1's database bank 7's
``rsp_time[2]`` hung with four other registers straight on a level-5 buffer
of its gated tree 700 um away (0.29 pF of wire). In the next run this put
157 buffers on 65 clock nets.

The project's own checks on top-eco-1 pass: the scan shift simulation
through every chain of both final netlists (13,256 shift cycles, no changed
bit), the four-state simulation (31,057 samples, no unknown output), the
clock report (core clock 4.43 to 5.73 ns at the slow corner, target 6.0 ns,
every SRAM clock ahead of its read registers, lanes within 0.15 ns), current
density (at most 48.60% of a DC limit), the summed IR drop (0.353% at the top
and 0.419% with the lane's 0.066%), signal layers, the pad list and
utilization (52.53%). Flat timing fails on shift hold only (-1.563 ns slow),
as sign-off does. Not run on the new layout: the hand-off and reports
targets, the latency run on its netlist, the SRAM well check, and the whole
``signoff run`` with ``--record``.

DRC
---

Sign-off's DRC of top-final-2's GDS, in a run of its own (55 minutes), found
two rules:

.. code-block:: text

   fail rule/M5.k: 1 of '5.17. M5.k: Max. global Metal5 density [%]: 60.00.' at (1837.50, 1837.50) in oleander
   fail rule/NW.b1: 260 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' ...

NW.b1 is the tool row of the black-boxed SRAMs. M5.k is new: on the smaller
die the SRAMs, whose Metal5 carries their straps and is filled over, take a
larger share of the chip, and the fill's 4 um squares at a 4.8 um pitch took
Metal5 over 60%. ``seal_fill.py`` now spaces Metal5 squares at 5.6 um (51%
where they fit). The kit's density rules (``make -C flow/gds density``) pass
on the GDS of top-eco-1 written with it; sign-off's DRC has not read that
GDS yet.


The corrected flow from synthesis (top-grt-10 to top-eco-3)
-----------------------------------------------------------

Three global route runs share one tree database (top-grt-10's, with the
corrected constraints, the test clock balance at each register's active
edge and 157 clock pin slew buffers; the SPI domain took three delay cells,
the host three and TDM two). Each adds one step to the global route stage:

.. list-table:: Global route stage, slow setup and fast hold on its own parasitics
   :header-rows: 1

   * - Step
     - top-grt-10
     - top-grt-11
     - top-grt-12
   * - first route, before repair
     - -3.146 / -0.255 ns
     - -3.146 / -0.255 ns
     - -3.146 / -0.255 ns
   * - slew and capacitance repair on the route (86 nets, 2 minutes)
     - not in the flow
     - +0.179 ns
     - +0.179 ns
   * - after setup, hold, shift hold, reroute and diodes
     - -2.904 / +0.087 ns
     - -3.895 / +0.052 ns
     - -3.895 / +0.052 ns
   * - second round: slew, setup, hold, reroute, diodes
     - not in the flow
     - not in the flow
     - +0.180 / +0.100 ns
   * - antenna nets at the stage's end
     - 0
     - 0
     - 0

In top-grt-10 113 pins were over their slew limit after the first route,
up to 7.0 ns on nets that the placement estimate had read as short; the
worst setup path ended on a 6.45 ns slew at a hub register. The first route
never overflowed. top-grt-11's figure after the diodes came from one hub
net that the reroute lengthened (4.84 ns of slew, a diode on it), which the
second round answers. top-grt-11's detailed routing was stopped in its first
passes once top-grt-12 had shown the better database.

top-route-3 (top-grt-10 on ten threads, 77 minutes with other work on the
machine) and top-route-4 (top-grt-12 on eight threads, 57 minutes) reached
no violation after 16 and 15 passes. Their antenna rounds left 19 and 23
nets, and each ECO stage's one round left 4 and 2.

top-eco-2 is top-final-3 through the ECO stage of commit 57e7eff. Its whole
``signoff run`` was stopped in the DRC, after every other check had ended,
to give the machine to top-eco-3 (runs/excerpts/top_signoff_eco2.txt):
slack was met in both modes at every corner, so the shift hold and test
clock port skew of top-eco-1 were closed at their cause; crossings passed
with the new stitch; LVS, equivalence, the RTL and gate-level benches,
mutants, grid, IR and power passed. Open were 37 register clock pins over
150 ps at typical (worst 258.75 ps, banks 0 and 1), 12 slew pins from the
``test_mode`` pad's net, and 4 antenna nets. The ECO stage then gained a
buffer per group of register clock pins still over 0.18 ns slow on the
extraction and a buffer after any input pad over 1.0 ns (commits ed967b5
and 5b9925c), both first run in top-eco-3.

top-eco-3 is top-final-4 through that ECO stage. The extraction read setup
-0.086 ns before the stage, 0.27 ns below the +0.180 ns of global route;
the stage put 12 clock buffers, 1 pad buffer, 1 functional and 71 shift
hold delay cells and resized by query, and routed 187 nets again.

.. list-table:: Sign-off figures after the ECO stage
   :header-rows: 1

   * - Item
     - top-eco-1
     - top-eco-2
     - top-eco-3
   * - slack, func and shift, every corner
     - shift hold -1.563 ns
     - met
     - met (setup +0.131 ns, hold +0.076 ns)
   * - test_clk port skew
     - 1.93 ns
     - met
     - met
   * - clock pin slew, typical
     - 210 pins, 416 ps
     - 37 pins, 258.75 ps
     - met
   * - slew / capacitance pins
     - 2 / 1
     - 12 / 0
     - 0 / 1 (``hold12022/X`` 306.1 fF of 300)
   * - antenna nets
     - 1
     - 4
     - 2
   * - crossings
     - not run (stitch fault in top-final-2)
     - pass
     - pass
   * - LVS
     - clean (top-final-2)
     - clean
     - see the whole run

The figures of top-eco-3 in this table come from ``signoff run --only
slack,clocks,electrical,antenna,crossings`` (top-eco-3-quick), whose other
verdicts were the stale pending rows that this run closed. The whole run of
top-eco-3 with ``--record`` then gave ``SIGNOFF OPEN`` with 26 checks passed
and open: electrical (the one capacitance pin), antenna (the two nets), and
the two tool rows, routing's ``top_layer`` and drc's NW.b1. Its DRC (53
minutes) found no other rule: the global Metal5 density passes with the
wider fill (52.71% in top-eco-2's density run). LVS, equivalence, the RTL
and gate-level benches, mutants, grid, IR (0.345%), power (45.76 mW), levels
and goals passed (runs/excerpts/top_signoff_eco3.txt).

Own checks on top-eco-3 (runs/excerpts/top_own_checks_eco3.txt): scan shift
(13,256 cycles) and four-state (31,057 samples) pass, flat timing passes
(func setup +0.011 ns slow and hold +0.087 ns fast; shift hold +0.265 ns
slow and +0.076 ns fast), signal layers and the pad list pass, and
utilization is 52.77%. The clock report fails: the core clock's largest
register insertion is 6.135 ns against the 6.0 ns target, at 57 gated
registers of banks 0 and 1 (mean 4.885 ns, spread 1.759 ns), where the bank
clock gate, its buffer, the gated tree and the clock pin slew buffers stand
in series; it stays a listed miss.

top-eco-4: the ECO stage with a tighter sizing margin and three antenna rounds
------------------------------------------------------------------------------

top-eco-3's last capacitance pin was ``hold12022``, a ``dlygate4sd3_1`` that
global route's hold repair had put 370 um from its register (bank 1's
``mem_addr[6]``). A probe on the ECO stage's input read its net at
277.5 fF at the slow corner, under the stage's 95% of 300 fF, and sign-off
read 306.1 fF after the stage. Its two antenna nets were left by the stage's
one antenna round. The stage now sizes at 90% of the limit (which took 11
drivers in its first pass, ``hold12022`` among them, each a delay cell or a
register with a ``buf_4`` behind it) and runs up to three antenna rounds
(commit ccec061).

top-eco-4 is that stage run again on top-final-4, in a copy of its work
folder. It put the same 12 clock buffers, pad buffer and 72 hold delay
cells, routed 199 nets again, and its third antenna round left no net.
``signoff run --only slack,clocks,electrical,antenna,crossings``
(top-eco-4-quick) met every one: setup +0.098 ns and hold +0.069 ns over
both modes and every corner, no slew, capacitance or fanout pin over, no
antenna net; its two failures were top-eco-3's pending rows for electrical
and antenna, which this commit removes. The whole run of top-eco-4 with
``--record`` is recorded in the next section.

Whole sign-off run of top-eco-4
-------------------------------

``signoff run signoff/oleander.toml -D work=build/chip9 --record`` on
top-eco-4 (runs/excerpts/top_signoff_eco4.txt) gave ``SIGNOFF OPEN`` with 28
checks passed. Open are only the two tool rows: routing's ``top_layer`` (the
36 bond pads) and DRC's NW.b1 (260 markers inside the black-boxed SRAMs),
both as in every earlier run. Slack was met in both modes at every corner
(setup +0.098 ns on lane 1's ``mem_req_valid`` into the hub, hold
+0.069 ns), electrical, antenna, clocks and crossings passed, LVS was clean,
the DRC found no other rule, and IR drop (0.344% at the top), power
(45.76 mW), the RTL and gate-level benches, equivalence, mutants, levels and
goals passed.

The own checks on top-eco-4 (runs/excerpts/top_own_checks_eco4.txt): scan
shift, four-state, utilization (52.77%), current density (48.73% at the
worst), the summed IR drop (0.344% + 0.066% = 0.410%), signal layers, the
pad list and the SRAM wells pass. Two fail and are listed in
``signoff/pending``:

* Flat timing misses functional setup by 0.022 ns at the slow corner on the
  path that sign-off reads at +0.098 ns (runs/excerpts/top_flat_eco4_worst.txt).
  Flat timing reads lane 1's netlist, whose ``mem_req_valid`` leaves 0.136 ns
  later than the view says, and the hub's select fanout is a chain of
  ``buf_1`` and ``buf_2`` cells (0.7 ns in ``fanout6306`` alone) that the ECO
  stage, with 0.1 ns of setup margin, had no reason to touch. R15 set 0.17 ns
  for paths out of a lane, and the ECO stage does not yet apply it.
* The clock report: the core clock's largest register insertion is 6.172 ns
  against the 6.0 ns target, at 66 gated registers of banks 0 and 1.

``make reports TOP_SIGNOFF=build/signoff/oleander-eco4`` wrote the flat
timing reports from these databases and failed on the same func setup miss.
Its IR step stopped: the sign-off run had read the database as
``build/chip9/...`` and ``ir_sum.py`` compares the path with the one that it
is given. Given that path, it passed with the same 0.410% (run reports-eco4,
runs/excerpts/reports_eco4.txt).

Thread counts of the runs behind top-eco-4: synthesis to the tree database
on 8 (top-grt-10's ``make global-route``, whose tree step the later runs
share), the global route stage on 4 (top-grt-12), detailed routing, fill and
extraction on 8 (top-route-4, top-final-4), and the ECO stage on 4
(top-eco-4). The flow's stages are the same as in commit ccec061; runs
repeat exactly only at the same thread counts.

top-eco-5: setup margin and clock leg repeaters in the ECO stage
-----------------------------------------------------------------

Two changes to the ECO stage (commit d0a156b), each from a reading of
top-eco-4:

* Setup is repaired with 0.17 ns of margin (``ECO_SETUP_MARGIN`` in
  ``flow/oleander/config.mk``), the margin that R15 set for paths out of a
  lane, in place of 0.1 ns. It applies to every setup endpoint, since
  ``repair_timing`` takes one margin.
* A clock net with one load whose routed wire is over twice the distance
  between its pins and over 300 um more gets a ``buf_8`` halfway along the
  straight line between them, unless that point lies inside a macro or a
  lane, and both halves are routed again (``eco_clock_detour_repeaters`` in
  ``eco_size.tcl``). The routed lengths come from ``report_wire_length``
  (``5_9_eco_clock_legs.csv``). A probe of top-eco-4's clock path found the
  core clock trunk's last leg, 355 um from ``core_clk_trunk_0`` to the clock
  mux, routed over 1,543 um round the hub's congestion (west to x = 1,223 um
  and back), and that leg with the mux took 0.758 ns of the 6.172 ns, against
  0.16 ns for each 250 um leg before it. The test clock's last leg to the
  same mux was routed over 1,450 um for 371 um.

top-eco-5 is the stage of commit d0a156b run on top-final-4, in a copy of
its work folder (``build/chip10``), on four threads. It put 12 clock pin
slew buffers, the two leg repeaters (the core and test clock trunks' last
legs; three legs of banks 0 and 1's gated trees were left, their middles
inside a bank macro), one pad buffer, 4 lane clock pin buffers and 4 hold
delay cells, changed 455 cells, routed 67 nets again, and ended with no
violation and no antenna net. Neither trunk leg appears among the detoured
clock nets after it. The stage's own reading went from -0.086 ns before to
+0.249 ns after.

``signoff run --only slack,clocks,electrical,antenna,crossings``
(top-eco-5-quick) passed all five: setup +0.192 ns and hold +0.081 ns over
both modes and every corner.

Own checks on top-eco-5, the chip's paths given directly:

.. list-table::
   :header-rows: 1

   * - Check
     - top-eco-4
     - top-eco-5
   * - flat timing, func setup slow
     - -0.022 ns (miss)
     - +0.071 ns, same endpoint (``bank_req_wdata[481]``)
   * - flat timing, func and shift hold fast
     - +0.069 ns
     - +0.081 ns
   * - core clock insertion, slow (target 6.0 ns)
     - 4.376 to 6.172 ns (miss)
     - 4.033 to 5.767 ns, mean 4.538 ns
   * - lanes against the top's mean (at most 0.5 ns)
     - within 0.24 ns
     - within 0.19 ns
   * - scan shift, four-state
     - pass
     - pass (13,256 cycles; 31,057 samples)
   * - utilization
     - 52.77%
     - 52.76%
   * - signal layers, pad list, SRAM wells
     - pass
     - pass

Whole sign-off run of top-eco-5: ``signoff run signoff/oleander.toml -D
work=build/chip10 -j 6 --record`` (runs/excerpts/top_signoff_eco5.txt, 53
minutes) gave ``SIGNOFF OPEN`` with 28 checks passed, open only the two tool
rows (routing's ``top_layer`` and DRC's NW.b1, 260 markers, as before).
Setup +0.191 ns (func, slow) and hold +0.081 ns (fast, both modes), clock
pin slew 140.7 ps, test clock port skew 0.622 ns, IR drop 0.346%, power
45.73 mW on the bench workload. The own checks that read the run folder:
current density 48.70% at the worst, the summed IR drop 0.346% + 0.066% =
0.412% (runs/excerpts/top_own_checks_eco5.txt). Every own check of
``make own-checks`` passes on top-eco-5.

Like every chip run before it, top-eco-5 reads the lane's earlier views in
``build/lane`` (written on 2026-12-23) in its flow and in sign-off, not the
views that the committed lane flow writes since commit 5298469
(runs/lane_views.rst): their slow view reads the lane's clock pin at
0.0788 pF where the earlier one reads 0.0738 pF, and its arcs up to about
0.01 ns later. The lane's netlist, LEF, typical view and extraction are the
same in both.

A clean make signoff on eight threads throughout (stopped)
----------------------------------------------------------

``make signoff THREADS=8 JOBS=8`` in a clean clone of commit 0c80902
(run signoff-clean-1) rebuilt the lane and the chip from nothing. The lane's
netlist, LEF, database and extraction came out byte for byte the same as in
``build/lane``, and its slow and fast views as the committed lane flow writes
them (above). The chip's synthesis was the same as top-grt-10's but for the
source paths; its placement and tree differ, since placement reads the
lane's slow view. Its global route stage ended at setup -0.659 ns and hold
-0.016 ns with two endpoints over (``u_hub/bank_req_addr[58]`` and
``bank_req_wdata[367]``), where top-grt-12, on the earlier views, ended at
+0.180 ns and +0.100 ns. The run was stopped in detailed routing.

The Makefile then pinned the full flow's thread counts by stage
(``LANE_THREADS`` 3, ``TOP_THREADS`` 8, ``TOP_GRT_THREADS`` and
``TOP_ECO_THREADS`` 4, commit 0025d92), the counts of the runs behind the
figures, and a second clean run (signoff-clean-2, commit 0025d92) was
started on them. Its lane (on 3 threads) and its chip through the tree came
out byte for byte the same as signoff-clean-1's, and its global route stage
(on 4 threads) read the same figures step by step. So the thread count did
not cause the miss; the commit message of 0025d92 says otherwise and is
wrong. The cause is the chip built on the lane views that the committed flow
writes, which no chip run before had used.

Where the clean runs' global route stage loses setup (probes)
-------------------------------------------------------------

Two probes ran the global route stage on signoff-clean-2's tree database
(``build/grt-probe``, four threads, the lane views of the clean run):

* grt-probe-1: ``global_route.tcl`` with a timing report after each step of
  its second round. Slew repair and setup repair brought setup from
  -0.251 ns to +0.135 ns and hold repair hold to +0.057 ns; the
  legalization and incremental reroute that follow took setup to -0.659 ns
  and hold to -0.016 ns, and the last antenna repair changed neither. The
  worst path ends at ``u_hub/bank_req_addr[58]`` through ``_10592_``, a
  ``nor3_2`` whose one load, ``_10593_``, stood 578 um away since placement:
  after the reroute its net read 256 fF and 2.49 ns of slew, and the
  ``nand2_2`` after it 1.06 ns, where nothing repaired them. (The probe's
  last step, a resizing round after the antenna repair, stopped with
  EST-0104, since it started the incremental route before estimating.)
* grt-probe-2: the same stage with a third round after the antenna repair
  (slew and capacitance repair, setup by resizing alone, legalization, the
  reroute and diodes of what changed). It ended at setup +0.135 ns and hold
  -0.016 ns, with no overflow and no antenna net.

The third round is not in the committed flow: the clean run signoff-clean-2
went on with the flow of commit 0025d92, whose ECO stage meets the two
endpoints (next section). The patch stays a next step, with a hold repair
in the same round.

make signoff from a clean checkout (signoff-clean-2) and the release runs
-------------------------------------------------------------------------

``make signoff JOBS=8`` in a clean clone of commit 0025d92, with the thread
counts that the Makefile pins, rebuilt both levels from nothing to GDS, ran
``signoff run`` at both levels and ``make own-checks``, and ended with exit
status 0 after 198 min 39 s (runs/excerpts/signoff_clean2.txt,
runs/excerpts/own_checks_clean2.txt). It is the first chip built wholly by the
committed flow, on the lane views that the committed lane flow writes.

* Lane: ``SIGNOFF PASS``, 27 checks passed (setup +0.401 ns, hold
  +0.004 ns, IR 0.066%); its netlist, database and extraction are byte for
  byte those of lane-route-3b.
* Chip: the global route stage ended at setup -0.659 ns and hold -0.016 ns
  (two hub endpoints, above), detailed routing with no violation, and the ECO
  stage read -0.667 ns before and +0.209 ns after its sizing, put one clock
  leg repeater (the test clock trunk's last leg; the core clock's last leg
  was not routed round in this build), 10 clock pin slew buffers and 8 hold
  delay cells, and its third antenna round left no net. ``signoff run`` gave
  ``SIGNOFF OPEN`` with 28 checks passed, open only the two tool rows
  (routing's ``top_layer`` and DRC's NW.b1, 260 markers): setup +0.194 ns
  and hold +0.082 ns over both modes and every corner, clock pin slew
  130.7 ps, test clock port skew 0.622 ns, no router violation, LVS clean,
  IR drop 0.352%, power 45.80 mW. The lock check was not applicable there,
  since the clone has no lock beside it, as in CI.
* Own checks, all passed: scan shift of the lane (2,126 cycles) and of the
  chip with the lanes (13,256 cycles), four-state (31,057 samples),
  utilization 52.73%, current density at most 48.85%, the summed IR drop
  0.352% + 0.066% = 0.418%, the clock report of both levels (core clock 4.037
  to 5.751 ns, mean 4.553 ns, under the 6.0 ns target; lanes within 0.16 ns
  of the mean; every SRAM clock ahead of its read registers), flat timing
  (func setup +0.115 ns slow, hold +0.043 ns fast in both modes, at a lane's
  ``answer_data[24]`` input), signal layers, the SRAM wells and the pad list.

In the same checkout after that run:

* handoff-clean2: ``make handoff`` wrote 25 files, and the chip's models
  read back within 0.001 ns of flat timing at all 33 compared figures
  (runs/excerpts/handoff_clean2_readback.tsv); its manifest names commit
  0025d92 as clean.
* reports-clean2: ``make reports`` passed, with the flat timing above and
  the IR sum (runs/excerpts/reports_clean2.txt).
* latency-netlist-clean2-1: 32 of 32 lanes and banks at 6 cycles on the
  chip's and lane's final netlists (runs/latency.rst).
* release-1.0: ``signoff run --release`` at each level
  (runs/excerpts/release_1_0.txt). The lane gives ``SIGNOFF PASS`` with 27
  checks passed. The chip gives ``SIGNOFF FAIL`` with 28 passed and two
  failed, routing and drc, which are exactly the two tool rows: a release
  takes no pending row, and the command counts the kit's bond pads as
  signal routing and flags the black-boxed SRAMs' bit-array wells. Its DRC,
  with the extra rules left out as at a release of over 10,000 cells, took
  29 minutes; every other figure equals the make signoff run's.

runs/signoff.csv holds top-eco-5's figures (its ``--record`` run); the
release build's main figures lie within its 2% (setup +0.194 against
+0.191 ns, hold +0.082 against +0.081 ns, power 45.80 against 45.73 mW, cell
area 614,145 against 616,107 um2), and the release run's record check
compared them against top-eco-4's and passed. The commits after 0025d92
change no file that the flow reads: they change records, report excerpts,
documents, the picture, a comment in the Makefile, and ``runs/signoff.csv``
(top-eco-5's ``--record`` run), which sign-off's record check reads.
