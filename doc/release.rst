Release 1.0
===========

Release commit: **0025d92** (``0025d927483c``), tagged ``v1.0`` where the
repository keeps tags. The commits after it change run records, report
excerpts, documents, the README's picture and a comment in the Makefile, and
one file that sign-off reads: ``runs/signoff.csv``, which its record check
compares against and which now holds run top-eco-5's figures (its
``--record`` run) where the release commit holds top-eco-4's. The release
build's main figures lie within 2% of both. No file that the flow reads has
changed.

What version 1.0 contains
-------------------------

* The RTL of the 480-call V.90 downstream PCM encoder (``rtl/``), frozen at
  commit 3d69ea0 and changed since only for design review finding R13
  (commit 4ce6f93), with its self-checking testbench, reference model and
  protocol models.
* The hardened lane partition and the full chip on IHP SG13G2: constraints
  by mode (``func``, ``shift``), the lane and chip flows from synthesis to
  GDS with seal ring and fill, and the sign-off configuration.
* ``make signoff``, which rebuilds both levels from a clean checkout, runs
  ``signoff run`` at both and the project's own checks; ``make handoff``,
  ``make reports`` and ``make pad-check`` for the hand-off.
* doc/: specification, interface, budgets, floorplan, constraints, scan,
  testbench, design review and the integration notes.

The release build
-----------------

From a clean checkout of the release commit (runs/top_closure.rst, runs
signoff-clean-2 and release-1.0):

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
   * - ``make signoff JOBS=8`` (signoff-clean-2)
     - lane
     - ``SIGNOFF PASS``, 27 checks passed
   * - ``make signoff JOBS=8`` (signoff-clean-2)
     - chip
     - ``SIGNOFF OPEN``, 28 checks passed, open only the two tool rows; every
       own check passes; the target ends with exit status 0
   * - ``signoff run signoff/lane.toml --release`` (release-1.0)
     - lane
     - ``SIGNOFF PASS``, 27 checks passed
   * - ``signoff run signoff/oleander.toml --release`` (release-1.0)
     - chip
     - ``SIGNOFF FAIL``, 28 checks passed; failed only routing and drc, the
       two tool rows, since a release takes no pending row

Figures of the release build: chip setup +0.194 ns and hold +0.082 ns over
both modes and every corner, LVS clean, no router violation, IR drop 0.352%
at the top and 0.418% summed with the lane's, power 45.80 mW on the bench
workload at the typical corner, utilization 52.73% on the locked
3,675 um die, core clock insertion 4.04 to 5.75 ns, flat timing with both
netlists met in both modes (func setup +0.115 ns, hold +0.043 ns), bank read
latency 6 cycles at every lane and bank on the final netlists, and timing
models within 0.001 ns of flat timing (handoff-clean2). Lane: setup
+0.401 ns, hold +0.004 ns, IR drop 0.066%.

What is signed off
------------------

The lane: ``SIGNOFF PASS``, also at the release bars.

The chip is **not signed off**. Every check of the command passes except
two, and both are places where the command itself cannot serve this design
(rows starting with 'tool:' in ``signoff/pending``):

* ``oleander:routing:top_layer``: the routing check counts the chip's 36
  signal ports, which are the kit's bond pads (TopMetal2 over a via stack),
  as signal routing above Metal5. ``scripts/signal_layers.py`` stands in: no
  signal wire or via runs above Metal5, and ports above it sit only on bond
  pads. It passes on the release build.
* ``oleander:drc:rule/NW.b1``: the chip DRC keeps the black-boxed SRAMs'
  NWell but not their taps, and flags the bit arrays' NWell stripes as wells
  of different nets (260 markers, all inside the SRAMs). ``make -C flow/gds
  sram-wells`` stands in: the kit's deck with the same tables finds none in
  either SRAM's own GDS. It passes.

Also open, as the project's own rows:

* ``mutants_unkillable``: top mutants 102 and 103 survive the main bench;
  no reachable state shows them (doc/design_review.rst, R14). The sign-off
  mutant bars pass (29 of 30, 18 of 20 control).
* ``early/oleander:exceptions:paths``: before the scan chains are stitched,
  the func bound on ``scan_out`` matches no path; the whole run passes it.

Known weaknesses
----------------

* The global route stage of the release build ends at setup -0.659 ns on two
  hub endpoints: the legalization and reroute after its second repair round
  lengthen a net that nothing repairs afterwards. The post-route ECO stage
  meets them (+0.209 ns). A third repair round closed them at global route
  in a probe (grt-probe-2) and is not in this release.
* The lane's views read setup out of a lane up to 0.136 ns optimistic and
  hold into a lane up to 0.077 ns optimistic against its netlist; the ECO
  stage keeps 0.17 ns of setup and 0.08 ns of hold margin for it, and flat
  timing with both netlists is met.
* Design review findings R16 (hub region, lane-to-hub wire budget), R17
  (per-bank wire delay table) and R18 (a bank's gated registers spread over
  the hub field) are open in part (doc/design_review.rst).
* The power figure is an estimate: its activity comes from a run without
  cell delays, so glitch power is left out, and each lane counts with its
  own level's run (doc/integration.rst, Power and IR drop).
