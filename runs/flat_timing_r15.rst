Flat timing against sign-off on fast-corner hold (R15)
======================================================

On the eighth ECO round's chip, ``scripts/flat_timing.py`` read hold
-0.069 ns at the fast corner at bank 0's ``A_DIN[20]`` in both modes, and
sign-off (top-eco8-2) read every hold as met. The flat script links the
chip's final netlist with the lane's netlist and SPEF in all four lanes.
Sign-off times the same chip with the lane's Liberty views. We read both on
that path and on the lane boundary. All runs below are on
``build/oleander/results/ihp-sg13g2/oleander/eco8`` and the lane of
lane-route-3, func mode, with build products in ``build/r15``.

Runs
----

- flat-r15-1: the flat script as it stood, func at the fast corner. It gave
  the same -0.069 ns at ``A_DIN[20]``.
- flat-r15-2: sessions of our own. Sign-off's fast-corner session was read
  again from its own inputs (its ``layout/final.odb``, its fast SPEF, its
  Liberty list with ``lane_fast.lib``, the func SDC), and the flat script's
  Tcl was run with one change at a time. Both sides also gave the worst
  hold path through every lane boundary pin. The lane's fast view was
  written again with ``flow/lane/abstract.tcl``'s commands, and trial views
  with other settings were written beside it.
- flat-r15-3: the corrected flat script, both modes at both corners
  (``build/r15/fixed2/summary.txt``).

Bank 0's A_DIN[20]
------------------

The path starts and ends inside bank 0 (``mem_wdata[20]`` through three
delay cells to the SRAM), so no lane is on it. Launch and capture share the
core tree down to the bank's gate buffer ``eco_gclk_buf_010537``, which
drives a 0.6 pF net to the register tree and to the SRAM's clock root
1.5 mm away. The capture branch carries that wire, so its delay decides the
slack.

.. list-table:: The capture wire and the slack on both sides (fast corner, late)
   :header-rows: 1

   * - Item
     - Flat script as it stood
     - Sign-off
   * - Net at ``eco_gclk_buf_010537/X``
     - 0.692 pF
     - 0.611 pF
   * - Wire to ``clkbuf_0_.../gated_clk/A``
     - 0.983 ns, slew 1.866 ns
     - 0.868 ns, slew 1.647 ns
   * - ``A_CLK`` arrival
     - 2.843 ns
     - 2.620 ns
   * - Clock reconvergence pessimism
     - -0.200 ns
     - -0.158 ns
   * - Slack
     - -0.069 ns
     - +0.042 ns

Two differences in the flat script's inputs made the whole gap:

- Parasitics. Sign-off times the fast corner at minimum RC and the slow
  corner at maximum RC. For this kit its SPEFs are the flow's extraction
  with the capacitance unit at 0.88 and 1.12 PF (we compared its fast SPEF
  with ``6_final.spef``, and only the unit line and name escapes differ).
  The flat script read ``6_final.spef`` at 1 PF at both corners.
- Standard-cell Liberty. The flow and sign-off read the flow platform's
  copy (revision 0.1.3). The flat script read the kit's own copy (0.1.4),
  whose pin capacitance ranges give early and late different loads and so
  widen the reconvergence pessimism.

.. list-table:: ``A_DIN[20]`` hold at the fast corner, one change at a time (flat-r15-2)
   :header-rows: 1

   * - Flat session
     - Slack (ns)
   * - as it stood (typical RC, kit Liberty)
     - -0.069
   * - minimum RC, kit Liberty
     - +0.024
   * - minimum RC, flow Liberty
     - +0.042
   * - sign-off (``hold_slack`` item, and its session read again)
     - +0.042

On this path sign-off is right and the flat script was wrong. The script
now scales both SPEFs for each corner (``corner_spef``, the same scaling
that ``eco_corner_spef`` does in the ECO rounds) and reads the flow's
standard cells. ``tests/test_flat_timing.py`` checks the copies, which
files each session read, and that a SPEF without a capacitance unit stops
the run (``tests/cases/flat_timing/chip_no_c_unit.spef``).

The lane boundary
-----------------

``lane_fast.lib`` holds fast-corner figures. A session with
``abstract.tcl``'s commands at the fast corner wrote it again byte for
byte, so the views are written one corner a session and the known trap of
several corners in one session does not apply here. Its arcs are well below
the slow view's:

.. list-table:: Arcs of the lane's views
   :header-rows: 1

   * - Arc
     - ``lane_slow.lib``
     - ``lane_fast.lib``
   * - ``clk`` clock tree path, min and max (rise)
     - 1.047, 1.240 ns
     - 0.477, 0.563 ns
   * - ``done_decided`` clock to output at 1 fF (rise)
     - 1.640 ns
     - 0.729 ns
   * - ``mem_rsp_tag[1]`` hold (rise, fall)
     - 0.839, 0.848 ns
     - 0.392, 0.396 ns
   * - ``mem_rsp_tag[1]`` setup (rise, fall)
     - -0.761, -0.738 ns
     - -0.362, -0.359 ns

