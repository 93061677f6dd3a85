Antenna protection
==================

The kit limits the charge that metal can collect on a gate while the wafer
is processed. For every net and every metal, the metal area joined to a gate
so far, summed over the layers below and including that metal, divided by
the gate area, must stay under 200 (20 for vias). A diffusion on the net, a
driver's drain or an antenna diode (``sg13g2_antennanp``), drains the charge,
but only from the layer whose metal first joins it to the gate. A diode
joined to the gate through Metal4 does nothing for the gate while Metal3 is
etched.

How the chip is protected
-------------------------

The flow's own antenna repair sees every standard cell and every wire of its
level. It cannot see inside a hardened lane or an SRAM macro: the lane's
abstract carries no antenna areas, and the SRAMs' LEF gives only a partial
metal area for each pin, which OpenROAD's ``check_antennas`` does not add to
the top's wire. So the gates behind those pins are protected by diodes put
there by rule, whatever the route.

.. list-table:: Diodes placed by rule
   :header-rows: 1

   * - Where
     - Placed by
     - Count
   * - beside each lane input pin, and beside each gate that a lane output drives, at the top
     - ``flow/oleander/block_antennas.tcl`` (release 1.1)
     - one per pin and per gate
   * - inside the lane, abutting each gate that a lane input drives
     - ``eco/lane_diodes.tcl`` (release 1.2)
     - 154 on 153 inputs
   * - beside each SRAM input that a logic cell or a clock buffer drives
     - ``eco/eco1_diodes.tcl`` (release 1.2)
     - 804

In the lane the input buffers stand in a column along the pin edge, with
hardly a free site among them. We make room by legalising each row that
holds a gate again: the gate and its diode, on the side of the gate's input
pin, are one unit, and the row's cells keep their order and move as little
as they can into the row's filler sites (596 cells, at most 8.64 um). The
lane is then routed again whole with its own flow's settings, so the diode
joins its gate on Metal1 or Metal2, below the pins' Metal3, and no input net
goes out of its way. A gate that the new route puts over the rule gets a
diode in the same way in a second round.

``make lane-diodes-eco1`` (``scripts/lane_diodes.py``) checks the lane that
comes out, and ``make eco1-lane`` ends with it. Every gate on a lane input
must have a diode on its net that abuts it, the two pins must be joined in
the lane's GDS on Metal3 and below, and no input pin of the lane's three
timing views may be more than 10 fF heavier than in release 1.1's views.
The 10 fF allow for the diode (1.12 fF) and for what a new route of the
whole lane moves.

At the top, each SRAM diode takes the nearest run of filler sites that
holds it, so no cell of release 1.1 moves. A diode is no load that sign-off's
fanout check counts (release 1.1 passed it with nine of the flow's own
diodes on one net), so the playout macros' byte masks, eight pins on one
driver, get a diode on every pin.

The 2,116 SRAM inputs that a tie cell drives get no diode. Each has its own
tie cell, whose drain is a diffusion on the net, but that drain guards the
pin only from the layer that joins them, and most of these routes climb
above the pins' Metal2. ``make tie-layers-eco1`` (``scripts/tie_layers.py``)
counts them on the chip's DEF, and the strict check below is what decides
for them.

The strict check
----------------

The kit's deck, ``antenna.drc``, counts a diffusion on a net at every layer
once any metal joins it, so it passes a gate whose diode only a higher metal
reaches. ``scripts/antenna_strict.py`` makes a copy of the deck at run time
in which a diffusion counts only from the layer that joins it, runs it on a
GDS with KLayout, and judges the report. A ratio over 200 (20 for vias)
fails, except that a ratio up to 220 (22) stands and is listed, because the
check's areas are approximate. Every category of the deck must be in the
report.

.. code-block:: sh

   make antenna-eco1          # the chip of release 1.2
   make antenna-lane-eco1     # the lane of release 1.2
   make antenna-release-1-1   # release 1.1's chip

``tests/cases/antenna/make_cases.py`` builds four small layouts from the
kit's cells on which the check must give a known verdict. A Metal2 plate on
an inverter's input at a ratio of 400 fails with no diode and passes with a
diode joined on Metal2, but fails again with the diode joined only through
Metal3. The kit's deck passes that last case.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates over 220
     - Gates standing (200 to 220)
     - Run
   * - release 1.1's chip
     - 4 (239.21 to 394.90)
     - 10, up to 218.83
     - strict-release-1
   * - release 1.2's lane
     - none
     - none
     - lane-abut-2
   * - release 1.2's chip
     - none
     - 8, up to 207.78
     - strict-eco-3

The eight gates that stand on release 1.2's chip stood on release 1.1 as
well. The lane diode check passes on release 1.2's lane (lane-abut-2), and
the tied-input count fails on its chip, 1,720 of 2,116 (tie-eco-1). They are listed with their places in runs/antenna.rst.
