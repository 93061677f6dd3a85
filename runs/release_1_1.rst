Release 1.1 closure: hub place, bank channels and clock power
=============================================================

Release 1.0 closed timing only in its post-route ECO stage, with the hub
spread over the field west of the lane column, the banks' gated registers
spread over the same field, and the core clock reaching its registers 4.04 to
5.75 ns after its pad. This record covers the runs that placed the hub's
parts and the banks' gated cells in boxes, rebuilt the clock tree for power
and spread, and added a third repair round to the global route stage. All of
them start from the release build's synthesis and floorplan (signoff-clean-2,
commit 0025d92), whose netlist the new flow leaves unchanged, on the lane
views that the committed lane flow writes.

Placement boxes
---------------

The global placer's own regions could not hold the parts:

- place-regions-1: a ``dbRegion`` with the parts' cells added was ignored by
  the placer, which initialised only its top-level region.
- place-regions-2: with a ``dbGroup`` on each region, the placer set up each
  region but counted the whole core's fixed area against it, so each
  region's free area came out negative (utilization -1.4 to -2.4%), and
  Nesterov diverged (GPL-0305) at iteration 940.
- place-regions-3: each part's cells, scaled from the first placement into
  their box and held there while the rest was placed again, stopped the
  placer at an overflow of 0.55 until it diverged, since scaled cells stack
  where the first placement had packed them.

The flow now places once, scales each part into its box, steps every other
cell out of the boxes, legalizes the parts inside their boxes with regions
that only that legalization sees, holds them, and places the rest again
(``place_regions.tcl``). Without the step-out and the fences, a third of the
return parts' cells ended up to 71 um outside their box (place-regions-4).
The registers at a pin row's end now stand 25 um inside the macro's span,
since legalization pushed the register of bit 63 up to 22 um past the
channel's end among the mouth's repair buffers. On the placement of
place-regions-5 every gated register of every bank stands in its channel.

Clock tree
----------

Three trees on one placement (place-hub-1), with the tree builder's buffers
limited to ``buf_4`` and ``buf_8`` below a ``buf_16`` root, at 100, 200 and
300 um between repeaters, read on the flow's placement estimate:

.. list-table:: Core clock after the tree, slow corner, placement estimate
   :header-rows: 1

   * - Run
     - Buffers
     - Insertion (ns)
     - Spread with lanes (ns)
     - Clock group power (mW, flow estimate)
   * - cts-base
     - ``buf_16`` throughout, 100 um
     - 4.714
     - 1.210
     - 6.19
   * - cts-100
     - ``buf_4``/``buf_8``, 100 um
     - 4.906
     - 1.342
     - 3.52
   * - cts-200
     - ``buf_4``/``buf_8``, 200 um
     - 4.550
     - 1.183
     - 3.35
   * - cts-300
     - ``buf_4``/``buf_8``, 300 um
     - 4.421
     - 1.291
     - 3.55

The spread came from two trees. The tree builder balances the register tree
on its own and the macro sinks (lanes and bank clock gates) on another, and
in cts-300 the top's registers came at 3.13 to 3.50 ns while every bank's
gated registers stood within 0.06 ns of each other at 3.87 to 4.42 ns and
the lanes' registers at 4.0 to 4.24 ns. Every lane-to-hub request path lost
that 0.8 ns. ``post_cts.tcl`` now puts ``buf_4`` stages in front of the
register tree's root until its registers' mean is within 0.1 ns of the mean
of the lanes' and the gated registers (five stages in cts-bal-200): the core
clock then spans 4.02 to 4.51 ns, insertion 4.513 ns and spread 0.631 ns.

Hub places, judged at global route
----------------------------------

Each floorplan was placed, given its tree (cts-bal-200 settings) and taken
through the global route stage. The placement's own global route estimate
(``make -C flow/oleander reports``, ten congestion iterations without
repair) told the same story as the stage, in a quarter of the time.

