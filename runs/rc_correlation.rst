Parasitics correlation of the estimates before routing
======================================================

The base chip read its worst setup slack at -0.019 ns on placement
estimates (top-place-2), -4.08 ns on global-route estimates (top-route-1)
and -8.73 ns on the extraction (top-final-1). Both estimates take their wire
RC from the platform's ``setRC.tcl``, which was fitted on other designs. We
correlated them against the flow's own extraction on the routed base chip,
fitted new values, and put them in ``flow/oleander/set_rc.tcl``.

How it was measured
-------------------

``flow/oleander/rc_correlation.tcl`` loads the base variant's
``6_final.odb`` with the slow Liberty views (cells, pads, both SRAMs and the
lane), reads ``oleander_func.sdc`` with the tree built and propagated
clocks, and reads ``6_final.spef`` with its ``C_UNIT`` scaled to 1.12, which
is how sign-off times the slow corner (see runs/top_eco.rst). The session
reads -8.726 ns, the top-final-1 figure. It takes the 40 worst setup
endpoints (all in core_clk, and all below every other group's worst) and
reports each again, through the same start point to the same end point,
with three kinds of parasitics:

- the placement estimate on 6_final's own placement,
- the global-route estimate on the guides that 6_final keeps (29,207 of its
  29,343 nets have them),
- the extraction, read a second time at the end as a check that the
  estimates replaced it and that it reads back the same.

Each estimate also writes its SPEF. ``scripts/rc_correlation.py`` sums each
path's wire C and R from those files, and fits on paths 0 to 19 only. Paths
20 to 39 check the fit. To see what lengths per layer the global-route
estimate works with, the Tcl script runs it five more times with one layer
at 1e-3 pF/um and the rest near zero.

.. code-block:: text

   RC_OUT=build/rc-corr/run5 RC_CANDIDATE=flow/oleander/set_rc.tcl \
     openroad -threads 4 -exit -no_init flow/oleander/rc_correlation.tcl
   python3 scripts/rc_correlation.py build/rc-corr/run5 \
     --platform-rc $FLOW_HOME/platforms/ihp-sg13g2/setRC.tcl \
     --candidate-rc flow/oleander/set_rc.tcl --rst table.rst

A session takes about two minutes on four threads. ``RC_RESULTS`` points it
at another variant's results folder (eco8 in rc-corr-3 and rc-corr-6).

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Database
     - RC timed beside the platform's
   * - rc-corr-1
     - base
     - none (the fit)
   * - rc-corr-2
     - base
     - placement values fitted on the paths
   * - rc-corr-3
     - eco8
     - as rc-corr-2
   * - rc-corr-4
     - base
     - as rc-corr-2, with the clock nets listed for the chip-wide fit
   * - rc-corr-5
     - base
     - ``set_rc.tcl`` as committed
   * - rc-corr-6
     - eco8
     - ``set_rc.tcl`` as committed

Cause
-----

Every one of the 40 paths runs from a bank's ``rsp_valid`` register (banks
0, 3 and 5) or a port of lane 1 into the hub, and ends in one weak gate
(``nand4_1`` or ``nand3_1``) that drives a long wire into the capturing
register. Take path 1, ``rsp_data[59]``. Its last gate drives
``u_hub/gen_return[0].return_data[59]``:

.. list-table:: The last stage of path 1
   :header-rows: 1

   * - Parasitics
     - Wire C (pF)
     - Stage delay (ns)
     - Slew (ns)
   * - extraction
     - 0.542
     - 7.34
     - 9.65
   * - placement, platform RC
     - 0.110
     - 1.76
     - 2.04
   * - global route, platform RC
     - 0.374
     - 5.16
     - 6.70
   * - global route, new RC
     - 0.457
     - 6.31
     - 8.13

The net's Steiner tree is 636 um long, while its guides run 2,162 um
(1,152 um on Metal3 and 806 um on Metal4), because the route goes around
the lane blocks. The placement estimate cannot see that detour at all. The
global-route estimate sees it, but the platform prices the wire too low,
most of all on Metal5 (0.086 fF/um against about 0.2 fF/um extracted at
the slow corner), and
Metal5 carries 48 mm of the 135 mm of guides on the fitted paths' nets.
Over every net of the chip with more than 0.1 pF extracted, the two
estimates read medians of 0.74 and 0.76 of the extracted C.

