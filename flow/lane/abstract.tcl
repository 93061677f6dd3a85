# Abstract and timing view of the lane, for the top's flow. Run once a
# corner: with several corners loaded, every view gets the slow clock-to-output.

set corner $::env(ABSTRACT_CORNER)
set results $::env(RESULTS_DIR)
set platform $::env(PLATFORM_DIR)
set library [dict get {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
} $corner]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/$library
read_db $::env(ABSTRACT_ODB)

# The view carries no boundary drivers or uncertainty, which the top's own
# constraints apply. A driving cell here would be counted into every arc.
# scan_en stays free, so the view holds the arcs of both modes.
create_clock -name clk -period 9.765625 [get_ports clk]

# Sign-off times the slow corner at maximum and the fast corner at minimum RC,
# which on this kit is the flow's extraction with its capacitance unit scaled
# (1.12 and 0.88). Each view reads its own corner's copy, written beside the
# extraction. The placed views of CI keep the platform's estimate.
if {$::env(ABSTRACT_SPEF) ne ""} {
  set spef $::env(ABSTRACT_SPEF)
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  if {$scale != 1} {
    source [file dirname [info script]]/../oleander/eco_common.tcl
    set corner_spef [file rootname $spef]_$corner.spef
    eco_corner_spef $spef $scale $corner_spef
    set spef $corner_spef
  }
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# No derate is set here, because write_timing_model writes the same view with
# or without set_timing_derate or a source latency on clk. The lane's 5% OCV
# is therefore missing from the check arcs, which the top's derate does not reach.
write_timing_model -library_name lane_$corner -cell_name lane $results/lane_$corner.lib

# exact shapes, so that Metal5 keeps its gaps between the supply via stacks
if {$corner eq "slow"} {
  write_abstract_lef -bloat_factor 0 $results/lane.lef
}