.. list-table:: Hub places at global route
   :header-rows: 1

   * - Run
     - Boxes
     - Placement estimate, total overflow
     - Global route stage
   * - (release 1.0, signoff-clean-2)
     - none
     - 22
     - routed; setup -0.659 ns at its end
   * - place-hub-1
     - return box at the hub point, request boxes round it, all at 0.40
     - 1,654
     - 926 gcells over after 30 iterations, hotspot at (1,400 to 1,700,
       1,600 to 1,800) um, where pair 1's buses meet the boxes
   * - place-hub-2
     - request boxes between lanes 0 and 1 at 0.40, return box at the hub
       point at 0.40
     - 730
     - 440 gcells over, same hotspot, the west half of the return box
   * - place-hub-3
     - as place-hub-2, return box at 0.25
     - 288
     - stopped: the congestion map showed the return parts in one clump
       at full density, as the first placement had packed them
   * - place-hub-none
     - bank channels only, hub free
     - -
     - routed; setup -0.982 ns at its end (``bank_req_wdata[342]``)
   * - place-hub-5
     - as place-hub-3, parts spread evenly over their boxes
     - 0
     - routed; setup +0.234 ns and hold +0.100 ns at its end, no antenna
       net

place-regions-5 was place-hub-2 with the fences that keep the parts in their
boxes while they are legalized; it was judged on its placement only (every
gated register in its channel, and the return box's cells more than 10 um
outside it down from a third to 29 of 2,280).

The stage's rounds in place-hub-5, worst slack over every path group
(``5_1_grt_*_slow_setup.rpt`` and ``_fast_hold.rpt``):

.. list-table:: Global route stage of place-hub-5
   :header-rows: 1

   * - After
     - Setup, slow (ns)
     - Hold, fast, both modes (ns)
   * - first route
     - -1.161 (``u_spi_regs/rsp_byte[2]``, slew)
     - +0.008
   * - slew and capacitance repair
     - +0.232
     - +0.008
   * - setup and hold repair, reroute, diodes
     - -0.157 (``u_hub/bank_req_addr[0]``)
     - +0.096
   * - second round
     - +0.234
     - +0.100
   * - third round (end of stage)
     - +0.234 (``u_loader/mem_req_bank[0]``)
     - +0.100

The third round found nothing to size (every endpoint above the 0.2 ns
margin) and repaired shift-mode hold (``u_tdm/fsync_last`` at -0.417 ns after
the second reroute). No hub endpoint is among the worst twenty; the worst
are the loader's request registers and ``tdm_hwy[2]``. The stage kept 98
slew and 11 capacitance violators, all on the output pads' board-side pins,
the ``test_mode`` input pad and the TDM clock mux's select net behind it,
which the ECO stage answers as in release 1.0. The stage ran on the flow
before the round table was fixed, so its table in the reports shows the
asynchronous group's slack; the figures above are read from the reports.

With the gated registers in their channels the stage put 745 hold cells
(12,166 um2) into the chip, about 150 in each pair's channel, where release
1.0's stage put 2,434 (39,841 um2). Utilization after the stage is 51.58%.

Detailed routing and the ECO stage (route-hub-5, eco-hub-5)
-----------------------------------------------------------

Detailed routing of place-hub-5 on six threads reached no violation at its
16th iteration after 76 minutes (release 1.0: 48 minutes on eight threads);
it stood at two violations, a Metal2 spacing and a Metal4 short, from the
14th. Its antenna round found 153 nets, put in 278 diodes and routed again
to no violation.

The extraction of the routed chip, before the ECO stage, read setup
-0.398 ns (total -3.511 ns) on the loader's request register
``u_loader/mem_req_bank[0]``, which the global route stage had read at
+0.234 ns, and hold +0.086 ns. The correlation of the estimates with that
extraction (rc-corr-7, runs/excerpts/rc_corr_hub5.txt, the same session as
rc-corr-6) shows that on this layout the flow's global route estimate reads
the 40 worst paths 0.33 to 1.31 ns better than the extraction (mean
0.59 ns), where the eco8 chip's table gave 0.9 ns at most. So the global
route stage meets setup on its own parasitics but not with the margin of the
table: it would need 1.31 ns in hand, and it has 0.234 ns. The flow's fitted
wire RC reads the nets over 0.1 pF at 0.91 of their extracted capacitance
(median; 0.79 at the 10th percentile) on this layout.