The slews of 4 to 11 ns at these gates lie far beyond the Liberty tables,
which end at 2.507 ns, so the delay of these stages grows by about 12 ns
for each pF.
An error of 0.08 pF on one such net moves the path by 1 ns. This is what
leaves the spread below even with the right average RC.

Fit
---

For the global-route estimate we fitted one capacitance per layer, Metal2
to Metal5, by least squares of each net's extracted C on its guide lengths,
over the 244 data and clock nets of paths 0 to 19. Metal2 to Metal5 have
the same sheet resistance and width in the technology LEF, so they get one
shared resistance. A free fit per layer gave 0.48 to 1.45 ohm/um, which
says more about how the layers' lengths go together on so few nets than
about the layers. The resistance is the extraction's summed resistors
(vias included) less the platform's via resistance, over the guide length.
Metal1 and the vias keep the platform's values.

For the placement estimate the natural fit is extracted C over Steiner
length on the same nets. It gives 4.0E-04 pF/um for signals, 2.3 times the
platform's, since these nets carry the chip's worst detours. Timed in
rc-corr-2 it brought the 40 paths to a mean error of -1.25 ns, but it read
the chip's long nets at 1.71 times their extracted C (median), and on the
eco8 chip (rc-corr-3) it read the 40 worst paths 3.45 ns pessimistic. A
repair on those values would buffer the whole chip for the detours of a
few crossings. We therefore fitted the placement values over every net of
the chip instead (rc-corr-4), by the same ratio, with the tree's nets
(``getSigType`` CLOCK) taken apart for ``-clock``.

.. list-table:: Chosen values at the slow corner (R in kohm/um, C in pF/um)
   :header-rows: 1

   * - Setting
     - Platform R
     - Platform C
     - New R
     - New C
   * - ``set_wire_rc -signal``
     - 2.073E-03
     - 1.731E-04
     - 1.38E-03
     - 2.43E-04
   * - ``set_wire_rc -clock``
     - 2.486E-03
     - 1.448E-04
     - 1.46E-03
     - 2.00E-04
   * - Metal2
     - 2.535E-03
     - 1.691E-04
     - 8.97E-04
     - 1.48E-04
   * - Metal3
     - 1.543E-03
     - 1.828E-04
     - 8.97E-04
     - 2.22E-04
   * - Metal4
     - 6.314E-04
     - 1.665E-04
     - 8.97E-04
     - 2.08E-04
   * - Metal5
     - 6.841E-04
     - 8.574E-05
     - 8.97E-04
     - 1.97E-04

The fast corner in ``set_rc.tcl`` takes the same resistance and 0.88/1.12
of each capacitance, as sign-off's min-RC extraction does. The eco8 chip's
own fit (rc-corr-6) lands near these values: 2.38E-04 and 2.10E-04 pF/um
for the placement estimate, and 1.65E-04 to 2.27E-04 pF/um per layer with
a shared 1.11E-03 kohm/um.

The flow does not source the file yet. ORFS reads
``LAYER_PARASITICS_FILE`` in place of the platform's ``setRC.tcl``, so the
flow needs ``export LAYER_PARASITICS_FILE = $(OLEANDER_FLOW)/set_rc.tcl``
in ``flow/oleander/config.mk``.

Result
------

Extraction minus estimate, in ns of setup slack, over the 40 paths. A
negative figure means that the estimate was optimistic.

.. list-table:: Base chip before and after (rc-corr-5, rc-corr-2 for the path fit)
   :header-rows: 1

   * - Estimate
     - Paths
     - Mean
     - Deviation
     - Least
     - Most
   * - placement, platform RC
     - 0 to 39
     - -7.81
     - 0.94
     - -9.98
     - -5.81
   * - placement, path fit
     - 0 to 39
     - -1.25
     - 1.24
     - -4.00
     - 1.29
   * - placement, new RC
     - 0 to 39
     - -5.79
     - 0.98
     - -8.01
     - -3.70
   * - global route, platform RC
     - 0 to 39
     - -4.48
     - 0.88
     - -6.22
     - -2.29
   * - global route, new RC
     - 0 to 19
     - -0.47
     - 0.51
     - -1.40
     - 0.36
   * - global route, new RC
     - 20 to 39
     - 0.11
     - 0.71
     - -1.14
     - 1.71
   * - global route, new RC
     - 0 to 39
     - -0.18
     - 0.68
     - -1.40
     - 1.71

