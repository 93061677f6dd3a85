ECO 1: an interrupt at the end of the playout fill
==================================================

Release 1.2 adds STATUS bit 6 (FILL_END), set once at the end of each playout
fill, and CTRL bit 6 (FILL_IRQ_EN), its interrupt enable, so that a host can
wait for ``irq`` instead of polling FILL_DONE for 250 us after ``rst_n`` and
after every TDM reset. We made the change as an ECO on release 1.1's routed
chip. The frozen design's RTL and flow stay as released, and make rebuilds
release 1.1's database from them. The change itself is ``eco/eco1.patch``,
which make applies to a copy of the sources (``build/eco1/src``), and
``eco/eco1.tcl``, which puts the same logic into the routed database.

The change
----------

The patch touches ``spi_regs``, ``clock_reset`` and ``oleander_core``. A
second synchronizer of the TDM side's ``fill_done`` (``u_fill_end_sync``) and
its edge register ``fill_end_last`` sit on ``fill_crossing_rst_n``, which a
new reset synchronizer in ``clock_reset`` (``u_fill_crossing_sync``) takes
from ``rst_n`` and a TDM reset, never from a core reset. FILL_END and
FILL_IRQ_EN sit on the core reset. A TDM reset's clear of FILL_END wins from
the cycle after its CTRL write until CTRL.TDM_RST reads 0, and a fill end
wins over a write of 1. The patch also carries the model's register file and
the bench's three new runs (doc/testbench.rst, Release 1.2 runs). The
locked bench's checks are unchanged, and one check is added to every run:
no STATUS read may show FILL_END without FILL_DONE. The patched RTL was
synthesized by the frozen flow's settings (``make eco1-synth``) for the
equivalence proof, and it names the new registers ``fill_end$_DFFE_PN0P_``,
``fill_end_last$_DFF_PN0_``, ``fill_irq_en$_DFFE_PN0P_`` and the
synchronizers' ``meta`` and ``sync_out``, as the ECO names its cells.

The estimate
------------

Before the first run on the database, the change was mapped by hand onto
IHP cells and onto release 1.1's nets, found by query in its final
netlist (for example ``u_spi_regs/_0455_``, the inverted decode of a write
to CTRL, and ``u_clock_reset/u_tdm_sync``'s clear, which is exactly
``rst_n`` and not TDM_RST outside test mode). That mapping gave:

.. list-table:: Estimate and counts
   :header-rows: 1

   * - Figure
     - Estimate
     - eco1-dev-1 and eco1-1
   * - cells added
     - 20: seven scan registers, a tie cell, two muxes and ten gates
     - 20
   * - cells resized or replaced
     - 0
     - 0
   * - cells removed
     - 0 (filler cells aside)
     - 0
   * - cells moved
     - 0
     - 0
   * - nets routed again
     - 48: 20 new, 28 whose pins change
     - 80 (sign-off's count)
   * - hold delay cells
     - 0 to 6
     - 0

No release 1.1 cell is resized or replaced, so the ``except`` list of the
frozen table names only the seven new registers, as new sinks of the core
clock tree. The filler cells that the new cells displace (57, with 33 new
ones in the gaps that are left) are not counted by sign-off's placement or
cell figures.

The nets missed the estimate by 32. The script destroys the wires of only
the 48 nets whose pins change, but the detailed router's first pass over
them left 309 markers, and in clearing them (97, 73, then 0 in three
iterations) it ripped up and routed again 29 neighbouring nets whose pins
did not change, among them four of the hub's nets and five bank buses. The
gate mapping could not foresee that, so the goal on ``nets_rerouted`` was
set at the 80 that the trial run eco1-dev-1 gave, which the ECO repeats at
its pinned thread count. We did not find a way to keep the detailed router
off nets with finished wires.

The ECO script
--------------

``eco/eco1.tcl`` runs in the flow's own ``run`` target, as the variant
``eco1``. It locks every release 1.1 cell, starts an incremental global
route, and then adds the cells by the names that synthesis gives the new
registers. Each new cell takes the nearest run of abutting filler cells
wide enough for it, by the cells whose pins it joins, and the fillers under
it are removed. The core clock, the core reset and ``scan_en`` are taken
from the nearest copy of their buffer trees with room under the fanout limit
of 8, and for the clock only from a leaf whose every sink is a register. The
two register groups join the nearest scan chain on the core clock, and
``scan_order.txt`` is written again with them. Then the supplies are
connected, the wires of every net whose pins changed are destroyed, and
the global and detailed routers route them. Its own lines:

.. code-block:: text

   ECO: 2 flops join the chain between u_core/u_clock_reset/u_tdm_crossing_sync/u_sync/sync_out$_DFF_PN0_ and u_core/u_clock_reset/u_tdm_crossing_sync/u_sync/meta$_DFF_PN0_
   ECO: 5 flops join the chain between u_core/u_spi_regs/spi_rd_call[4]$_DFFE_PN0P_ and u_core/u_spi_regs/frames[8]$_DFF_PN0_
   ECO: 20 cells added, 57 fillers removed, 33 fillers added, 48 nets to route
   [INFO DRT-0199]   Number of violations = 309.
   [INFO DRT-0199]   Number of violations = 97.
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 0.

The run takes about 7 minutes on 4 threads. ``eco/eco1_timing.tcl`` then
extracts the routed database and times it in a fresh session for each mode,
at the slow, typical and fast corners, and writes the slack of every input
pin on a new or changed net. The repair round, ``eco/eco1_repair.tcl``, puts
a delay cell in front of every such hold endpoint below the flow's 0.08 ns
hold margin, in the filler sites beside it, routes the changed nets as the
first round did, and stops on any setup miss among them. On ECO 1 every
endpoint has positive slack, the least being the hold of ``irq``'s D pin at
+0.137 ns (fast corner), so the repair round found nothing to do:

.. code-block:: text

   ECO repair: 0 hold endpoints of new or changed nets below 0.08 ns

To see the repair work, run eco1-repair-probe-1 ran it on the same route with
a margin of 0.2 ns. It put 12 delay cells in front of the endpoints between
+0.137 and +0.20 ns, among them ``irq``'s D pin and the scan inputs of the new
registers, and routed them; that database was only read and is not the
ECO's. The flow's fill, final report and GDS steps follow, and
``scripts/eco_slack_check.py`` fails the ECO if any endpoint of its nets
misses on the final database. ``flow/gds`` adds the seal ring and fill
(``make eco1-gds``). The refactored script with the repair round (run
eco1-2) wrote a database byte for byte eco1-1's.

A timing reading that agrees with sign-off
------------------------------------------

Release 1.1's post-route ECO stage read hold on the chip's worst path about
0.1 ns better than sign-off did on the database that it wrote (+0.082 ns
against +0.011 ns, and +0.124 ns against +0.018 ns with a 0.12 ns margin in
eco-hold-probe-1). The cause is where it reads slack. The stage times the
netlist in the same session in which it edits it, on the extraction of its
input, and routes only at the end. On the worst hold path it put two
``buf_4`` in front of lane 1's ``clk``. The first buffer's input became a
load of an extracted net with no node in the net's parasitics, so it got no
wire delay, and the nets behind the buffers got no wire at all. After
routing that wire costs 0.30 ns at the fast corner. On the worst setup path
the stage upsized a buffer whose two nets it then routed again, longer
(214 fF against 155 fF), which cost 0.26 ns that the session never saw. The
capacitance scaling by corner (1.12 at slow, 0.88 at fast) was not the
cause: the stage's loading already applies it, sign-off's extraction is the
flow's extraction line for line, and Liberty, derates, CRPR and propagated
clocks match.

The fix is in the ECO's own scripts: ``eco/eco_timing.tcl`` times a routed
database as sign-off does, in a session that starts from ``read_db``, with a
new extraction read at each corner with its capacitance scaled. ECO 1 reads
its timing only there, never in the session that edits. The locked base
stays as released.

.. list-table:: Readings before and after the fix, ns
   :header-rows: 1

   * - Path
     - Database
     - ECO stage (before)
     - eco_timing.tcl (after)
     - Sign-off
   * - ``u_hub/rsp_data[71]`` to lane 1's ``mem_rsp_data[7]``, hold, fast, func
     - release 1.1
     - +0.332
     - +0.0109
     - +0.0109
   * - ``u_dispatcher/frm_call[5]`` to ``u_loader/mem_req_wdata[0]/D``, setup, slow, func
     - release 1.1
     - +0.182
     - +0.0556
     - +0.0556
   * - the same hold path
     - ECO 1
     - not read
     - +0.0110
     - +0.0110
   * - the same setup path
     - ECO 1
     - not read
     - +0.0557
     - +0.0557

The release 1.1 rows come from a rerun of the committed ECO stage on the
release database with readings between its steps, and from sign-off's run on
the release build. The ECO 1 rows are ``5_9_eco1_final_func.rpt`` (+0.0557 and
+0.0110 ns at four decimals) and sign-off run eco1-layout-1 (+0.055671 and
+0.010969 ns). They agree within 0.1 ps, inside the 10 ps asked. In shift mode
the ECO reads +3.0859 ns setup and +0.0110 ns hold, and sign-off +3.085932 and
+0.010969 ns.

Sign-off and own checks
-----------------------

Sign-off of the ECO's chip ran on the working build, whose release 1.1
database carries the release build's checksums. The whole run
``make signoff-eco1`` (eco1-whole-2) gives ``SIGNOFF OPEN`` with 31 checks
passed, open only on the two tool rows, with frozen, equiv, rtl, bench,
gatesim, mutants, crossings, faults, goals and record passing
(runs/excerpts/eco1_whole.txt). An earlier whole run, eco1-whole-1, failed
``drc`` because the NW.b1 row was added to ``signoff/pending`` after that run
had read it, and ``record`` because the bench's four figures were not yet in
runs/signoff.csv. The checks were first run in parts:

.. list-table:: Sign-off of oleander_eco1
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - eco1-layout-1
     - lock, design, size, equiv, rtl, structure, crossings, frozen,
       placement, macros, grid, routing, antenna, power, ir, drc, lvs,
       corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions, levels, goals
     - 24 passed. ``routing:top_layer`` (36 bond pads) and ``drc:rule/NW.b1``
       (260 markers in the black-boxed SRAMs) fail as at release 1.1, the two
       tool rows. ``goals`` could not judge the bench's figures in a run
       without the bench.
   * - eco1-function-1
     - design, bench, coverage, mutants, gatesim
     - all pass. Twelve runs, the gate-level bench 24 of 24 on the patched
       RTL's synthesis and the ECO's netlist, mutants 96.7% and 90.0% (29 of
       30 and 18 of 20).
   * - eco1-faults-1
     - faults
     - 6 of 6: the bench fails on every fault of the new logic
   * - eco1-record-2
     - size, placement, routing, exceptions, constrained, slack, power, with
       ``--record``
     - the main figures written to runs/signoff.csv

The frozen table holds: no port, pin, outline or placement changed, the
clock tree changed only by the seven new registers, and TopMetal1 and
TopMetal2 are untouched. Equivalence with the patched RTL's synthesis passes
(6 of 6), and so does the comparison with the patched RTL itself (6 of 6).
The new crossing has its own row and passes with the other 13.

The mutant draw on the patched copy put two mutants into the new logic
(21, ``u_fill_crossing_sync``'s ``sync_out`` stuck at 0, and 95, the write
strobe inverted in the logic of ``fill_irq_en``), and ``fill_irq`` caught
both. The two survivors, 103 (the shaper's tail) and 104 (the RESET_CUT
clear), are release 1.1's listed survivors under new numbers
(``mutants_unkillable``).

The own checks on the ECO's chip, run by ``make own-checks-eco1`` with the
sign-off reports of eco1-layout-1 (run own-eco1-1):

.. list-table:: Own checks on the ECO's chip
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain
     - pass: chain 1 holds the seven new registers (2,655 flops), 13,291
       shift cycles, no changed bit
   * - four-state, no unknown control output after reset
     - pass, 31,057 samples
   * - utilization
     - 51.63% (release 1.1: 51.62%)
   * - clock report
     - insertion 4.625 ns, spread 0.893 ns with the lanes
   * - hub boxes and bank channels
     - pass
   * - flat timing, both modes, slow and fast
     - pass: func setup +0.056 ns, func hold +0.001 ns, shift setup
       +1.829 ns, shift hold +0.001 ns, as at release 1.1
   * - signal layers, pad list
     - pass
   * - current density, both levels
     - within the LEF's limits, 37.68% at worst (release 1.1: 37.60%)
   * - summed IR drop
     - 0.323% on the chip and 0.066% in the lane, 0.389% of 3%
   * - SRAM wells
     - pass
   * - floorplan budget
     - not met, with release 1.1's figures (8.53 to 8.96 ns against
       8.491 ns, ``floorplan_budget``), since the ECO moves no hub part

