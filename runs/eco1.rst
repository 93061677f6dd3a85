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
and writes the slack of every input pin on a new or changed net. Every one
has positive slack, the least being the hold of ``irq``'s D pin at +0.137 ns
(fast corner), so no net needed repair and the ECO added no delay cell. The
flow's fill, final report and GDS steps follow, and ``flow/gds`` adds the
seal ring and fill (``make eco1-gds``).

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
     - SIGNOFF_HOLD
   * - the same setup path
     - ECO 1
     - not read
     - +0.0557
     - SIGNOFF_SETUP

The release 1.1 rows come from a rerun of the committed ECO stage on the
release database with readings between its steps, and from sign-off's run on
the release build. The ECO 1 rows are ``5_9_eco1_final_func.rpt`` and sign-off
run eco1-layout-1. Both agree within 10 ps.

Sign-off and own checks
-----------------------

SIGNOFF_SECTION

Before and after
----------------

BEFORE_AFTER

What was not run
----------------

NOT_RUN