.. list-table:: Estimated over extracted wire C, every net over 0.1 pF (median, with 10th and 90th percentiles)
   :header-rows: 1

   * - Estimate
     - Base (4,177 nets)
     - eco8 (4,732 nets)
   * - placement, platform RC
     - 0.74 (0.40 to 0.96)
     - 0.74 (0.42 to 0.95)
   * - placement, path fit
     - 1.71 (0.92 to 2.22)
     - not run
   * - placement, new RC
     - 1.04 (0.56 to 1.35)
     - 1.04 (0.59 to 1.33)
   * - global route, platform RC
     - 0.76 (0.41 to 0.98)
     - 0.76 (0.44 to 0.97)
   * - global route, new RC
     - 0.96 (0.80 to 1.19)
     - 0.94 (0.80 to 1.18)

As a check on a layout whose slews are repaired, the same session ran on
the eco8 chip (rc-corr-6), whose 40 worst paths meet setup by 0.11 to
0.27 ns. Its guides are not all current. The estimate found no route to
231 pins (EST-0026) before its message limit cut the list off, so those nets
read from partial trees.

.. list-table:: eco8 chip, 40 worst paths (rc-corr-6)
   :header-rows: 1

   * - Estimate
     - Mean
     - Deviation
     - Least
     - Most
   * - placement, platform RC
     - -1.38
     - 0.66
     - -3.16
     - 0.31
   * - placement, new RC
     - 0.00
     - 0.72
     - -2.29
     - 0.78
   * - global route, platform RC
     - -1.17
     - 0.73
     - -2.48
     - 1.17
   * - global route, new RC
     - -0.22
     - 0.30
     - -0.89
     - 0.52

Margin for repair before routing
--------------------------------

The new RC removes the bias of the global-route estimate, but not the
spread, and neither estimate reads the extraction within 0.2 ns.

- On the global-route estimate, the base chip's paths came out of the
  extraction up to 1.40 ns worse than estimated and up to 1.71 ns better,
  a spread of 3.12 ns. A repair there must reach +1.4 ns on these
  crossings to meet after extraction. On the eco8 chip, with its slews
  repaired, the spread is 1.41 ns and the margin 0.9 ns.
- On the placement estimate, the base chip's crossings came out 3.7 to
  8.0 ns worse, which no margin can cover. On the eco8 chip the spread is
  3.07 ns and the margin 2.3 ns.

So the crossings between the banks, lanes and hub should be repaired on
global-route estimates, with slew and capacitance repaired first. Once no
stage runs beyond the Liberty tables, the margin is the 0.9 ns of the eco8
check, not the 1.4 ns of the base chip.

Not done, and weaknesses
------------------------

- Only setup at the slow corner was correlated. The fast-corner values
  are derived, and hold was not looked at.
- Paths 20 to 39 share their start points and most of their clock nets with
  paths 0 to 19, so they are a weak check of the fit. The eco8 chip is a
  different layout, but its stale guides make its global-route figures
  approximate.
- The global-route estimate used the guides kept in 6_final, after the
  antenna diodes, not ``5_1_grt.odb``. The placement estimate used
  6_final's placement, with the tree, the repair buffers and the diodes in
  place, not ``3_place.odb``.
- Per-path R is the sum of each net's resistors, not the resistance along
  the path. Coupling capacitance counts as grounded, as ``read_spef`` takes
  it by default.
- The flow was not run with ``set_rc.tcl``, so the effect on repair,
  area and routing is not known. ``scripts/clock_report.tcl`` still sources
  the platform's file by default.
- ``scripts/rc_correlation.py`` stops on a missing file, a path that does
  not match its start and end, an extraction that reads back differently,
  an estimate identical to the extraction, or a path net without extracted
  parasitics other than a port's. Only the last and a missing clock list
  were seen to fail, on real runs, and no test in ``tests/`` covers them.

Tables
------

The tables below were written by ``scripts/rc_correlation.py --rst`` from
rc-corr-5. The "new RC" columns are ``set_rc.tcl`` as committed.

