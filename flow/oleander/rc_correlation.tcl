# Estimated wire RC against the extraction, on the routed chip (runs/rc_correlation.rst)
set project [file normalize [file join [file dirname [info script]] ../..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set lane $project/build/lane/results/ihp-sg13g2/lane/base
set results $project/build/oleander/results/ihp-sg13g2/oleander/base
if {[info exists ::env(RC_RESULTS)]} { set results $::env(RC_RESULTS) }
set out [file normalize $::env(RC_OUT)]
file mkdir $out
set platform_rc $platform/setRC.tcl
set candidate_rc ""
if {[info exists ::env(RC_CANDIDATE)] && $::env(RC_CANDIDATE) ne ""} {
  set candidate_rc [file normalize $::env(RC_CANDIDATE)]
}

# views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_lef $sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_lef $lane/lane.lef

# Both of the flow's corners are defined, so that an RC file written per
# corner reads here as in the flow. Only the slow corner is reported.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $lane/lane_slow.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib
read_liberty -corner fast $lane/lane_fast.lib

# routed chip and constraints
read_db $results/6_final.odb
set ::clock_tree_built 1
source $project/flow/constraints/oleander_func.sdc
set_propagated_clock [all_clocks]

# Sign-off times the slow corner with the extraction's capacitance 12% up
# (max RC), so the flow's typical SPEF is read with its C_UNIT scaled.
source $project/flow/oleander/eco_common.tcl
set extraction $out/6_final_slow.spef
eco_corner_spef $results/6_final.spef 1.12 $extraction
read_spef -corner slow $extraction

# worst setup endpoints
set path_count 40
report_checks -path_delay max -scenes slow -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -format json > $out/worst.json
set file [open $out/worst.json]
set text [read $file]
close $file
set starts [regexp -all -inline {"startpoint": "[^"]*"} $text]
set ends [regexp -all -inline {"endpoint": "[^"]*"} $text]
if {[llength $starts] < $path_count || [llength $starts] != [llength $ends]} {
  error "worst.json holds [llength $starts] start points and [llength $ends] end points, not $path_count"
}
set pairs {}
for {set index 0} {$index < $path_count} {incr index} {
  regexp {: "(.*)"$} [lindex $starts $index] -> start
  regexp {: "(.*)"$} [lindex $ends $index] -> end
  lappend pairs [list $start $end]
}
set file [open $out/pairs.txt w]
foreach pair $pairs { puts $file [join $pair "\t"] }
close $file

# The start point is a register output, a block pin or an input port, so
# each path is selected through it rather than from it.
proc report_pairs {view} {
  global out pairs
  file mkdir $out/$view
  set index 0
  foreach pair $pairs {
    lassign $pair start end
    set through [get_pins -quiet $start]
    if {![llength $through]} { set through [get_ports $start] }
    set to [get_pins -quiet $end]
    if {![llength $to]} { set to [get_ports $end] }
    report_checks -path_delay max -scenes slow -through $through -to $to -format json \
      > [format "%s/%s/%02d.json" $out $view $index]
    incr index
  }
}

# The estimates write one SPEF per corner. The fast one is not read.
proc estimate_view {view mode} {
  global out
  estimate_parasitics $mode -spef_file $out/$view.spef
  file delete $out/${view}_fast.spef
  report_pairs $view
}

report_pairs extraction

# clock nets, as the tree builder marked them
set file [open $out/clock_nets.txt w]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} { puts $file [$net getName] }
}
close $file

# platform RC
source $platform_rc
estimate_view placement -placement
estimate_view global_route -global_routing

# Layer lengths as the global-route estimate sees them: one layer at
# 1e-3 pF/um and the rest near zero, so a net's wire C in pF is its length
# on that layer in mm.
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -resistance 1e-10 -capacitance [expr {$other eq $layer ? 1e-3 : 1e-10}]
  }
  estimate_parasitics -global_routing -spef_file $out/length_$layer.spef
  file delete $out/length_${layer}_fast.spef
}

# candidate RC
if {$candidate_rc ne ""} {
  source $platform_rc
  source $candidate_rc
  estimate_view placement_candidate -placement
  estimate_view global_route_candidate -global_routing
}

# The extraction is read again last, and must give the first reading back.
read_spef -corner slow $extraction
report_pairs extraction_again
