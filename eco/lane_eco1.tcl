# ECO 1 on the lane: an antenna diode beside each gate that a lane input
# drives, on the lane's routed database. The lane's abstract carries no
# antenna areas, so on the chip a lane input's gates stand behind the top's
# wires and the lane's own, and the top's diode beside the pin guards them
# only on the layers through which it joins the net. A diode beside the gate
# guards it from the lowest metal up, whatever the route outside. The
# lane's cells stay where they are; each diode takes filler sites, and only
# the input nets are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_diodes_in.odb 5_9_diodes_in.sdc
set_thread_count $::env(NUM_CORES)

set ::block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] diodes.tcl]

# the database as it stands: every cell locked
set start_cells {}
foreach inst [$::block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
# The input nets are routed again at or below Metal3, the layer of the
# lane's pins, so that each diode joins its gate before the top's wire does.
# Through Metal4 a diode would count only from Metal4, and the top's Metal3
# would stand on the gate alone.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal3 -clock Metal2-Metal3
global_route -start_incremental

set ::diode_prefix eco1_lane_diode_
diodes_index
set changed {}
set guarded 0
foreach bterm [lsort [lmap b [$::block getBTerms] {$b getName}]] {
  set port [$::block findBTerm $bterm]
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} { lappend gates $iterm }
  }
  if {![llength $gates]} { error "lane ECO: input $bterm drives no gate" }
  foreach iterm $gates {
    set diode [diode_beside $iterm]
    puts "lane ECO: [$diode getName] on [$net getName] beside\
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    incr guarded
  }
  lappend changed $net
}
puts "lane ECO: $guarded diodes on [llength $changed] input nets,\
  [llength $::diode_fillers_removed] fillers removed, [llength $::diode_fillers_added] fillers added"

global_connect
check_placement -verbose

# the input nets lose their wires and are routed again; the other wires
# are marked fixed for the global router, as in ECO 1's chip stage
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set kept {}
foreach net [$::block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  lappend kept $net [$net getWireType]
  $net setWireType FIXED
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion
foreach {net type} $kept { $net setWireType $type }

# the detailed router reads every net's guides, on Metal4 too
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
detailed_route -output_drc $reports/5_9_lane_eco1_drc.rpt -output_maze $results/5_9_lane_eco1_maze.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40
check_antennas -report_file $reports/5_9_lane_eco1_antennas.log

foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set list [open $reports/5_9_lane_eco1_changes.tsv w]
puts $list "kind\tname"
foreach name $::diode_cells { puts $list "cell_added\t$name" }
foreach name $::diode_fillers_added { puts $list "filler_added\t$name" }
foreach name $::diode_fillers_removed { puts $list "filler_removed\t$name" }
foreach net $changed { puts $list "net_rerouted\t[$net getName]" }
close $list

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