.. list-table:: Setup slack and, in parentheses, data arrival at the slow corner (ns)
   :header-rows: 1

   * - #
     - Endpoint
     - Extraction
     - Placement
     - Global route
     - Placement, new RC
     - Global route, new RC
   * - 0
     - ``u_hub/bank_req_wdata[235]``
     - -8.726 (20.39)
     - 0.557 (12.00)
     - -3.379 (15.52)
     - -1.595 (14.22)
     - -9.081 (20.97)
   * - 1
     - ``u_hub/rsp_data[59]``
     - -8.577 (20.37)
     - 1.400 (11.65)
     - -4.434 (16.40)
     - -0.571 (13.68)
     - -7.204 (19.41)
   * - 2
     - ``u_hub/rsp_data[80]``
     - -8.518 (20.24)
     - 0.346 (12.20)
     - -2.299 (14.46)
     - -1.744 (14.36)
     - -7.115 (19.09)
   * - 3
     - ``u_hub/rsp_data[46]``
     - -8.098 (19.95)
     - 1.151 (11.88)
     - -3.926 (15.96)
     - -0.903 (13.98)
     - -7.361 (19.55)
   * - 4
     - ``u_hub/rsp_data[19]``
     - -7.758 (19.59)
     - 0.779 (11.95)
     - -2.344 (14.50)
     - -1.257 (14.06)
     - -7.680 (19.67)
   * - 5
     - ``u_hub/rsp_data[56]``
     - -7.745 (19.72)
     - 0.934 (11.88)
     - -3.707 (15.78)
     - -1.108 (13.98)
     - -7.021 (19.26)
   * - 6
     - ``u_hub/rsp_data[21]``
     - -7.734 (19.56)
     - 0.322 (12.22)
     - -2.335 (14.43)
     - -1.836 (14.44)
     - -7.725 (19.68)
   * - 7
     - ``u_hub/rsp_data[33]``
     - -7.607 (19.50)
     - 1.373 (11.66)
     - -2.994 (15.11)
     - -0.630 (13.71)
     - -6.343 (18.62)
   * - 8
     - ``u_hub/rsp_data[38]``
     - -7.466 (19.35)
     - 0.390 (12.18)
     - -2.643 (14.80)
     - -1.668 (14.32)
     - -7.283 (19.29)
   * - 9
     - ``u_hub/rsp_data[77]``
     - -7.444 (19.31)
     - 0.555 (12.03)
     - -1.866 (14.08)
     - -1.550 (14.21)
     - -7.237 (19.24)
   * - 10
     - ``u_hub/rsp_data[84]``
     - -7.407 (19.55)
     - 1.261 (11.54)
     - -1.562 (14.12)
     - -0.766 (13.63)
     - -6.695 (19.16)
   * - 11
     - ``u_hub/rsp_data[78]``
     - -7.382 (19.61)
     - 0.527 (12.24)
     - -2.668 (15.20)
     - -1.602 (14.42)
     - -7.241 (19.67)
   * - 12
     - ``u_hub/rsp_data[58]``
     - -7.364 (19.23)
     - 1.079 (11.86)
     - -2.280 (14.43)
     - -0.983 (13.97)
     - -6.555 (18.77)
   * - 13
     - ``u_hub/rsp_data[104]``
     - -7.347 (19.59)
     - 0.676 (12.04)
     - -2.682 (15.16)
     - -1.198 (14.02)
     - -6.975 (19.47)
   * - 14
     - ``u_hub/rsp_data[105]``
     - -7.331 (19.57)
     - 0.330 (12.34)
     - -1.923 (14.49)
     - -1.666 (14.43)
     - -6.245 (18.83)
   * - 15
     - ``u_hub/rsp_data[41]``
     - -7.262 (19.30)
     - 1.579 (11.30)
     - -2.488 (14.71)
     - -0.224 (13.20)
     - -6.905 (19.16)
   * - 16
     - ``u_hub/rsp_data[31]``
     - -7.219 (19.10)
     - 0.673 (11.98)
     - -2.845 (14.94)
     - -1.419 (14.12)
     - -7.234 (19.24)
   * - 17
     - ``u_hub/rsp_data[17]``
     - -7.207 (19.06)
     - 0.574 (11.96)
     - -2.751 (14.84)
     - -1.498 (14.10)
     - -7.268 (19.21)
   * - 18
     - ``u_hub/rsp_data[45]``
     - -7.146 (19.01)
     - 1.018 (11.68)
     - -3.479 (15.52)
     - -0.985 (13.75)
     - -7.241 (19.22)
   * - 19
     - ``u_hub/rsp_data[36]``
     - -7.140 (18.99)
     - 0.294 (12.21)
     - -2.134 (14.26)
     - -1.867 (14.45)
     - -6.724 (18.73)
   * - 20
     - ``u_hub/rsp_data[43]``
     - -7.120 (19.02)
     - 0.972 (11.75)
     - -2.560 (14.74)
     - -1.024 (13.81)
     - -6.968 (19.01)
   * - 21
     - ``u_hub/rsp_data[13]``
     - -6.978 (18.82)
     - 0.280 (12.24)
     - -1.974 (14.05)
     - -1.933 (14.52)
     - -6.332 (18.29)
   * - 22
     - ``u_hub/rsp_data[18]``
     - -6.927 (18.80)
     - 1.018 (11.85)
     - -2.501 (14.57)
     - -1.039 (13.96)
     - -6.823 (18.95)
   * - 23
     - ``u_hub/rsp_data[88]``
     - -6.910 (19.01)
     - 1.548 (11.22)
     - -0.714 (13.63)
     - -0.366 (13.19)
     - -5.769 (18.31)
   * - 24
     - ``u_hub/rsp_data[42]``
     - -6.739 (19.37)
     - 1.205 (11.80)
     - -3.344 (15.88)
     - -0.828 (13.89)
     - -6.543 (19.41)
   * - 25
     - ``u_hub/rsp_data[76]``
     - -6.737 (18.99)
     - 0.965 (11.81)
     - -2.485 (14.99)
     - -1.065 (13.89)
     - -6.674 (19.13)
   * - 26
     - ``u_hub/rsp_data[85]``
     - -6.708 (19.01)
     - 0.775 (12.02)
     - -2.348 (14.87)
     - -1.341 (14.20)
     - -7.436 (19.87)
   * - 27
     - ``u_hub/rsp_data[40]``
     - -6.397 (18.54)
     - 1.531 (11.35)
     - -4.104 (16.12)
     - -0.275 (13.25)
     - -6.614 (18.90)
   * - 28
     - ``u_hub/rsp_data[198]``
     - -6.361 (19.63)
     - 1.888 (11.36)
     - -0.968 (14.50)
     - 0.106 (13.23)
     - -5.777 (19.39)
   * - 29
     - ``u_hub/rsp_data[44]``
     - -6.359 (18.28)
     - 0.759 (11.78)
     - -2.293 (14.38)
     - -1.107 (13.75)
     - -5.944 (18.00)
   * - 30
     - ``u_hub/rsp_data[22]``
     - -6.217 (18.91)
     - 1.203 (11.81)
     - -2.003 (14.70)
     - -0.821 (13.89)
     - -5.843 (18.80)
   * - 31
     - ``u_hub/rsp_data[116]``
     - -6.125 (18.43)
     - 1.653 (11.07)
     - -1.702 (14.18)
     - -0.072 (12.90)
     - -5.986 (18.48)
   * - 32
     - ``u_hub/rsp_data[26]``
     - -6.089 (18.20)
     - 0.634 (11.95)
     - -2.278 (14.51)
     - -1.388 (14.09)
     - -6.819 (18.92)
   * - 33
     - ``u_hub/bank_req_addr[60]``
     - -5.783 (18.11)
     - 0.444 (12.13)
     - -2.678 (15.08)
     - -1.754 (14.40)
     - -5.678 (18.16)
   * - 34
     - ``u_hub/rsp_data[10]``
     - -5.638 (17.83)
     - 0.170 (12.39)
     - -2.721 (14.92)
     - -1.937 (14.60)
     - -7.351 (19.40)
   * - 35
     - ``u_hub/rsp_data[14]``
     - -5.611 (17.67)
     - 0.244 (12.29)
     - -2.044 (14.22)
     - -1.856 (14.48)
     - -6.216 (18.30)
   * - 36
     - ``u_hub/rsp_data[115]``
     - -5.561 (17.57)
     - 0.840 (11.71)
     - -1.277 (13.44)
     - -1.242 (13.86)
     - -6.402 (18.42)
   * - 37
     - ``u_hub/rsp_data[94]``
     - -5.505 (17.95)
     - 0.670 (12.11)
     - -1.202 (13.86)
     - -1.484 (14.32)
     - -5.133 (17.85)
   * - 38
     - ``u_hub/rsp_data[25]``
     - -5.431 (17.47)
     - 0.990 (11.65)
     - -2.710 (14.76)
     - -1.082 (13.76)
     - -7.076 (19.04)
   * - 39
     - ``u_hub/bank_req_wdata[237]``
     - -5.241 (17.43)
     - 2.023 (10.70)
     - -1.072 (13.53)
     - 0.367 (12.46)
     - -5.290 (17.67)

