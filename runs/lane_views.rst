Lane timing views at each corner's RC (lane-views-1, lane-views-2)
==================================================================

The chip reads the lane through ``lane_slow.lib``, ``lane_typ.lib`` and
``lane_fast.lib``, which ``flow/lane/abstract.tcl`` writes one corner a
session. Every view used to read the flow's one extraction, ``6_final.spef``,
at typical RC. Sign-off times the slow corner at maximum RC and the fast
corner at minimum RC, which on this kit is the same extraction with the
capacitance unit at 1.12 PF and 0.88 PF. So the slow view was fast on the
wires and the fast view was slow on them.

``abstract.tcl`` now writes the corner's copy of the extraction beside it
(``6_final_slow.spef``, ``6_final_fast.spef``) with ``eco_corner_spef`` from
``flow/oleander/eco_common.tcl``, which changes only the ``*C_UNIT`` line and
stops on any unit other than ``1 PF``. The typical view reads the extraction
itself. The new make target ``views`` writes the three views from the routed
block already in ``WORK`` without running the flow's finish step again.

Runs
----

All runs are on the routed lane of lane-route-3 (``6_final.odb`` and
``6_final.spef`` of ``build/lane``, copied to ``build/lane-views-dev/work``).
Nothing was written into ``build/lane``.

- lane-views-1: ``make -C flow/lane views WORK=build/lane-views-dev/work
  THREADS=2``, three sessions of about 5 s. The typical view and
  ``lane.lef`` came out byte for byte the same as those in ``build/lane``.
  A second run after the last comment edit gave the same three views.
- lane-views-2: a trial session at each of the slow and fast corners on the
  same copy (``build/lane-views-dev/compare/netlist.tcl``). It wrote the view
  again with no derate, with the lane's 5% derates, and with a source latency
  of -0.05 ns early and +0.05 ns late on ``clk``. It then timed the lane
  netlist from and to every boundary pin, without and with the 5% derates, at
  ideal slews and 1 fF on each output. A pin's hold arc is minus the hold
  slack with a zero input delay, and its setup arc is the period less the
  setup slack.
- The views step on a copy whose SPEF header reads ``*C_UNIT 1 FF`` stops in
  the first session and make fails:

.. code-block:: text

   Error: abstract.tcl, 41 eco_corner_spef: .../6_final.spef has '*C_UNIT 1 FF', not '*C_UNIT 1 PF'
   make: *** [Makefile:64: views] Error 1

What moved
----------

.. list-table:: Largest changes, new view less old view over all arcs (lane-views-1)
   :header-rows: 1

   * - Arcs
     - Slow (ns)
     - Fast (ns)
   * - setup
     - -0.010 to +0.167 (``scan_en``)
     - -0.062 (``scan_en``) to +0.004
   * - hold
     - -0.050 (``scan_en``) to +0.010
     - -0.004 to +0.018 (``scan_en``)
   * - clock to output at 1 fF
     - +0.011 to +0.039
     - -0.016 to -0.005
   * - ``clk`` max clock tree path (rise)
     - 1.240 to 1.255
     - 0.563 to 0.557

The new views agree with the lane netlist without derates to 0.1 ps on
every setup and hold arc (303 of each, rise and fall counted apart) at both
corners. The RC error of the views is therefore gone, and what is left
below is the lane's OCV and one fault of the model writer.

The lane's 5% OCV
-----------------

The view with the derates set was byte for byte the one without, at both
corners, and so was the view with the source latency. The installed
``write_timing_model`` sets the session's derates aside while it times the
block, which matches OpenSTA's source of the command. At the top, the chip's
``set_timing_derate -cell_delay`` scales the views' clock-to-output arcs,
which covers the lane's OCV on paths out of a lane, but it does not reach
the setup and hold arcs.
We found no way to fold the 5% into the check arcs with the installed tools,
so ``abstract.tcl`` sets no derate and says why.

Clock-to-output arcs
--------------------

At the slow corner the netlist's clock to output is up to 0.136 ns later
than the view's at the same 1 fF, without derates. The lane's output buffer
drives its own wire to the pin, and the model writer evaluates that buffer
at the table's load alone, so the wire inside the lane drops out of the
arc. ``mem_req_valid`` is the worst functional pin:

.. code-block:: text

   netlist, 1 fF at the pin:
      0.032    0.211    0.256    1.760 ^ output1593/X (sg13g2_buf_1)
               0.211    0.004    1.763 ^ mem_req_valid (out)
   lane_slow.lib, mem_req_valid rising at 0.001 pF:  1.62285

The old views had the same fault, up to 0.159 ns with typical RC.

Against the netlist
-------------------

Each pin below is read at the corner that judges it, on the view and on the
netlist with the lane's 5% OCV (lane-views-2). For a clock-to-output arc the
view is shown as the top times it, with the chip's 0.95 early or 1.05 late
derate applied. Values are for the rising data or output edge, in ns.