The ECO stage's steps on this database:

.. list-table:: ECO stage of eco-hub-5
   :header-rows: 1

   * - Step
     - Changes
   * - nets in shorts routed again
     - none (no short in the routed chip)
   * - register clock pins over 0.18 ns grouped and buffered
     - none (no pin over 0.18 ns)
   * - repeaters on clock legs routed round
     - none
   * - buffer after an input pad over its limit
     - 1 (``test_mode``, 2.27 ns, 85 loads)
   * - slew and capacitance sizing
     - 6 drivers in pass 1, 1 in pass 2; 1 left (``clkbuf_1_1_1_u_core/clk``,
       0.63 ns at ``u_playout_hi`` ``A_CLK`` against 0.60 ns, already
       ``buf_16``)
   * - setup by resizing, margin 0.17 ns
     - -0.398 to +0.097 ns
   * - buffers in front of lane clock pins
     - 3 (lanes 0, 1 and 3, 0.30 to 0.38 ns ahead of the mean)
   * - hold delay cells
     - 0 func, 2 shift
   * - in all
     - 441 cells new or changed, 52 nets routed again

Result of eco-hub-5
-------------------

Sign-off's quick run on the ECO stage's result (eco-hub-5-quick, ``signoff
run --only slack,clocks,electrical,power,antenna,crossings``):

.. code-block:: text

   setup/func/slow_1p08V_125C fail -0.10279 ns (at least 0), u_core/u_hub/granted_last[2]$_DFF_PN0_/Q
     to u_core/u_hub/bank_req_wdata[227]$_DFF_P_/D; 2 of 9084 endpoints miss, by 0.1806 ns in all
   hold/func/fast_1p32V_m40C fail -0.031485 ns (at least 0), u_core/u_writer/out_take[3]$_DFF_PN0_/Q
     to u_core/gen_lane[3].u_lane/out_take; 1 of 9050 endpoints miss, by 0.03148 ns in all
   slew/func/slow_1p08V_125C fail 1 pins over; worst u_core/u_playout_hi/u_macro/A_CLK 0.8032 ns (at most 0.5952)
   figures: power_mw=32.795 clock_power_mw=6.255

So the chip misses release 1.0's bars by a little: two setup endpoints by
0.10 ns, one hold endpoint by 0.03 ns and one macro clock pin's slew. The
ECO stage read setup +0.097 ns before its reroute and three antenna rounds
(15, 2 and 0 antenna nets), which moved these paths, and its sizing had
already taken the playout macro's clock driver to ``buf_16``. The clock and
area results are well inside their targets:

.. list-table:: eco-hub-5 against release 1.0
   :header-rows: 1

   * - Figure
     - signoff-clean-2
     - eco-hub-5
   * - core clock insertion, slow, extracted (ns)
     - 5.751
     - 4.647
   * - core clock spread with the lanes (ns)
     - 1.714
     - 0.859
   * - bank macro clocks ahead of their read registers (ns)
     - 1.2 to 1.7
     - 0.65 to 0.72
   * - clock power, bench workload, typical (mW)
     - 19.10
     - 6.25
   * - total power (mW)
     - 45.80
     - 32.79
   * - utilization
     - 52.73%
     - 51.60%
   * - every bank's gated registers in its channel
     - no (32 to 36 of 173 outside)
     - yes
   * - hub boxes, cells more than 10 um out, worst box
     - -
     - 1.2% (``hub_request_67``)

