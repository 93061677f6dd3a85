# Post-route ECO, round three, on the second round's extracted database.
#
# Run top-eco2-6 read hold -0.98 ns at the fast corner and setup -1.85 ns
# at the slow corner. Both come mostly from wires that the second round's
# reroute laid round the corridors:
# - Clock nets whose loads that round changed (its clock-pin slew buffers)
#   were routed again on detours. clknet_7_47_0 of the core tree carries
#   838 fF and reaches one leaf buffer 1.15 ns (fast) and 1.64 ns (slow)
#   after its driver; 40 clock nets add over 0.1 ns at the fast corner. The
#   hub registers behind that leaf are clocked 1.5 ns late, which is the
#   hold miss at u_hub/bank_req_wdata[231]/SCD. Routed again alone in a
#   probe, the global router gave those nets the same routes, so this round
#   leaves the clock nets as they are and repairs the data paths against
#   the clock arrivals that the layout has.
# - Data nets that the reroute lengthened after the second round's repair
#   had estimated them (rebuffer12787 into 652 fF, a chain of buf_1 fanout
#   buffers at 1.1 ns slew, a nand4_1 into 174 fF).
# This round therefore repairs on the extraction itself, each corner with
# its own wire capacitance, as sign-off times it, and changes cells rather
# than wires where it can: gates are resized for setup (no new buffers,
# which the extraction could not estimate), and delay cells go in at the
# hold endpoints, near their loads. Its detailed route has one antenna
# round, run in the routing session.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
eco_load 1
eco_summary before
set shorted [eco_shorted_nets $::env(RESULTS_DIR)/5_9_eco_in_drc.rpt]

# Ten of top-eco2-6's 14 shorts lie on Metal3 against the core ring's VDD
# and VSS at x 331 to 354 um, between the pads' inner edge (320 um) and the
# core rows (360 um), where bank response nets run along the west edge.
# Metal3 is closed to the global router in that strip; Metal2 and Metal4
# stay open there for the pads' core-side pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
eco_snapshot 1 [list [list Metal3 295 0 360 $height]]

# The legalizer's grid, for insert_buffer (see eco2.tcl)
check_placement

# Registers keep their size, as in the earlier rounds.
set_dont_use [get_lib_cells */sg13g2_sdfrb*]

# ECO_REPAIR_DONT_USE bars cells from the slew and capacitance repair. A new
# buffer's net has no extracted wire, so the repair reads its load as pins
# alone and takes the smallest buffer: in top-eco3-1 a buf_1 that it put on
# the test clock's way to the clock muxes drove 399 fF once routed (2.5 ns
# of slew, shift hold -1.07 ns). The next round bars buf_1 and buf_2.
set barred {}
if {[info exists ::env(ECO_REPAIR_DONT_USE)]} {
  foreach name $::env(ECO_REPAIR_DONT_USE) {
    set cells [get_lib_cells */$name]
    if {[llength $cells] == 0} { error "ECO_REPAIR_DONT_USE: no cell $name" }
    lappend barred {*}$cells
  }
  set_dont_use $barred
}
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
if {[llength $barred]} { unset_dont_use $barred }
eco_summary design

# Setup by resizing and pin swaps only: a new buffer's net has no extracted
# wire, so its delay would read short, and every new net is routed again.
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_passes 20
eco_summary setup

# Hold at both modes, the same step as in the earlier rounds, here on the
# extracted wires; the delay cells' own short nets carry no wire.
eco_hold {shift shift2}

eco_finish $shorted 1