.. list-table:: Selected boundary pins
   :header-rows: 1

   * - Pin, arc, corner
     - Old view
     - New view
     - Netlist
     - Netlist, 5% OCV
   * - ``mem_rsp_tag[1]`` hold, fast
     - 0.392
     - 0.388
     - 0.388
     - 0.416
   * - ``mem_req_grant`` hold, fast
     - 0.347
     - 0.344
     - 0.344
     - 0.370
   * - ``frm_valid`` hold, fast
     - 0.403
     - 0.400
     - 0.400
     - 0.429
   * - ``mem_rsp_tag[1]`` setup, slow
     - -0.761
     - -0.769
     - -0.769
     - -0.707
   * - ``frm_valid`` setup, slow
     - -0.768
     - -0.775
     - -0.775
     - -0.711
   * - ``done_decided`` clock to output, fast, early
     - 0.692
     - 0.687
     - 0.738
     - 0.701
   * - ``mem_req_bank[1]`` clock to output, fast, early
     - 0.669
     - 0.660
     - 0.704
     - 0.669
   * - ``done_decided`` clock to output, slow, late
     - 1.722
     - 1.736
     - 1.701
     - 1.786
   * - ``mem_req_valid`` clock to output, slow, late
     - 1.692
     - 1.704
     - 1.759
     - 1.847
   * - ``mem_req_bank[1]`` clock to output, slow, late
     - 1.668
     - 1.691
     - 1.642
     - 1.724

Over every pin, the top reads this much more slack through a view than
through the netlist with OCV (a positive figure is optimistic). Functional
pins exclude ``rst_n`` and the scan pins, which are listed apart.

.. list-table:: View against netlist with 5% OCV, all pins (lane-views-2)
   :header-rows: 1

   * - Check
     - Old view (ns)
     - New view (ns)
     - Safe
   * - fast hold into the lane, 292 functional arcs
     - +0.023 to +0.030
     - +0.026 to +0.030
     - no
   * - fast hold into the lane, ``rst_n`` and scan pins
     - up to +0.088 (``scan_en``)
     - up to +0.070 (``scan_en``)
     - no
   * - fast hold out of the lane, 404 functional arcs
     - -0.038 to +0.010
     - -0.042 to +0.000
     - yes, to the Liberty's 0.1 ps rounding
   * - fast hold out of the lane, ``scan_out``
     - -0.063 to -0.001
     - -0.071 to -0.011
     - yes
   * - slow setup into the lane, 292 functional arcs
     - +0.050 to +0.069
     - +0.057 to +0.067
     - no
   * - slow setup into the lane, ``rst_n`` and scan pins
     - up to +0.471 (``scan_en``)
     - up to +0.304 (``scan_en``)
     - no
   * - slow setup out of the lane, 404 functional arcs
     - +0.015 to +0.167
     - +0.000 to +0.143 (``mem_req_valid``)
     - no
   * - slow setup out of the lane, ``scan_out``
     - up to +0.255
     - up to +0.237
     - no

The new views are safe for fast hold only on paths out of a lane. Into a
lane they stay optimistic by the lane's OCV. At the slow corner setup is
optimistic both ways, by the OCV on the way in and by the lost output wire
on the way out.

Using the new views in the chip
-------------------------------

The chip reads ``LANE_VIEWS=build/lane/results/ihp-sg13g2/lane/base`` in its
flow and in ``signoff/oleander.toml``, under the same file names, so no
setting of the chip changes. To take the new views:

1. Write them into ``build/lane`` with ``make -C flow/lane views`` from the
   project root. It rewrites the three views and ``lane.lef`` there and
   leaves ``6_final_slow.spef`` and ``6_final_fast.spef`` beside the
   extraction. ``lane_typ.lib``, ``lane.lef`` and the GDS do not change, so
   the chip's placement and routing stand. ``make lane-final`` does the same
   after the lane's finish step.
2. Time the chip again on them. Sign-off's timing of the current ECO
   database reads the new views directly. Note that ``lane_slow.lib`` is in
   the chip's ``LIB_FILES``, which the flow's synthesis depends on, so the
   next ``make`` of any chip stage after step 1 starts again from synthesis.
   Such a rebuild reads the new views in every ECO round, and
   ``eco_lane_clock_balance`` takes the slow view's max clock tree path,
   which moves from 1.240 ns to 1.255 ns, so the ECO rounds can come out
   differently from the committed ones.
3. Keep to the lane margins that ``runs/flat_timing_r15.rst`` derives
   (0.08 ns of hold at the fast corner into a lane, 0.03 ns out of one, and
   0.17 ns of setup at the slow corner out of a lane). The new views remove the RC
   error but not the two faults above. At ideal slews those alone take
   0.030 ns of hold into a lane and 0.143 ns of setup out of one, and the
   top's pin slews come on top.

Not done
--------

- The views were not written into ``build/lane``, the chip was not timed on
  them, and no sign-off was run. Their effect on the chip's slack is not
  known.
- The netlist was read at ideal slews and 1 fF only. The top's slews at each
  lane's pins, which differ between the four lanes, were not applied.
- The typical view did not change and was not compared with the netlist.
  Hold at the slow corner and setup at the fast corner were timed but not
  judged.
- The placed views that CI writes still read the platform's estimate at
  every corner.
- The lane's OCV is not in the check arcs, and the lost output wire is not
  in the clock-to-output arcs. Both need a model writer that the installed
  OpenROAD does not have.
- No test covers the ``views`` target. The unit guard is that of
  ``eco_corner_spef``, which ``tests/test_eco_spef.py`` covers.