Own checks on eco-hub-5 (``make own-checks`` step by step, pointed at its
databases): clock report, utilization, floorplan check on the final
database, scan shift at both levels, four-state, signal layers, pad list and
the bank path table pass; flat timing fails (func setup -0.103 ns at the
slow corner, hold -0.060 ns at the fast corner at lane 3's ``out_take_in``,
which sign-off reads through the lane's view at -0.031 ns). Clock power fell
most because the tree's 740 ``buf_16`` became ``buf_4`` and ``buf_8``, and
total power with it; the banks' gated trees, now a pin row long, and the
1,689 fewer hold cells add to it.

A second ECO pass (eco2-hub-5)
------------------------------

To see whether the misses are the ECO stage's to close, the same stage ran
once more on eco-hub-5's result (variant ``eco3`` of that build), with one
step added: ``eco_macro_clock_buffers`` puts a ``buf_8`` beside each SRAM
clock pin that the timer reports over its slew limit at the slow corner.
Its input read exactly what sign-off read (setup -0.103 ns, hold
-0.031 ns); it put the buffer at ``u_playout_hi``'s ``A_CLK`` (0.80 ns), 12
hold delay cells and resized the rest (439 cells, 49 nets routed again,
three antenna rounds), and read setup +0.068 ns and hold +0.087 ns before
its reroute.

Sign-off's quick run on the result (eco2-hub-5-quick):

.. code-block:: text

   setup/func/slow_1p08V_125C fail -0.015109 ns (at least 0), u_core/u_hub/granted_last[2]$_DFF_PN0_/Q
     to u_core/u_hub/bank_req_wdata[227]$_DFF_P_/D; 1 of 9084 endpoints miss, by 0.01511 ns in all
   figures: power_mw=32.798 setup_slack_ns=-0.015109 hold_slack_ns=0.086831

Hold and the electrical checks are met; the electrical check fails only
because the pending row for the slew pin no longer has anything to cover.
Flat timing agrees (func setup -0.015 ns, every hold met, +0.063 ns at the
fast corner), the clock report passes (4.646 ns, spread 0.903 ns) and
utilization is 51.61%. One path stays 0.015 ns short: from the arbiter
state ``granted_last``, which stands in the return box at the hub point,
through bank 3's arbiter to its request register in the box between lanes 0
and 1. The macro clock pin step is in the committed ECO stage; the flow
still runs one ECO pass, so a clean build of this checkout has not shown
what it ends at.

The whole sign-off run on eco-hub-5 (signoff-hub-5, runs/excerpts/signoff_hub5.txt)
ended SIGNOFF FAIL with 26 checks passed: slack and electrical fail on the
misses above, routing and drc stand open on the two tool rows (36 bond pad
nets above Metal5, 260 NW.b1 markers in the black-boxed SRAMs), and LVS, IR
drop (0.294%), the grid, crossings, equivalence and the gate-level bench
pass. The summed IR drop of both levels is 0.360% and the worst supply
current 37.55% of the LEF's limits. Its ``--record`` output was not
committed: ``runs/signoff.csv`` keeps top-eco-5's figures until a release
build records its own.

The arbiter state in a box of its own (place-hub-6, place-hub-7)
----------------------------------------------------------------

eco2-hub-5's last miss ran from ``granted_last[2]`` through bank 3's arbiter
and request mux to ``bank_req_wdata[227]``. The return box had placed the
arbiter state at its far west corner, at (1455, 1928), and the path's first
gate stood at (2011, 1886), so the register drove 190 fF through 1.07 ns
before any arbiter saw it:

.. code-block:: text

   0.9828    1.0733    5.6115 v u_core/u_hub/granted_last[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.8795    0.7934    6.7276 v u_core/u_hub/_07030_/Y (sg13g2_nand2_2)
   0.9877    1.1154    7.8430 ^ u_core/u_hub/_07031_/Y (sg13g2_nor2_2)
   1.4822    1.0663    9.8536 v u_core/u_hub/_10663_/Y (sg13g2_a21oi_2)

The part ``hub`` (44 cells, 944 um2) now has a box of its own,
``hub_state``, at a density of 0.40 below the east pair's request box and
beside the second west pair's, at (2290, 1594) to (2339, 1642).

place-hub-6 was that box on the committed flow. Global route ended at setup
+0.249 ns and hold +0.100 ns with no overflow, and no hub request register
was among the 20 worst core clock endpoints. But the placement left 3 of the
box's 44 cells more than 10 um outside it (6.8%, at most 2%), and so did a
copy at a density of 0.25 (2 cells, 4.5%). A probe on that copy's resized
placement (dpl-probe-1) ran the flow's detailed placement step by step. The
legalizer left every part cell of ``hub_state`` inside its box, and
``improve_placement`` then moved them up to 14 um out, and the request
boxes' cells up to 19 um:

.. code-block:: text

   after     box              >10 um out  farthest
   legalize  hub_state             0        0.0
   legalize  hub_request_67        0        3.0
   improve   hub_state             2       14.3
   improve   hub_request_67        8       18.7

The flow now sets ``ENABLE_DPO = 0``, so that detailed placement only
legalizes. place-hub-7 is place-hub-6 with that setting:

.. list-table:: Placement and global route
   :header-rows: 1

   * - Run
     - Worst box, cells >10 um out
     - Placement WNS (ideal clock)
     - GRT setup
     - GRT hold (fast)
     - Overflow, antenna nets
   * - place-hub-5
     - 1.2% (final)
     - -1.958 ns
     - +0.234 ns
     - +0.100 ns
     - 0, 0
   * - place-hub-6
     - 6.8% (``hub_state``)
     - -1.956 ns
     - +0.249 ns
     - +0.100 ns
     - 0, 0
   * - place-hub-7
     - 0.1% (``hub_request_01``)
     - -2.019 ns
     - +0.276 ns
     - +0.055 ns
     - 0, 0

place-hub-7's hold repair left 0.055 ns, under its 0.1 ns margin but met.
Both were routed (route-hub-6 and route-hub-7), place-hub-6 as a check on
the move itself and place-hub-7 as the flow that is committed.

Detailed routing and the ECO stage of place-hub-7
-------------------------------------------------

Detailed routing of place-hub-7 (route-hub-7, eight threads) reached no
violation at iteration 15 after 60 minutes. The flow's antenna step then
found 136 nets and routed them again, and the stage took 81 minutes in all.
The extraction before the ECO stage read setup -0.285 ns and hold
+0.023 ns (route-hub-5: -0.398 ns and +0.086 ns). Global route ran again in
a clean clone of commit 5622d10 and gave the same round table and wire
length (6,804,756 um), so these stages repeat.

The ECO stage took three tries on this database:

.. list-table:: ECO stage on route-hub-7, sign-off's quick run
   :header-rows: 1

   * - Run
     - ECO stage
     - Setup
     - Hold
     - Other misses
   * - eco-hub-7a
     - commit 5622d10
     - +0.072 ns
     - -0.051 ns func fast (14 endpoints), -0.122 ns shift slow
     - 1 antenna net (ratio 230 at bank 3's ``A_BM[60]``)
   * - eco-hub-7b
     - no repeater on a tree branch (commit 0801200)
     - -0.327 ns (2 endpoints)
     - +0.022 ns
     - none
   * - eco-hub-7c
     - shift hold cells sized to the func setup slack
     - +0.056 ns
     - +0.011 ns
     - none

In eco-hub-7a the stage's clock leg step put a ``buf_8`` on
``clknet_2_2_0`` (852 um routed for 303 um), a branch inside the register
tree. The stage timed the two new nets on estimated wires and read hold at
+0.110 ns, but every hold path that sign-off reported as missing captured
through that repeater, the branch now 0.15 ns later than its siblings. A
repeater on a branch of the tree builder's tree is now left out, and the
detour is repaired like any other wire on its extraction. The slew pin of
eco-hub-5 (``u_playout_hi`` ``A_CLK``) was cleared by the macro clock step
in both runs, so the pending row ``oleander:electrical`` has nothing left to
cover.

In eco-hub-7b the hold repair saw the branch's real skew and put 12 delay
cells for func hold and 22 for shift hold. Its veto for setup read the
slack in the mode being repaired, so a ``dlygate4sd3_1`` (0.67 ns) for shift
hold went on ``u_host_fifo/rd_data[62]``'s D pin, whose func setup had
0.34 ns:

.. code-block:: text

   0.0580    0.6715   14.2139 ^ eco_hold_shift_2011859/X (sg13g2_dlygate4sd3_1)
   0.0580    0.0001   14.2140 ^ u_core/u_host_fifo/rd_data[62]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   setup/func/slow_1p08V_125C fail -0.32685 ns, u_core/u_host_fifo/rd_bin[1]$_DFFE_PN0P_/Q
     to u_core/u_host_fifo/rd_data[62]$_DFFE_PP_/D; 2 of 9086 endpoints miss

The stage now reads the func setup slack of every register data pin before
it turns to shift mode, takes the smaller of the two, and uses
``dlygate4sd1_1`` (0.28 ns at the slow corner) where the larger cell does
not fit.

eco-hub-7c put 12 delay cells for func hold and 20 for shift hold, and left
two shift hold endpoints at +0.064 and +0.070 ns (below its 0.08 ns margin)
where even the smaller cell did not fit the func setup slack. Sign-off's
quick run on it (eco-hub-7c-quick):

.. code-block:: text

   figures: power_mw=32.871 period_ns=9.7656 setup_slack_ns=0.055633 hold_slack_ns=0.010869
   FAIL  electrical   fail pending/*: nothing fails under the pending row oleander:electrical: remove the row
   FAIL  slack        fail pending/*: nothing fails under the pending row oleander:slack: remove the row

Both pending rows are gone. Setup, hold, slew, capacitance, antennas,
crossings and power pass, with clock power at 6.32 mW and 32.87 mW in all.
The own checks run one by one on eco-hub-7c:

.. list-table:: Own checks on eco-hub-7c
   :header-rows: 1

   * - Check
     - Result
   * - clock report, slow, extracted
     - core clock 3.826 to 4.625 ns, insertion 4.625 ns and spread with the
       lanes 0.894 ns (at most 5.0 and 1.0 ns)
   * - hub boxes and bank channels, final database
     - at most 0.1% of a box's cells more than 10 um out (``hub_request_01``),
       every gated register in its channel
   * - utilization
     - 51.62%
   * - signal layers, pad list
     - pass
   * - flat timing
     - pass: func setup +0.056 ns slow, hold +0.001 ns fast (lane 1's
       ``answer_data[7]``), shift hold +0.001 ns fast

Not run on this layout: the whole sign-off run (LVS, DRC, IR, the benches),
scan shift, four-state, current density, the latency run and the per-bank
path table. A clean ``make signoff`` of commit 5622d10 was started beside
these runs; its ECO stage is that of eco-hub-7a.

Flat hold at the fast corner is met by 0.001 ns (lane 1's
``answer_data[7]``, in both modes), and sign-off's hold by 0.011 ns: this
layout has almost no hold margin left, a listed weakness. The layout is
``runs/images/chip_routed_hub7.png`` and the reports' lines are in
``runs/excerpts/signoff_hub7.txt``.

make signoff from a clean checkout of commit 5622d10 (signoff-clean-3)
----------------------------------------------------------------------

``make signoff JOBS=8`` ran in a clean clone of commit 5622d10, beside the
runs above, and took 3 h 59 min (runs/excerpts/signoff_clean3.txt). Its ECO
stage is the one of eco-hub-7a, and its chip came out equal to eco-hub-7a
(the same sign-off slacks to the picosecond), so the flow repeats from
committed files up to that stage.

* Lane: ``SIGNOFF PASS``, 27 passed. Its netlist, views and abstract are
  byte for byte the committed lane build's; its extraction differs only in
  the date line.
* Chip: ``SIGNOFF FAIL``, 24 passed. It fails antenna (eco-hub-7a's net at
  bank 3's ``A_BM[60]``), electrical (the pending row with nothing left to
  cover) and record (``runs/signoff.csv`` still holds release 1.0's
  figures, 45.73 mW against 32.9 mW), and is open on slack (eco-hub-7a's
  hold misses) and on the two tool rows, which fail as before (36 bond pad
  nets above Metal5, 260 NW.b1 markers). LVS, IR drop, the grid, macros,
  equivalence, the gate-level bench and the mutants pass.
* Own checks: scan shift at both levels, four-state, utilization (51.61%),
  current density, the IR sum, the hub boxes and channels (0.1% at worst),
  signal layers, SRAM wells and the pad list pass. The clock report fails
  on a spread of 1.086 ns (insertion 4.827 ns), and flat timing on shift
  hold (-0.122 ns), both from the repeater on ``clknet_2_2_0`` that the ECO
  stage no longer puts there; on eco-hub-7c the same report reads 4.625 and
  0.894 ns. The floorplan budget fails as listed in ``signoff/pending``.

The whole sign-off run of eco-hub-7c (signoff-hub7c-whole) was started
after these and was still in DRC when this record was written, so it has no
verdict. Every other check that had ended passed, the lock, benches,
mutants, equivalence, slack, electrical, antenna, IR drop, grid and LVS
(26 of 26) among them, except routing, which stands open on its tool row
(runs/excerpts/signoff_hub7c_whole_partial.txt). Its record check would
fail on the stale ``runs/signoff.csv`` as in signoff-clean-3.

The record of eco-hub-7c (signoff-hub7c-record)
-----------------------------------------------

The whole run above was ended by the session's stop while DRC ran. To give
the release commit its own record, sign-off ran the checks that make the
chip's main figures on eco-hub-7c with ``--record``::

   signoff run signoff/oleander.toml -D work=<eco-hub-7c's work folder> -D variant=eco \
     --only size,placement,routing,exceptions,constrained,slack,power --record -j 8

It ended ``SIGNOFF PARTIAL`` with 6 passed and routing open on its tool row,
and wrote the chip's 13 figures to ``runs/signoff.csv``: setup +0.056 ns,
hold +0.011 ns, 18,776 timed endpoints, 391 excepted, 32.87 mW, cell area
527,559 um2 and 6.154 m of wire (release 1.0: +0.191 ns, +0.081 ns,
45.73 mW, 616,107 um2, 5.987 m). The bench and lane figures are unchanged.
A clean build of the commit that carries this file must come out within
the record check's 2% of it, which the determinism seen in signoff-clean-3
leads one to expect; that build is the release build below.

``flow/floorplan/path_budget.tsv`` was written again from eco-hub-7c's
final views and flat timing parasitics (``path_figures.py --run eco-hub-7c
--flat-run eco-hub-7c``). With it ``floorplan.py --budget`` fails on lane
2's requests to three request boxes (8.53 to 8.59 ns) and every bank's read
path to the return box (8.54 to 8.96 ns) against 8.491 ns, where eco-hub-5's
figures failed on the lanes' requests and the state box's paths; the
``floorplan_budget`` row in ``signoff/pending`` gives both.

The release build: make signoff from a clean checkout of commit 747b817 (signoff-clean-4)
------------------------------------------------------------------------------------------

``make signoff JOBS=8`` ran in a clean clone of commit 747b817, the release
commit, with the lock beside the checkout as a new user would have it. It
started at 17:44 and ended at 21:21, 3 h 37 min
(runs/excerpts/signoff_clean4.txt).

* Flow: the global route stage ended at setup +0.276 ns and hold
  +0.055 ns with no overflow (``5_1_grt_rounds.tsv`` row for row equal to
  place-hub-7's), detailed routing with no violation, the extraction before
  the ECO stage at setup -0.285 ns and hold +0.023 ns, and the ECO stage at
  +0.169 ns and +0.082 ns on its own reading. The chip's final netlist and
  database are byte for byte eco-hub-7c's, and so is the routed picture, so
  the flow repeats from committed files through the ECO stage.
* Lane: ``SIGNOFF PASS``, 28 passed, the lock among them.
* Chip: ``SIGNOFF OPEN``, 29 passed, open only ``routing:top_layer`` and
  ``drc:rule/NW.b1``, the two tool rows, which fail as before (36 bond pad
  nets above Metal5; 260 NW.b1 markers, with 895 markers where a bond pad
  meets its I/O cell not counted by the command). The lock passes, and the
  record check passes against ``runs/signoff.csv`` of signoff-hub7c-record
  (19 of 19). Setup +0.056 ns (``u_core/u_loader/mem_req_wdata[0]``), hold
  +0.011 ns at the fast corner in both modes, clock-pin slew 74.2 ps, test
  clock port skew 0.656 ns, IR drop 0.322%, power 32.87 mW of which clock
  6.32 mW, LVS 26 of 26, DRC 57 min.
* Own checks: scan shift of the lane (2,126 cycles) and of the chip with
  the lanes (13,256 cycles), four-state (31,057 samples), utilization
  51.62%, current density (at most 37.60% at the top), the summed IR drop
  (0.322% + 0.066% = 0.388%), the clock report of both levels (core clock
  3.826 to 4.625 ns at the top's registers, spread 0.894 ns with the lanes,
  every SRAM clock ahead of its read registers), the hub boxes and bank
  channels (0.1% at worst, no gated register out), flat timing in both modes
  at slow and fast (func setup +0.056 ns, hold +0.001 ns at lane 1's
  ``answer_data[7]``), signal layers, the SRAM wells and the pad list pass.
  The floorplan budget fails, as ``floorplan_budget`` in ``signoff/pending``
  lists, and so ``make signoff`` ended with a failing status (make's 2).

In the same checkout, after the final databases and the GDS were written
(the first two beside the sign-off runs of ``make signoff``, which only read
them):

* handoff-clean4: ``make handoff`` wrote 25 files; the chip's models read
  back within 0.001 ns of flat timing at all 33 compared figures
  (runs/excerpts/handoff_clean4_readback.tsv); its manifest names commit
  747b817 as clean.
* latency-netlist-clean4-1: 32 of 32 lanes and banks at 6 cycles on the
  chip's and lane's final netlists (runs/latency.rst).
* reports-clean4: ``make reports`` passed, with the flat timing above, the
  IR sum and the per-bank path table, whose read paths keep 0.20 to 1.65 ns
  (runs/excerpts/reports_clean4.txt, doc/floorplan.rst).
* release-1.1: ``signoff run --release`` at each level
  (runs/excerpts/release_1_1.txt). The lane gives ``SIGNOFF PASS`` with 28
  checks passed. The chip gives ``SIGNOFF FAIL`` with 29 checks passed and two failed, routing and drc, which are exactly the two tool rows (36 bond pad nets above Metal5, 260 NW.b1 markers): a release takes no pending row. Its DRC took 28 minutes; every other figure equals the make signoff run's.

Probe after the release: ECO hold margin 0.12 ns (eco-hold-probe-1)
--------------------------------------------------------------------

The release build keeps little hold margin: sign-off reads +0.011 ns at the
fast corner in both modes, on the path from the hub's ``rsp_data[71]`` into
lane 1's ``mem_rsp_data[7]`` pin, and flat timing +0.001 ns at the register
behind that pin (``answer_data[7]``). The probe ran the committed ECO stage
on route-hub-7's database (a copy of eco-hub-7c's work folder without its
ECO results) with ``ECO_HOLD_MARGIN=0.12`` in place of 0.08, and nothing
else changed, then flat timing and ``signoff run --only
slack,electrical,antenna,power``.

.. list-table:: ECO hold margin 0.08 ns (eco-hub-7c) against 0.12 ns (probe)
   :header-rows: 1

   * - Figure
     - eco-hub-7c
     - eco-hold-probe-1
   * - delay cells for hold, func; shift
     - 12; 20 (two ``u_host_fifo/rd_data`` pins left short of the margin
       by their setup room)
     - 26; 29 (six such pins)
   * - ECO stage's own reading, setup / hold
     - +0.169 / +0.082 ns
     - +0.169 / +0.124 ns
   * - sign-off setup / hold
     - +0.056 / +0.011 ns
     - +0.052 / +0.018 ns
   * - flat timing, func setup / hold (fast)
     - +0.056 / +0.001 ns
     - +0.052 / +0.007 ns
   * - slew, capacitance, antenna, power
     - pass, 32.87 mW
     - pass, 32.87 mW

Raising the margin by 0.04 ns moved sign-off's hold by 0.007 ns and flat
timing's by 0.006 ns: the ECO stage reads the path into lane 1 about
0.1 ns better than sign-off does on the same database, so its margin does
not reach that path. The cause of that gap, whether the ECO stage's
parasitics before its reroute or its reading of the lane's hold arcs, was
not looked into. The flow is not changed; the thin hold margin stays a
listed weakness of release 1.1.