.. list-table:: Data-path wire C (pF) and summed wire R (kohm), paths 0 to 19
   :header-rows: 1

   * - #
     - Extraction
     - Placement
     - Global route
     - Placement, new RC
     - Global route, new RC
   * - 0
     - 1.551 / 7.52
     - 0.762 / 9.25
     - 1.087 / 9.61
     - 1.070 / 6.20
     - 1.530 / 7.36
   * - 1
     - 1.307 / 7.55
     - 0.729 / 8.83
     - 0.966 / 8.02
     - 1.024 / 5.91
     - 1.236 / 5.75
   * - 2
     - 1.475 / 7.58
     - 0.884 / 10.69
     - 0.947 / 8.11
     - 1.241 / 7.16
     - 1.344 / 6.45
   * - 3
     - 1.279 / 7.50
     - 0.748 / 9.05
     - 0.940 / 7.94
     - 1.050 / 6.05
     - 1.242 / 5.85
   * - 4
     - 1.679 / 8.44
     - 0.792 / 9.58
     - 1.050 / 8.09
     - 1.112 / 6.41
     - 1.689 / 8.04
   * - 5
     - 1.266 / 7.06
     - 0.749 / 9.05
     - 0.925 / 7.92
     - 1.051 / 6.06
     - 1.222 / 5.78
   * - 6
     - 1.679 / 8.29
     - 0.813 / 9.84
     - 1.045 / 7.95
     - 1.142 / 6.58
     - 1.692 / 8.04
   * - 7
     - 1.230 / 6.71
     - 0.716 / 8.66
     - 0.861 / 7.18
     - 1.005 / 5.80
     - 1.157 / 5.42
   * - 8
     - 1.177 / 6.58
     - 0.707 / 8.58
     - 0.772 / 6.34
     - 0.993 / 5.75
     - 1.128 / 5.54
   * - 9
     - 1.718 / 8.26
     - 0.827 / 10.01
     - 1.076 / 8.79
     - 1.161 / 6.70
     - 1.689 / 8.09
   * - 10
     - 1.689 / 7.72
     - 0.786 / 9.50
     - 1.050 / 8.32
     - 1.103 / 6.35
     - 1.664 / 7.86
   * - 11
     - 1.428 / 7.57
     - 0.886 / 10.73
     - 0.999 / 8.38
     - 1.245 / 7.18
     - 1.383 / 6.60
   * - 12
     - 1.232 / 6.95
     - 0.749 / 9.06
     - 0.833 / 7.72
     - 1.051 / 6.06
     - 1.190 / 5.76
   * - 13
     - 1.343 / 7.86
     - 0.806 / 9.78
     - 0.965 / 8.69
     - 1.132 / 6.55
     - 1.285 / 6.35
   * - 14
     - 1.345 / 7.59
     - 0.826 / 10.02
     - 0.920 / 8.18
     - 1.160 / 6.71
     - 1.240 / 6.13
   * - 15
     - 1.234 / 6.85
     - 0.706 / 8.54
     - 0.851 / 7.15
     - 0.991 / 5.72
     - 1.217 / 5.79
   * - 16
     - 1.246 / 6.55
     - 0.768 / 9.30
     - 0.881 / 7.66
     - 1.079 / 6.22
     - 1.232 / 5.87
   * - 17
     - 1.134 / 6.14
     - 0.672 / 8.14
     - 0.754 / 6.01
     - 0.943 / 5.45
     - 1.101 / 5.35
   * - 18
     - 1.199 / 6.21
     - 0.720 / 8.70
     - 0.890 / 7.63
     - 1.010 / 5.82
     - 1.200 / 5.63
   * - 19
     - 1.231 / 6.44
     - 0.781 / 9.45
     - 0.829 / 7.19
     - 1.097 / 6.32
     - 1.189 / 5.68

