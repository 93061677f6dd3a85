Runs
====

One line a run that decided something. Slack is setup at the slow corner with
ideal clocks unless noted. A dash means the figure does not apply or was not
taken.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - model-1
     - ``make model``, record protocol and bank pipeline (Murphi)
     - pass; each weakened variant fails
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/protocol_model.rst
   * - cell-count-1
     - first synthesis of the chip, LANES = 4
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 51,017 logic cells
     - cell_count.rst
   * - bench-rtl-1
     - ``signoff run --only lock,design,bench,coverage,mutants``, six runs
     - bench pass; mutants 25 of 30 (miss), control 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - bench.rst
   * - bench-rtl-2, mutants-2
     - seven runs, with test mode, loud calls and a frame-sync burst
     - bench pass; mutants top 29 of 30 and 17 of 20, lane 27 of 30 and 17 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - bench.rst
   * - four-state-1
     - ``scripts/four_state_sim.py`` on RTL, and on a copy with an unreset host_ready
     - pass on RTL; the bad copy fails
     - -
     - -
     - -
     - -
     - -
     - -
     - bench.rst
   * - lane-place-1
     - lane flow with scan, ``make lane-place lane-abstract``
     - detailed placement, abstract
     - +0.358 ns
     - 0
     - not run
     - none on an earlier trial route
     - not run
     - 528.0 x 525.42 um, 71%
     - lane_place.rst
   * - top-place-1
     - top flow with scan, ``make -C flow/oleander place``
     - detailed placement
     - -4.39 ns
     - about -656 ns
     - -0.70 ns (SRAM input, before repair)
     - GRT-0229 stop
     - not run
     - 3,540 um die, 53%
     - top_place.rst
   * - top-repair-probe-1
     - ``repair_timing -setup`` on top-place-1's database
     - probe
     - +0.06 ns
     - 0
     - -
     - -
     - -
     - +24 buffers, 83 resized
     - top_place.rst
   * - top-place-2
     - top flow with scan and setup repair at placement
     - detailed placement
     - -0.019 ns
     - -0.019 ns
     - not repaired yet
     - 62,019 edges (trial global route)
     - not run
     - 3,540 um die, 54.0%
     - top_place.rst
   * - lane-route-1
     - lane to GDS, ``make lane-final``, full ``signoff run``
     - GDS
     - -0.354 ns (sign-off)
     - -0.62 ns
     - not reached
     - 0
     - 0
     - 215,430 um2 cells
     - lane_route.rst
   * - lane-route-2
     - clock fan-out split, setup margin 0.4 ns, testbench reset fixes
     - GDS
     - +0.398 ns
     - 0
     - -0.026 ns (scan_in)
     - 0
     - 0
     - 213,927 um2 cells, 79.7%
     - lane_route.rst
   * - lane-route-3
     - scan_in buffers after the stitch, hold margin 0.1 ns
     - GDS, SIGNOFF PASS
     - +0.401 ns
     - 0
     - +0.004 ns
     - 0
     - 0
     - 214,370 um2 cells, 79.9%
     - lane_route.rst
   * - top-grt-probes
     - global route of the placed top on changed floorplans, densities and layer adjustments
     - global route
     - -
     - -
     - -
     - 62,019 down to 11,667 edges
     - -
     - 3,720 um die
     - top_route.rst
   * - top-route-1
     - top on the 3,000 um core: clock tree, own global route, detailed route with antenna rounds
     - detailed routing, antennas clean, routed database written
     - -4.08 ns (global route estimate)
     - -
     - repaired after the tree (1,679 buffers)
     - 1,367 edges; 54 router violations
     - not run
     - 3,720 um die
     - top_route.rst
   * - top-final-1
     - fill, extraction, GDS, seal ring and fill, whole ``signoff run`` of the chip
     - sign-off, FAIL (LVS, antennas, IR, power, gatesim pass)
     - -8.73 ns (extracted)
     - see report
     - -2.34 ns (slow), -0.78 ns (fast)
     - 0 router violations by sign-off
     - 292 markers (fill windows, NW.b1 in SRAMs)
     - 50.56% utilization
     - top_eco.rst
   * - top-eco-try1 to try5
     - post-route ECO, stopped: detailed routing stalled (1,505, 219 to 294 and 1,514 violations), global reroute past 28 and 30 minutes
     - detailed routing (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_eco.rst
   * - mutants-3
     - bench run ``fill`` and highway table kinds 3 and 4, ``signoff run --only lock,design,bench,coverage,mutants``
     - bench pass; top mutants 29 of 30 and 18 of 20; 97 caught, 0, 102 and 103 survive
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/testbench.rst
   * - top-eco-try6
     - post-route ECO in one round, pad ring closed to the reroute
     - detailed routing, 133 to 180 violations from iteration 23 to 37, still running
     - -2.20 ns (placement estimate)
     - -
     - -0.68 ns (placement estimate)
     - 2,204 nets rerouted
     - -
     - -
     - top_eco.rst
   * - top-final-1b
     - the top-final-1 layout with pin-timing budgets and the new sign-off entries, ``signoff run --only`` timing and logic checks
     - structure, crossings, equiv, rtl, sdc pass; slack, clocks, electrical open
     - -8.73 ns
     - -
     - -2.34 ns
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco-try7
     - post-route ECO: less derating in the reroute, test_mode buffered, delay cells for leftover hold; detailed routing and antennas in a session of their own
     - routed, 37 router markers at the 40-iteration bound, one antenna round (468 diodes)
     - -0.06 ns (placement estimate)
     - -
     - -0.03 ns (placement estimate)
     - 2,201 nets rerouted
     - -
     - -
     - top_eco.rst
   * - top-eco-7
     - fill, extraction, GDS, seal ring and fill, whole ``signoff run --record`` of the ECO's chip
     - sign-off, FAIL (equiv, crossings, sdc, grid, IR, power, density, gatesim pass)
     - -8.51 ns (extracted)
     - 633.6 ns
     - -0.81 ns (slow), -0.72 ns (fast)
     - 10 shorts by sign-off
     - 260 NW.b1 (tool row)
     - 50.75% utilization
     - top_eco.rst
   * - ci-early-1
     - CI on the top-eco-7 commits: ``signoff run --early`` on the synthesized netlist
     - FAIL: the func SDC's ``set_max_delay`` to ``scan_out`` matched no path (``scan_out`` is tied low before the chains are stitched); it stands as an ``early/`` pending row, and ``make early`` gives SIGNOFF PARTIAL
     - -
     - -
     - -
     - -
     - -
     - -
     - doc/constraints.rst
   * - top-eco2-try1 to try5
     - second ECO round on top-eco-7's extraction, repair on global routes; stopped: RSZ-0074, a fresh global route that routed nothing, a guard on 4,208 nets, a legalizer exception, hold repair rerouting per delay cell, a shorted net's name read without its escapes
     - repair (stopped)
     - -
     - -
     - -
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco2-try6
     - second ECO round: repair on global routes, 230 clock-pin buffers, SPI test clock delay, 19 shorted nets rerouted, hold on placement estimates
     - repaired; 1,498 cells new or changed, 1,647 nets to route again
     - -0.92 ns (global routes, ``spi_miso``); -0.06 ns (placement estimate)
     - -
     - +0.05 ns (placement estimate)
     - 0 nets into the pad ring
     - -
     - -
     - top_eco.rst
   * - top-eco2a-try1
     - antenna repair on the second round's saved detailed route, a variant of its own
     - stopped: 144 diodes for 79 nets, then GRT-0232 (congestion), with and without allow-congestion
     - -
     - -
     - -
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco2-6
     - fill, extraction, GDS, seal ring and fill, whole ``signoff run --record`` of the second round's chip
     - sign-off, FAIL (sdc, from the negative output delay on ``scan_out``); equiv, crossings, grid, IR, power, gatesim, mutants pass
     - -1.85 ns (extracted)
     - 98.4 ns
     - -0.71 ns (slow), -0.98 ns (fast)
     - 14 shorts by sign-off
     - 260 NW.b1 (tool row)
     - 50.97% utilization
     - top_eco.rst
   * - top-eco2-6b
     - the top-eco2-6 layout with ``set_max_delay`` on ``scan_out`` again, ``signoff run --only`` sdc, constrained, exceptions, slack, clocks, electrical
     - sdc, constrained, exceptions pass; slack, clocks, electrical open with top-eco2-6's figures
     - -1.85 ns
     - 98.4 ns
     - -0.98 ns
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco2-probe1
     - the top-eco2-6 layout: wire delay of every clock net on sign-off's SPEFs, then the 40 clock nets over 0.1 ns (fast) routed again alone by the global router
     - probe; the same routes but for banks 1 and 5's gated clocks, so the clock nets are left as they are
     - -
     - -
     - -0.98 ns (fast)
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco3-1
     - third ECO round (``eco3.tcl``) on the extraction with each corner's wire capacitance, detailed route with one antenna round, fill, GDS, seal ring and fill, whole ``signoff run --record``
     - sign-off, SIGNOFF OPEN, 23 passed; routing, antenna, drc (tool row), lvs, slack, clocks, electrical open
     - -2.29 ns (extracted), 19 endpoints
     - 9.77 ns
     - met (slow), -0.22 ns (fast); shift -1.07 ns
     - 9 shorts by sign-off
     - 260 NW.b1 (tool row)
     - 51.17% utilization
     - top_eco.rst
   * - top-eco4-1
     - fourth ECO round (``make -C flow/oleander eco4``: ``eco3.tcl`` again on top-eco3-1's extraction, buf_1 and buf_2 barred from the slew repair, 20 routing iterations a pass, one antenna round), fill, GDS, ``signoff run --only`` slack, electrical, clocks, antenna, routing
     - partial sign-off, not adopted: hold met at every mode and corner and no antenna net, but recovery -1.80 ns (73 endpoints), test_clk port skew 2.58 ns and 18 shorts
     - -0.99 ns, 8 endpoints
     - 1.86 ns
     - met
     - 18 shorts by sign-off
     - not run
     - -
     - top_eco.rst
   * - top-eco5-try1
     - fifth ECO round (``eco5.tcl``) on top-eco3-1's extraction, first try: resizing, buffers behind registers and gates that cannot grow, the margins beside the core closed to the global router on every metal
     - stopped after the incremental global route: 34 of the new buffers' nets routed through the pad ring
     - -
     - -
     - -
     - 34 nets in the pad ring
     - -
     - -
     - top_eco.rst
   * - top-eco5-try2
     - round five with the rails' via stacks in the west margin removed and the margins open
     - stopped in detailed routing: 2,177 markers after 8 iterations, Metal4 shorts with the SRAMs (the bank registers' new nets routed north-south over the banks)
     - -
     - -
     - -
     - congestion at the end of the reroute
     - 2,177 markers
     - -
     - top_eco.rst
   * - top-eco5-try3 to try5
     - round five with the SRAMs closed to the global router by a region adjustment, then no layer derated, then routing blockages below Metal5
     - stopped: the same 2,513, 2,482 and 2,438 markers at iterations 5 to 7; 753 after 11; the blockages left the guides as in try 4
     - -
     - -
     - -
     - congestion at the end of each reroute
     - 753 to 2,438 markers
     - -
     - top_eco.rst
   * - top-eco5-try6
     - round five with the old global routes put back on nets taken over by new buffers
     - stopped at once: ``odb::dbGuide_create`` with a null via layer crashes
     - -
     - -
     - -
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco5-try7
     - round five as committed: nets taken over by new buffers keep their global routes; detailed route, two antenna rounds (42 diodes), fill, GDS
     - routed: 9 shorts on Metal5 by the hub, no antenna violation
     - +0.101 ns in the session
     - 0
     - +0.007 ns in the session
     - -
     - 9 shorts
     - -
     - top_eco.rst
   * - top-eco5-1
     - ``signoff run --record`` on round five's chip, stopped after 22 minutes once round eight was ready; drc and lvs did not finish
     - partial sign-off: antenna, grid, IR, power, gate-level runs pass
     - -0.012 ns, 1 endpoint
     - 0.012 ns
     - -0.15 ns slow, -0.20 ns fast at SRAM inputs (34 endpoints)
     - 3 shorts by sign-off, none in the west margin
     - not run
     - -
     - top_eco.rst
   * - top-eco5-probe1
     - round five's extraction, read at sign-off's corner scaling with the flow's constraints (slack, electrical, port skew)
     - probe
     - -0.01 ns
     - 0.01 ns
     - -0.20 ns (fast)
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco6-probe1
     - sixth ECO round (``eco6.tcl``: the timer's violators and macro outputs in the sizing, 35 delay cells at hold endpoints), routed to 1 short, then the same probe
     - probe
     - -0.18 ns, 1 endpoint
     - 0.18 ns
     - met
     - -
     - 1 short
     - -
     - top_eco.rst
   * - top-eco7-probe1
     - seventh ECO round (``eco7.tcl``: buffers behind 4 slow gates on the near-critical paths), routed to 1 short, then the same probe
     - probe
     - +0.11 ns
     - 0
     - 0.00 ns
     - -
     - 1 short
     - -
     - top_eco.rst
   * - top-eco8-try1
     - eighth ECO round, first try: 4 delay cells for a 0.02 ns hold margin, the short's two nets routed again with Metal5 blocked 20 um round it
     - routed: the short came back 37 um east, over lane 0
     - -
     - -
     - -
     - -
     - 1 short
     - -
     - top_eco.rst
   * - top-eco8-probe1
     - eighth ECO round (``eco8.tcl``, Metal5 over lane 0 blocked as well), routed to 1 short, fill, GDS, then the same probe
     - probe; the chip of top-eco8-1
     - +0.11 ns
     - 0
     - +0.03 ns
     - -
     - 1 short
     - -
     - top_eco.rst
   * - top-eco9-try1
     - ninth ECO round (``eco9.tcl``): a buf_16 halfway to clknet_7_47_0's far leaves and buffers by three clock-pin groups
     - stopped in the session: setup -1.477 ns into the hub registers under those leaves, read without the new nets' wires
     - -1.477 ns in the session
     - 3.58 ns
     - -
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco10-try1
     - a round to route again every net with a wire within 30 um of the last short (script not kept)
     - stopped: only the two shorted nets have wires there
     - -
     - -
     - -
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco8-1
     - eighth ECO round's chip (``TOP_VARIANT = eco8``), GDS, seal ring and fill, whole ``signoff run --record``; ``make own-checks``
     - sign-off, SIGNOFF FAIL, 23 passed: antenna and slack failed only on their stale pending rows; routing (1 short, tool row), drc (tool row), lvs (1 short group), clocks (3 pins at 160 ps), electrical (2 pins of clknet_7_47_0) open; own checks: flat timing hold -0.069 ns fast and clock report (bank 0 A_CLK) fail, the rest pass
     - met at every mode and corner
     - 0
     - met at every mode and corner
     - 1 short by sign-off
     - 260 NW.b1 (tool row)
     - 51.21% utilization
     - top_eco.rst
   * - top-eco8-1b
     - ``signoff run --only antenna,slack`` on the top-eco8-1 layout with the slack and antenna rows removed from ``signoff/pending``
     - antenna and slack pass
     - met
     - 0
     - met
     - -
     - -
     - -
     - top_eco.rst
   * - top-eco8-2
     - whole ``signoff run --record`` on the top-eco8-1 layout with the updated ``signoff/pending``
     - sign-off, SIGNOFF OPEN, 25 passed; routing, drc (tool rows), lvs, clocks, electrical open
     - met at every mode and corner
     - 0
     - met at every mode and corner
     - 1 short by sign-off
     - 260 NW.b1 (tool row)
     - 51.21% utilization
     - top_eco.rst
   * - reports-eco8
     - ``make reports`` on the eighth ECO round's chip: flat timing in both modes at slow and fast, lane-boundary paths, IR drop of each level and their sum
     - reports written, target fails on the known flat hold miss
     - +0.324 ns (flat, before the R15 fix)
     - -
     - -0.069 ns fast (flat, before the R15 fix)
     - -
     - -
     - IR 0.468% + 0.066% = 0.534%
     - excerpts/reports_eco8.txt
   * - handoff-eco8
     - ``make handoff`` on the eighth ECO round's chip: views, models at three corners, read-back, manifest
     - 25 files, 33 model figures within 0.004 ns of the flat chip
     - -
     - -
     - -
     - -
     - -
     - -
     - (build/handoff, not committed)
   * - flat-r15-1 to -3
     - flat timing against sign-off on bank 0's ``A_DIN[20]`` and the lane boundary, one change at a time (R15)
     - cause found: typical SPEF at both corners and the kit's newer cell Liberty in the flat script; the lane's views slew-blind
     - -0.013 ns (flat, fixed script), +0.108 ns (sign-off)
     - -
     - +0.005 ns fast (flat), +0.029 ns (sign-off)
     - -
     - -
     - -
     - flat_timing_r15.rst
   * - rc-corr-1 to -6
     - placement and global-route estimates against the extraction on the 40 worst paths of the old chip's base and eco8 databases
     - RC fitted (``flow/oleander/set_rc.tcl``)
     - global route within -1.40 to +1.71 ns of the extraction, from -6.22 to -2.29
     - -
     - -
     - -
     - -
     - -
     - rc_correlation.rst
   * - latency-rtl-1
     - ``scripts/latency_run.py --rtl``, the bench's latency case on the RTL of edd26b6 (clean export), Verilator
     - bench pass; 32 of 32 lane and bank reads at 6 cycles, ``bank_read_latency_cycles`` 6
     - -
     - -
     - -
     - -
     - -
     - -
     - latency.rst
   * - latency-netlist-eco8-1
     - ``scripts/latency_run.py --netlist``, the same case on the eighth ECO round's chip netlist with four copies of the lane's final netlist and the kit's cell, pad and SRAM models, zero delay, edd26b6 (clean export)
     - bench pass; 32 of 32 at 6 cycles, ``bank_read_latency_cycles`` 6
     - -
     - -
     - -
     - -
     - -
     - -
     - latency.rst
   * - lane-views-1, -2
     - the lane's views written from each corner's scaled extraction, compared with the lane netlist at ideal slews (``make -C flow/lane views`` on a copy)
     - views match the netlist to 0.1 ps without OCV; still optimistic by the lane's 5% OCV and the lost output wire; not yet used by the chip
     - -
     - -
     - -
     - -
     - -
     - -
     - lane_views.rst
   * - bench-rtl-3, mutants-4
     - ``signoff run --only lock,design,bench,coverage`` and ``--only mutants`` with bench case ``spi_reset`` and the extra bench (R13, R14), tree of commit 53fdede
     - bench 16 of 16, coverage 98.3% lines and 98.0% branches; mutants 29 of 30 and 18 of 20 (30 of 30 with the extra bench)
     - -
     - -
     - -
     - -
     - -
     - -
     - bench.rst, doc/testbench.rst
   * - top-grt-1 to -3
     - chip at the outline (2,955 um core, 3,675 um die), lanes in one column east of the hub, clock trunk and bank gates at their macros; first global route of the stage with layer adjustments changed between runs
     - global route: 3, then 1, then 0 overflowed gcells
     - -
     - -
     - -
     - 3, 1, 0 gcells
     - -
     - 13.8% of routing used
     - top_closure.rst
   * - top-grt-4 to -7
     - repair at global route: on its own parasitics (stopped, too slow), then slew and long wires on the fitted placement estimate with setup and hold on the route's parasitics
     - global route; stopped on overflow (-5, -6) or on lane 3's paths (-7)
     - -3.035 ns after repair (-7)
     - -9.6 ns
     - -1.087 ns fast (-7)
     - 6, 1, 0 gcells
     - -
     - -
     - top_closure.rst
   * - top-grt-8
     - lane outputs buffered at their pins, macro clock sinks clustered within 200 um, lane clock pins balanced after the tree
     - global route with repair and diodes, no overflow
     - -3.080 ns (global-route parasitics)
     - -
     - -0.012 ns fast
     - 0
     - -
     - 13.4% of routing used
     - top_closure.rst
   * - top-route-2, top-final-2
     - detailed routing on twelve threads, one antenna round, fill, extraction; ``signoff run`` of every check but drc, bench, coverage and mutants
     - routed, extracted; SIGNOFF FAIL with 17 passed (crossings, routing and lvs on stale pending rows, antenna, slack, levels, goals)
     - -2.082 ns (sign-off)
     - -3.5 ns
     - shift -1.562 ns; func met
     - 0
     - 0 violations, 21 antenna nets
     - 13,505,625 um2 die
     - top_closure.rst, excerpts/top_signoff_final2.txt
   * - top-eco-1
     - the one post-route ECO stage (``post_route_eco.tcl``) on top-final-2's extraction; ``signoff run --only`` slack, electrical, clocks, antenna, routing, grid, power, IR; own clock report, flat timing and utilization
     - routed, extracted; func setup and hold met at every corner; shift hold, clocks, electrical (3 pins), antenna (1 net) open
     - met (+0.143 ns flat)
     - 0
     - shift -1.563 ns; func met
     - 0
     - 0 violations
     - 52.53% utilization
     - top_closure.rst, excerpts/top_signoff_eco1.txt
   * - lane-route-3b
     - whole ``signoff run signoff/lane.toml`` on the lane of lane-route-3, again after the RTL change of R13 touched a file that the lane's report lists
     - sign-off, SIGNOFF PASS, 28 passed
     - met
     - 0
     - met
     - 0
     - 0
     - -
     - lane_route.rst
   * - top-grt-9
     - trial from synthesis with the test clock balanced after the tree, shift hold repaired at global route and the stitch's first-stage fix
     - global route clean, repair stopped in its shift hold pass
     - -22.1 ns before repair
     - -
     - -2.06 ns fast before repair; shift -1.915 ns when stopped
     - 0
     - -
     - -
     - top_closure.rst
   * - top-grt-10
     - from synthesis: functional constraints restored without ``test_clk``, test clock balanced at each register's active edge, 157 clock pin slew buffers after the tree (commit 57e7eff)
     - global route with repair and diodes, no overflow
     - -2.904 ns (global-route parasitics; -3.146 ns before repair)
     - -
     - +0.087 ns fast
     - 0
     - -
     - -
     - top_closure.rst
   * - top-grt-11
     - top-grt-10's tree database; slew and capacitance repaired on the route's parasitics before setup repair (commit 5610544)
     - global route clean; detailed routing stopped in its first passes for top-grt-12
     - -3.895 ns after the diodes (+0.179 ns after the slew repair)
     - -
     - +0.052 ns fast
     - 0
     - -
     - -
     - top_closure.rst
   * - top-grt-12
     - top-grt-10's tree database; a second slew, setup and hold round after the diodes (commit a805ec3)
     - global route with repair and diodes, no overflow, no antenna net
     - +0.180 ns (global-route parasitics)
     - 0
     - +0.100 ns fast
     - 0
     - -
     - -
     - top_closure.rst
   * - top-route-3, top-final-3, top-eco-2
     - top-grt-10 routed on ten threads, extracted, and through the ECO stage of commit 57e7eff; whole ``signoff run`` stopped in drc
     - routed, extracted; slack, crossings, LVS, gate-level bench met; clocks (37 pins), electrical (12 pins), antenna (4 nets) open
     - met (sign-off)
     - 0
     - met, func and shift
     - 0
     - 0 violations after 16 passes
     - 52.73% utilization
     - top_closure.rst, excerpts/top_signoff_eco2.txt
   * - top-route-4, top-final-4, top-eco-3
     - top-grt-12 routed on eight threads, extracted, and through the ECO stage of commit 5b9925c; sign-off checks, own checks, whole ``signoff run --record``
     - whole run SIGNOFF OPEN, 26 passed; open: 1 capacitance pin, 2 antenna nets and the two tool rows (DRC: NW.b1 alone, Metal5 density passes)
     - +0.131 ns (sign-off)
     - 0
     - +0.076 ns, func and shift
     - 0
     - 0 violations after 15 passes
     - 52.77% utilization
     - top_closure.rst, excerpts/top_signoff_eco3.txt
   * - handoff-eco3
     - ``make handoff`` on top-eco-3's chip: views, models at three corners, read-back, manifest
     - 25 files, 33 model figures within 0.001 ns of the flat chip
     - -
     - -
     - -
     - -
     - -
     - -
     - excerpts/handoff_eco3_readback.tsv (build/handoff not committed)
   * - latency-netlist-eco3-1
     - ``scripts/latency_run.py --netlist`` on top-eco-3's chip netlist with the lane's final netlist
     - ``LATENCY PASS``: 32 of 32 lanes and banks at 6 cycles
     - -
     - -
     - -
     - -
     - -
     - -
     - latency.rst
   * - top-eco-4
     - the ECO stage of commit ccec061 (sizing at 90% of the capacitance limit, up to three antenna rounds) on top-final-4; sign-off checks, own checks, whole ``signoff run --record``
     - whole run SIGNOFF OPEN, 28 passed; open only the two tool rows (routing top_layer, DRC NW.b1)
     - +0.098 ns (sign-off)
     - 0
     - +0.069 ns, func and shift
     - 0
     - 0 violations
     - 52.77% utilization
     - top_closure.rst, excerpts/top_signoff_eco4.txt, excerpts/top_own_checks_eco4.txt
   * - reports-eco4
     - ``make reports`` on top-eco-4 (flat timing and IR reports of both levels)
     - flat timing func setup -0.022 ns (listed miss); IR 0.344% + 0.066% = 0.410% (script run by hand with the run's database path)
     - -0.022 ns (flat)
     - -
     - +0.069 ns fast
     - -
     - -
     - -
     - excerpts/reports_eco4.txt
   * - top-eco-5
     - the ECO stage of commit d0a156b (setup margin 0.17 ns, repeaters on clock legs routed round) on top-final-4; sign-off checks, own checks, whole ``signoff run --record``
     - whole run SIGNOFF OPEN, 28 passed; open only the two tool rows; every own check passes (flat timing func setup +0.071 ns, core clock insertion at most 5.767 ns)
     - +0.191 ns (sign-off)
     - 0
     - +0.081 ns, func and shift
     - 0
     - 0 violations
     - 52.76% utilization
     - top_closure.rst, excerpts/top_signoff_eco5.txt, excerpts/top_own_checks_eco5.txt
   * - signoff-clean-1
     - ``make signoff THREADS=8 JOBS=8`` in a clean clone of commit 0c80902, the first chip on the lane views that the committed lane flow writes
     - stopped in detailed routing; global route stage ended at setup -0.659 ns (2 hub endpoints)
     - -0.659 ns (global route)
     - -
     - -0.016 ns
     - 0
     - -
     - -
     - top_closure.rst
   * - signoff-clean-2
     - ``make signoff JOBS=8`` in a clean clone of commit 0025d92, thread counts pinned: both levels from nothing to GDS, sign-off at both, own checks
     - exit 0 in 198 min; lane SIGNOFF PASS (27); chip SIGNOFF OPEN, 28 passed, open only the two tool rows; every own check passes
     - +0.194 ns (sign-off); global route -0.659 ns
     - 0
     - +0.082 ns, func and shift
     - 0
     - 0 violations
     - 52.73% utilization
     - top_closure.rst, excerpts/signoff_clean2.txt, excerpts/own_checks_clean2.txt
   * - grt-probe-1, grt-probe-2
     - the global route stage on signoff-clean-2's tree database, with a report after each step (1) and with a third repair round after the antenna repair (2)
     - (1) the second round's legalization and reroute take setup from +0.135 to -0.659 ns; (2) ends at +0.135 ns, hold -0.016 ns, no overflow or antenna net; not committed
     - +0.135 ns (global route, 2)
     - -
     - -0.016 ns
     - 0
     - -
     - -
     - top_closure.rst
   * - handoff-clean2, reports-clean2, latency-netlist-clean2-1
     - ``make handoff``, ``make reports`` and the latency run on the final databases of signoff-clean-2, in that checkout
     - 25 files, 33 model figures within 0.001 ns; reports pass (flat func setup +0.115 ns, IR 0.418%); 32 of 32 lanes and banks at 6 cycles
     - +0.115 ns (flat)
     - -
     - +0.043 ns fast (flat)
     - -
     - -
     - -
     - excerpts/handoff_clean2_readback.tsv, excerpts/reports_clean2.txt, latency.rst
   * - release-1.0
     - ``signoff run --release`` at each level in the checkout of signoff-clean-2 (commit 0025d92)
     - lane SIGNOFF PASS (27); chip SIGNOFF FAIL, 28 passed, failed only routing and drc, the two tool rows
     - +0.194 ns (sign-off)
     - 0
     - +0.082 ns
     - 0
     - NW.b1 tool row only
     - -
     - top_closure.rst, excerpts/release_1_0.txt, doc/release.rst
   * - place-regions-1 to -5
     - the hub's parts and the banks' gated cells held in boxes: the placer's own regions (1, 2), parts scaled into boxes and held (3), with the other cells stepped out (4), with fences for the parts' legalization and the pin rows' ends 25 um inside (5)
     - (1) regions ignored; (2) GPL-0305; (3) GPL-0305; (4) a third of the return box's cells out by up to 71 um; (5) every gated register in its channel
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_1.rst
   * - cts-base, cts-100, cts-200, cts-300, cts-bal-200
     - clock trees on place-hub-1's placement: the tree builder's own buffers, then ``buf_4``/``buf_8`` below a ``buf_16`` root at 100, 200 and 300 um, then at 200 um with the register tree's root balanced
     - core clock insertion 4.714, 4.906, 4.550, 4.421, 4.513 ns; spread with lanes 1.210, 1.342, 1.183, 1.291, 0.631 ns; clock group 6.19, 3.52, 3.35, 3.55 mW (flow estimate)
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_1.rst
   * - place-hub-1, -2, -3, -none, -5
     - hub boxes at the hub point (1), request boxes between lanes 0 and 1 (2), return box at 0.25 (3), no hub box (none), parts spread evenly (5); each through the global route stage
     - (1) 926 and (2) 440 gcells over; (3) stopped on its congestion map; (none) routed, -0.982 ns; (5) routed, no antenna net
     - +0.234 ns (global route, 5)
     - -
     - +0.100 ns (5)
     - 0 (5)
     - -
     - 51.58% (5)
     - release_1_1.rst
   * - route-hub-5, eco-hub-5
     - detailed routing of place-hub-5 on six threads, its extraction, and the post-route ECO stage on four
     - route: no violation after 16 iterations (76 min), antenna round 153 nets; extraction before the ECO stage setup -0.398 ns, hold +0.086 ns; ECO stage: 441 cells, 52 nets routed again
     - +0.097 ns (ECO stage's own reading)
     - 0
     - +0.086 ns
     - 0
     - 0 violations
     - 51.60%
     - release_1_1.rst
   * - rc-corr-7
     - estimates against the extraction on route-hub-5's chip, 40 worst paths (the session of rc-corr-6)
     - the flow's global route estimate reads the paths 0.33 to 1.31 ns better than the extraction (mean 0.59 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - excerpts/rc_corr_hub5.txt
   * - eco-hub-5-quick
     - ``signoff run --only slack,clocks,electrical,power,antenna,crossings`` on eco-hub-5
     - SIGNOFF FAIL: setup -0.103 ns (2 endpoints), hold -0.031 ns (1), one SRAM clock pin's slew; clocks, power (32.79 mW, clock 6.25 mW), antenna, crossings pass
     - -0.103 ns (sign-off)
     - -0.181 ns
     - -0.031 ns
     - -
     - -
     - -
     - release_1_1.rst
   * - latency-netlist-hub5-1
     - the latency run on eco-hub-5's and the lane's final netlists
     - 32 of 32 lanes and banks at 6 cycles, LATENCY PASS
     - -
     - -
     - -
     - -
     - -
     - -
     - latency.rst
   * - eco2-hub-5, eco2-hub-5-quick
     - the ECO stage run once more on eco-hub-5's result, with the new step that buffers SRAM clock pins over their slew limit, and sign-off's quick run on it
     - 439 cells, 49 nets routed again; sign-off: setup -0.015 ns on 1 endpoint, hold +0.087 ns, no slew pin over; flat timing setup -0.015 ns, hold +0.063 ns
     - -0.015 ns (sign-off)
     - -0.015 ns
     - +0.087 ns
     - -
     - -
     - 51.61%
     - release_1_1.rst
   * - signoff-hub-5
     - the whole ``signoff run --record`` on eco-hub-5 (its runs/signoff.csv output not committed), with the own checks that read it
     - SIGNOFF FAIL, 26 passed; failed slack and electrical (eco-hub-5's misses), open routing and drc (the two tool rows); LVS, IR (0.294%), grid, equivalence, gate-level bench pass; summed IR 0.360%, current density 37.55%
     - -0.103 ns (sign-off)
     - -0.181 ns
     - -0.031 ns
     - 0
     - NW.b1 tool row only
     - 51.60%
     - release_1_1.rst, excerpts/signoff_hub5.txt
   * - place-hub-6
     - the arbiter state (part ``hub``) in a box of its own below the east pair's request box, through global route
     - global route: setup +0.249 ns, hold +0.100 ns; 3 of the state box's 44 cells more than 10 um out at placement (6.8%)
     - +0.249 ns (GRT)
     - -
     - +0.100 ns
     - 0
     - -
     - -
     - release_1_1.rst
   * - dpl-probe-1
     - the flow's detailed placement run step by step on a copy of place-hub-6 with the state box at 0.25
     - the legalizer keeps every state box cell in its box; ``improve_placement`` moves them up to 14 um out and request box cells up to 19 um
     - -
     - -
     - -
     - -
     - -
     - -
     - release_1_1.rst
   * - place-hub-7
     - place-hub-6 with ``ENABLE_DPO = 0``, through global route
     - boxes at most 0.1% out; global route setup +0.276 ns, hold +0.055 ns, no antenna net; a clean clone of 5622d10 repeats its round table and wire length
     - +0.276 ns (GRT)
     - -
     - +0.055 ns
     - 0
     - -
     - -
     - release_1_1.rst
   * - route-hub-7
     - detailed routing of place-hub-7 on eight threads and its extraction
     - no violation at iteration 15 (60 min), 136 antenna nets routed again, 81 min in all; extraction setup -0.285 ns, hold +0.023 ns
     - -0.285 ns (extracted)
     - -4.374 ns
     - +0.023 ns
     - -
     - 0
     - -
     - release_1_1.rst
   * - eco-hub-7a, -7b
     - the ECO stage of commits 5622d10 and 0801200 on route-hub-7, with sign-off's quick run
     - 7a: setup +0.072 ns, hold -0.122 ns (a repeater on a tree branch), 1 antenna net; 7b: setup -0.327 ns (a shift hold cell on a func path), hold +0.022 ns
     - -0.327 ns (7b)
     - -
     - -0.122 ns (7a)
     - -
     - -
     - -
     - release_1_1.rst
   * - eco-hub-7c, eco-hub-7c-quick
     - the ECO stage with shift hold cells sized to the func setup slack, on route-hub-7, sign-off's quick run and the own checks one by one
     - sign-off setup +0.056 ns, hold +0.011 ns, no slew, capacitance or antenna miss, 32.87 mW (clock 6.32 mW); flat timing pass (hold +0.001 ns fast); clock 4.625 ns, spread 0.894 ns; boxes and channels pass
     - +0.056 ns (sign-off)
     - 0
     - +0.011 ns
     - -
     - -
     - 51.62%
     - release_1_1.rst
   * - signoff-clean-3
     - ``make signoff JOBS=8`` in a clean clone of commit 5622d10 (ECO stage as eco-hub-7a)
     - 3 h 59 min; lane SIGNOFF PASS; chip SIGNOFF FAIL, 24 passed (antenna, electrical, record; open slack and the two tool rows); LVS, IR pass; own checks fail on clock spread 1.086 ns and shift hold, the rest pass; equal to eco-hub-7a
     - +0.072 ns (sign-off)
     - -
     - -0.122 ns
     - 0
     - NW.b1 tool row only
     - 51.61%
     - release_1_1.rst, excerpts/signoff_clean3.txt
   * - signoff-hub7c-whole
     - the whole sign-off run of eco-hub-7c
     - ended by the session's stop while DRC ran, no verdict; every check that had ended passed but routing (open, tool row)
     - -
     - -
     - -
     - -
     - not ended
     - -
     - release_1_1.rst, excerpts/signoff_hub7c_whole_partial.txt
   * - signoff-hub7c-record
     - ``signoff run --only size,placement,routing,exceptions,constrained,slack,power --record`` on eco-hub-7c, and path_figures.py on eco-hub-7c's flat timing
     - SIGNOFF PARTIAL, 6 passed, routing open on its tool row; 13 chip figures written to runs/signoff.csv (setup +0.056 ns, hold +0.011 ns, 32.87 mW, cell area 527,559 um2); path_budget.tsv rewritten, floorplan budget fails on lane 2's requests and the bank read paths
     - +0.056 ns (sign-off)
     - -
     - +0.011 ns
     - -
     - -
     - -
     - release_1_1.rst
   * - signoff-clean-4
     - ``make signoff JOBS=8`` in a clean clone of commit 747b817, the release 1.1 commit, with the lock beside it
     - 3 h 37 min; lane SIGNOFF PASS (28); chip SIGNOFF OPEN, 29 passed, open only the two tool rows, record passes; final netlist and database byte for byte eco-hub-7c's; own checks pass but the floorplan budget (listed), so the target fails
     - +0.056 ns (sign-off); global route +0.276 ns
     - 0
     - +0.011 ns, func and shift
     - 0
     - 0 violations; NW.b1 tool row only
     - 51.62% utilization
     - release_1_1.rst, excerpts/signoff_clean4.txt
   * - handoff-clean4, reports-clean4, latency-netlist-clean4-1
     - ``make handoff``, ``make reports`` and the latency run on the final databases of signoff-clean-4, in that checkout
     - 25 files, 33 model figures within 0.001 ns; reports pass (flat func setup +0.056 ns, IR 0.388%, bank read paths +0.20 to +1.65 ns); 32 of 32 lanes and banks at 6 cycles
     - +0.056 ns (flat)
     - -
     - +0.001 ns fast (flat)
     - -
     - -
     - -
     - excerpts/handoff_clean4_readback.tsv, excerpts/reports_clean4.txt, latency.rst
   * - release-1.1
     - ``signoff run --release`` at each level in the checkout of signoff-clean-4 (commit 747b817)
     - lane SIGNOFF PASS (28); chip SIGNOFF FAIL, 29 passed, failed only routing and drc, the two tool rows
     - +0.056 ns (sign-off)
     - 0
     - +0.011 ns
     - 0
     - NW.b1 tool row only
     - -
     - release_1_1.rst, excerpts/release_1_1.txt, doc/release.rst
   * - eco-hold-probe-1
     - the committed ECO stage on route-hub-7 with ``ECO_HOLD_MARGIN=0.12`` (0.08 committed), flat timing and sign-off's slack, electrical, antenna and power checks
     - 26 func and 29 shift hold cells; ECO's own hold +0.124 ns, but sign-off hold only +0.018 ns (from +0.011) and flat hold +0.007 ns (from +0.001) on the path into lane 1's ``mem_rsp_data[7]``; setup +0.052 ns; not committed
     - +0.052 ns (sign-off)
     - -
     - +0.018 ns
     - -
     - -
     - -
     - release_1_1.rst
   * - eco1-synth-1
     - the patched RTL of ``eco/eco1.patch`` through the frozen flow's synthesis (``make eco1-synth``), for the ECO's equivalence
     - synthesis; the new registers named ``fill_end$_DFFE_PN0P_``, ``fill_end_last$_DFF_PN0_``, ``fill_irq_en$_DFFE_PN0P_`` and the synchronizers' ``meta`` and ``sync_out``
     - -
     - -
     - -
     - -
     - -
     - 18,028 synthesized cells (17,834 at release 1.1)
     - eco1.rst
   * - eco1-dev-1
     - trial of ``eco/eco1.tcl`` on a copy of release 1.1's final database, timed in fresh sessions with ``eco/eco1_timing.tcl``
     - routed; 20 cells, 48 nets whose pins change, 309 router markers to 0 in three iterations; sign-off's frozen check counts 80 nets routed again (29 neighbours ripped up by the router); a cell named as its own net made the extraction's nodes unreadable (STA-1652), so the ECO's cells got names of their own
     - +0.056 ns (own)
     - -
     - +0.011 ns (own)
     - -
     - 0
     - -
     - eco1.rst
   * - eco1-1
     - ``make eco1 eco1-gds`` on the working build, whose release 1.1 database has the release build's checksums
     - GDS with seal ring and fill; no new or changed net needed repair (least slack +0.137 ns, hold of ``irq``'s D pin)
     - +0.056 ns (own)
     - -
     - +0.011 ns (own)
     - -
     - 0
     - utilization 51.63%
     - eco1.rst
   * - eco1-layout-1
     - ``signoff run signoff/oleander_eco1.toml`` with every check but the bench's, coverage, mutants, gatesim, faults and record
     - every check passes but ``routing:top_layer`` (tool row) and ``drc``, see eco1.rst; frozen 9 of 9, equiv 6 of 6, crossings 14 of 14, LVS 26 of 26
     - +0.056 ns
     - 0
     - +0.011 ns
     - -
     - see eco1.rst
     - -
     - eco1.rst
   * - eco1-function-1
     - the ECO's bench, coverage, gate-level bench and mutants on the patched copy
     - pass: 12 runs, gatesim 24 of 24, mutants 96.7% and 90.0%, survivors 103 and 104 as at release 1.1, mutants 21 and 95 of the new logic caught
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1.rst
   * - eco1-faults-1
     - the six faults of the new logic in ``tests/faults/``
     - 6 of 6 caught by the bench
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1.rst
   * - eco1-record-2
     - ``--record`` of oleander_eco1's main figures into runs/signoff.csv (eco1-record-1 had a lane report of other inputs and counted no lane power)
     - recorded; 32.93 mW with the lanes
     - +0.056 ns
     - -
     - +0.011 ns
     - -
     - -
     - 528,137 um2 of cells
     - eco1.rst
   * - eco1-2
     - ``make eco1`` of the refactored ECO with its repair round and the typical corner, in a scratch work folder
     - the routed and final databases byte for byte eco1-1's; repair round: 0 hold endpoints below 0.08 ns
     - +0.056 ns (own)
     - -
     - +0.011 ns (own)
     - -
     - 0
     - -
     - eco1.rst
   * - eco1-repair-probe-1
     - the repair round on eco1-2's route with a hold margin of 0.2 ns, to see it act
     - 12 delay cells in front of the endpoints at +0.137 to +0.20 ns, 21 nets routed, 0 router markers; only read, not signed off
     - -
     - -
     - -
     - -
     - 0
     - -
     - eco1.rst
   * - latency-eco1-1
     - ``make latency-eco1``: the latency run of the patched bench on the ECO's netlist and the lane's
     - pass: 6 cycles at all 32 lanes and banks
     - -
     - -
     - -
     - -
     - -
     - -
     - latency.rst
   * - handoff-eco1-1
     - ``make handoff-eco1`` on the working build's ECO chip, a rehearsal of the release's hand-off
     - 25 views; 33 model figures within 0.001 ns of flat timing
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1.rst
   * - own-eco1-1
     - ``make own-checks-eco1`` with eco1-layout-1's sign-off reports
     - every own check passes but the floorplan budget, as at release 1.1: scan shift (chain 1 with 2,655 flops), four-state, utilization 51.63%, current density 37.68%, IR sum 0.389%, clock insertion 4.625 ns and spread 0.893 ns, boxes, flat timing, signal layers, SRAM wells, pads
     - +0.056 ns (flat)
     - -
     - +0.001 ns (flat)
     - -
     - -
     - 51.63%
     - eco1.rst
   * - eco1-whole-1
     - ``make signoff-eco1``, the whole sign-off run on the working build
     - SIGNOFF FAIL, 30 passed: ``drc`` (NW.b1, whose row was added after the run had read the pending list) and ``record`` (the bench's four figures not yet in runs/signoff.csv) fail; routing open on its tool row; frozen, equiv, rtl, bench, gatesim, mutants, crossings, faults and goals pass
     - +0.056 ns
     - 0
     - +0.011 ns
     - -
     - NW.b1 tool row
     - -
     - eco1.rst
   * - ci-eco1-2
     - ``.ci/run`` with an empty HOME in a clean clone of commit 26641bf
     - pass, about 26 minutes at JOBS=6 on a loaded machine
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - eco1-whole-2
     - ``make signoff-eco1`` again, after the NW.b1 row and the bench figures were committed
     - SIGNOFF OPEN, 31 passed, open only on the two tool rows (``routing:top_layer``, ``drc:rule/NW.b1``); frozen, equiv, rtl, bench, gatesim, mutants, crossings, faults, goals and record pass
     - +0.056 ns
     - 0
     - +0.011 ns
     - -
     - NW.b1 tool row
     - 528,137 um2 of cells
     - eco1.rst, excerpts/eco1_whole.txt
   * - ci-eco1-3
     - ``.ci/run`` with an empty HOME in a clean clone of commit 70c194f
     - pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - reports-eco1-1
     - ``make reports-eco1`` on the working build's ECO chip, with eco1-whole-2's reports
     - pass: flat timing as release 1.1 (func setup +0.056 ns, hold +0.001 ns), IR within limit, bank read paths +0.195 to +1.645 ns, as release 1.1 (+0.20 to +1.65 ns)
     - +0.056 ns (flat)
     - -
     - +0.001 ns (flat)
     - -
     - -
     - -
     - excerpts/eco1_reports.txt
   * - signoff-clean-5
     - ``make signoff JOBS=8`` in a clean clone of ffb6860, fast-forwarded to dc81f76 ten minutes in while the lane flow ran (the commits differ only in signoff/pending, README, the runs table and a picture); a rehearsal, since later commits add the repair round, the typical corner and the slack check
     - release 1.1's final DEF and database byte for byte the release build's (``make eco1-start``: both OK); ECO 1's routed database, final DEF and netlist byte for byte the working build's eco1-1; the ECO's own timing +0.0557 / +0.0110 ns; its GDS with seal ring and fill byte for byte the working build's; stopped before its sign-off steps, which could not end before the session did
     - +0.056 ns (own)
     - -
     - +0.011 ns (own)
     - -
     - -
     - -
     - eco1.rst
   * - mends-tests-1
     - the four new bench programs (drain_writer, spi_pin_reset, spi_core_stopped, soft_reset_edges) on release 1.1's RTL with ECO 1's patch, before the mends
     - each fails for its fault: drain_writer plays 0xFF where an octet was due (9 errors), REC_CALL reads 0x0092 and CTRL 0x80 after rst_n inside a burst, reads with core_clk stopped return 01 00 01, host_ready changes 29 ns and tdm_hwy 67 ns after their last rising edge; the twelve other runs pass
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - mends-bench-1
     - ``signoff run --only design,bench`` on the mended patched copy, twelve runs with several programs a run and the pin monitor on in every run
     - design 14 of 14, bench 19 of 19 (simulation 70 s in all); without the mends the frozen runs resets and spi_reset also fail the pin monitor
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - mends-function-1
     - ``signoff run signoff/oleander_eco1.toml --only lock,design,bench,coverage,faults``
     - lock, design, bench and coverage pass (lines 98.4%, branches 98.1%); faults 10 of 12: eco1_drain_without_writer survives, since the core reset's wait for the host stop outlasts the writer, and eco1_highway_unstopped survives, since soft_reset_edges placed its zero bits for the old clear instant
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - mends-dry-1
     - eco/eco1.tcl's gate edits on the rebuild's 4_cts.odb with fillers placed, without routing, then sign-off's equiv against the patched synthesis
     - 67 cells added, 150 nets with changed pins; equiv fails on core_count[3:1], which no longer wrap to 0 at the reset's new end (count 13)
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - mends-dry-2
     - as mends-dry-1 with count bits 3 to 1 cleared at the reset's end; equiv, rtl and crossings
     - equiv 6 of 6, rtl 6 of 6, crossings 15 of 15; every core_clk path into host_clk and tdm_clk ends at a synchronizer, and none reaches host_ready or tdm_hwy (STA on the patched SDC)
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - rebuild-1
     - ``make lane-final top-final JOBS=8`` from committed files on an empty build cache (commit 7ed6e21's flow, which is release 1.1's)
     - lane and chip to GDS in 3 h; ``make eco1-start``: release 1.1's 6_final.def and 6_final.odb byte for byte the release build's
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - lane-rebuild-1
     - ``make signoff-lane`` on rebuild-1's lane
     - SIGNOFF PASS, 28 passed; setup +0.401 ns, hold +0.004 ns, as lane-route-3
     - +0.401 ns
     - -
     - +0.004 ns
     - -
     - clean
     - -
     - eco1_mends.rst
   * - mends-function-2
     - ``signoff run signoff/oleander_eco1.toml --only lock,design,bench,coverage,mutants,faults`` on the final patch
     - all pass: bench 19 of 19, coverage 98.4% / 98.1%, mutants 29 of 30 and 19 of 20 (survivor: the RESET_CUT clear), faults 11 of 11
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
   * - mends-eco-1
     - ``make eco1 eco1-gds`` on rebuild-1's release 1.1 database: ECO 1 and the mends
     - 64 cells added, 155 nets with changed pins; detailed route from 8,279 markers to 0 in 14 passes (37 min); no hold repair; ECO's own timing +0.0087 / +0.0139 ns; slack check passes
     - +0.009 ns (own)
     - -
     - +0.014 ns (own)
     - -
     - 0
     - -
     - eco1_mends.rst
   * - mends-layout-1
     - ``signoff run --only`` of the layout and netlist checks on mends-eco-1, beside its GDS
     - fails antenna (19 nets), clocks (clock-pin slew 202.6 ps, 25 pins), electrical (2 pins over slew on writer_idle, tdm_reset_busy fanout 9) and goals (nets_rerouted 1,367 of at most 240); equiv, rtl, crossings, frozen, slack, power (33.04 mW), IR (0.324%) pass
     - +0.0087 ns
     - -
     - +0.0137 ns
     - -
     - -
     - -
     - eco1_mends.rst
   * - own-mends-1
     - ``make own-checks`` on mends-eco-1 (TOP_VARIANT=eco1, the patched SDC)
     - scan shift and four-state pass, utilization 51.64%, clock report insertion 4.624 ns and spread 0.897 ns, boxes, flat timing, signal layers, wells and pads pass; floorplan budget fails as listed; current density and the IR sum read a sign-off folder that was still running and failed, and were run again on mends-whole-1
     - -
     - -
     - -
     - -
     - -
     - -
     - eco1_mends.rst