With the flat script corrected, it still reads lane boundary paths
differently from sign-off. The worst hold path now ends in lane 0:

.. code-block:: text

   flat:     u_hub/rsp_tag[1] -> gen_lane[0].u_lane/input1506 -> answer_tag[1]/D    +0.005 ns
   sign-off: u_hub/rsp_tag[1] -> gen_lane[0].u_lane/mem_rsp_tag[1] (lane)           +0.044 ns
             library hold time 0.396 (the view's scalar arc)

Both sides agree up to the lane's clock pin (1.420 ns). From there the
netlist needs 0.436 ns where the view has 0.396 ns. We timed the lane alone
at the fast corner, adding the top's conditions one at a time:

.. list-table:: Hold arc at ``mem_rsp_tag[1]``, falling data, lane alone
   :header-rows: 1

   * - Conditions
     - Arc (ns)
   * - as the view is written: typical RC, ideal slews, no derate
     - 0.396
   * - minimum RC
     - 0.393
   * - and 0.188 ns slew at ``clk`` (lane 0's pin at the top)
     - 0.452
   * - and 0.201 ns slew at the data pin
     - 0.405
   * - and 5% OCV
     - 0.438

The view's check arcs are scalars written at ideal slews, and the top's
``set_timing_derate -cell_delay`` does not reach a check arc, so the 5% on
the lane's own 0.58 ns clock tree is lost. Over all 602 lane input pins
with a hold path, sign-off reads from 0.055 ns less to 0.077 ns more slack
than the netlist (most optimistic at lane 1's ``mem_rsp_data``). Over the
792 output pins it reads from 0.066 ns less to 0.023 ns more. At the lane
boundary the flat script is the more faithful side.

The views could be closer but not exact with the installed tools.
``write_timing_model`` ignores ``set_timing_derate`` (a trial view with the
derates set was identical to one without), and it writes one scalar per
check arc and clock-to-output tables indexed by load alone. A trial view
with minimum RC and a 0.19 ns clock slew narrowed the input spread to
+0.023 ns but widened the output one to +0.051 ns, since the four lanes'
clock pins see different slews. To agree with the netlist, the views would
need check arcs indexed by the clock and data pin slews, clock-to-output
arcs indexed by the clock pin slew, the corner's RC, and the lane's own OCV
folded into the check arcs (late clock and early data for hold, the reverse
for setup).

Setup at the slow corner
------------------------

The corrected script reads setup -0.013 ns at the slow corner, where it had
read +0.324 ns at typical RC. The path leaves lane 1 at ``mem_req_bank[1]``
and ends at ``u_hub/bank_req_addr[30]``. Sign-off reads it at +0.152 ns.
Its launch reaches the hub 0.161 ns later in the netlist: the lane's
clock, through the arbiter's payload gate, takes 1.35 ns inside the lane at
0.32 ns input slew, where the view's clock-to-output arc assumes an ideal
clock and typical RC. This is the same fault of the views, and it is a setup
miss on the chip that sign-off does not see.

Results
-------

.. list-table:: Worst slack, before and after the correction, against sign-off (ns)
   :header-rows: 1

   * - Mode, corner, check
     - flat-r15-1 (as it stood)
     - flat-r15-3
     - top-eco8-2 (sign-off)
   * - func slow setup
     - +0.324
     - -0.013
     - +0.108
   * - func slow hold
     - +0.162
     - +0.194
     - +0.194
   * - func fast setup
     - +4.764
     - +5.038
     - +5.038
   * - func fast hold
     - -0.069
     - +0.005
     - +0.029
   * - shift slow hold
     - +0.162
     - +0.194
     - +0.194
   * - shift fast hold
     - -0.069
     - +0.005
     - +0.029

The func figures of flat-r15-1 come from the own-checks run of top-eco8-1,
which flat-r15-1 repeated at the fast corner. Where no lane is on the worst
path the two sides now agree to the picosecond.

Hold is repaired against the worse of the two. At the fast corner the
chip's flow, which times the lane by its views as sign-off does, needs a
hold margin of 0.08 ns on paths into a lane and 0.03 ns on paths out of one
for the flat reading to be met as well. Everywhere else no margin beyond
sign-off's is needed. Today both read hold as met (+0.005 ns flat, +0.029 ns
sign-off), with the flat reading binding at lane 0's ``mem_rsp_tag[1]``.
For setup at the slow corner, paths out of a lane need at least 0.17 ns on
the views.

Not done
--------

- The setup sweep over every lane pin was not made. The 0.17 ns setup
  margin rests on the one path above.
- The boundary sweeps were made in func mode only, and at the fast corner
  for hold. The typical corner, which sign-off also times, is not in the flat
  script.
- The lane's views were not written again in ``build/lane``, and no
  sign-off was run. The trial views are in ``build/r15/lane``.
- The func slow setup miss of flat-r15-3 is not repaired.
- ``make own-checks`` was not run as a whole. Only the flat script was run.