The typical corner's clock pin slew at the new FILL_IRQ_EN register reads
138.8 ps against the 150 ps limit (release 1.1's worst was 74.2 ps). The
leaves of the core clock tree near ``u_spi_regs`` hold eight sinks each, the
fanout limit, so the nearest leaf with room was 332 um away from the new
register, and 80 to 333 um for the others. Every new register's paths have
positive slack, the least +0.137 ns, but this is a weakness of the ECO's
clock connection: a later ECO should add a leaf buffer beside the new
registers.

Before and after
----------------

Both columns are sign-off on the working build: release 1.1's database,
which the release build signoff-clean-4 signed off, and the ECO's.

.. list-table:: Release 1.1 against ECO 1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO 1
   * - Setup, func, slow (ns)
     - +0.0556
     - +0.0557
   * - Hold, func and shift, fast (ns)
     - +0.0109
     - +0.0110
   * - Setup, shift, slow (ns)
     - +3.0849
     - +3.0859
   * - Power, bench workload, typical (mW)
     - 32.87, clock 6.32
     - 32.93, clock 6.36
   * - Utilization (own check)
     - 51.62%
     - 51.63%
   * - IR drop, chip (sign-off)
     - 0.322%
     - 0.323%
   * - Cells placed (sign-off's count)
     - 30,433
     - 30,453
   * - Registers
     - 3,850
     - 3,857
   * - Cell area (um2)
     - 527,559
     - 528,137
   * - Wire length (um)
     - 6,154,109
     - 6,158,491
   * - Clock pin slew, typical (ps)
     - 74.2
     - 138.8
   * - DRC, routing
     - the two tool rows
     - the two tool rows

A clean build
-------------

``make signoff`` in a clean clone of an earlier commit of this work
(signoff-clean-5) rebuilt release 1.1's levels from the locked files, and
``make eco1-start`` found its final DEF and database byte for byte the
release build's. Its ECO then wrote a routed database, final DEF and netlist
byte for byte those of eco1-1, and read the same timing. That commit
predates the repair round, the typical corner of the ECO's timing and the
slack check, which leave the database unchanged (eco1-2), so the run is a
rehearsal and not the release build. Its GDS with seal ring and fill is also byte for
byte the working build's. It was stopped before its sign-off steps, which
could not end within the session.

What was not run
----------------

The ECO's record comes from the working build. A clean build of the ECO's
commit (``make signoff``) and the hand-off, reports, latency and release runs
on it are listed in runs/runs.rst as they end. No run reads the new bits in
test mode, and after a host or a TDM reset the first register access comes
about 1 us after the release (doc/testbench.rst). The detailed router
reroutes neighbours that the ECO did not touch, which we could not prevent.
No repair was needed on ECO 1. The repair round itself was run only on the
probe eco1-repair-probe-1, with a margin that made it act, and that
database did not go through sign-off.
