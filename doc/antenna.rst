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
   * - inside the lane, beside each gate that a lane input drives
     - ``eco/lane_eco1.tcl`` (release 1.2)
     - 154 on 153 inputs
   * - beside each SRAM input that a logic cell drives
     - ``eco/eco1_diodes.tcl`` (release 1.2)
     - 762

A diode takes the nearest run of filler sites that holds it, so no cell
moves. In the lane the input buffers stand in a column along the pin edge,
where the fillers are short, and a diode lands up to about 100 um from its
gate (45 um on average). The lane's input nets are routed again at or below
Metal3, the layer of the lane's pins, so that a diode joins its gate before
the top's wire reaches the pin. The global router keeps to that, but the
detailed router still takes 34 of the 153 nets through Metal4 somewhere.

Three kinds of SRAM input get no diode:

* the 2,116 inputs that a tie cell drives (the byte masks, the BIST inputs
  and ``A_DLY``), each with its own tie cell, whose drain is a diffusion on
  the net, and whose routes the ECO leaves as they are;
* the 12 clock pins, whose nets are leaves of the clock tree that the ECO
  keeps unchanged;
* the 30 inputs on nets that already have 8 sinks, the library's fanout
  limit (the playout macros' byte masks, eight pins side by side on one
  driver).

None of these is safe by construction, so the strict check below is what
decides for them.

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
     - strict-lane-2
   * - release 1.2's chip
     - none
     - 8, up to 207.78
     - strict-eco-2

The eight gates that stand on release 1.2's chip stood on release 1.1 as
well. They are listed with their places in runs/antenna.rst.
