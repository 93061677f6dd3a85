# Post-route ECO, round eight, on the seventh round's extracted chip.
#
# Read with sign-off's corner scaling on the seventh round's extraction (run
# top-eco7-probe1 in runs/top_eco.rst), that chip meets setup (+0.11 ns)
# and hold with nothing to spare (0.00 ns at bank 1's rsp_data[29] scan
# input), and keeps one short on Metal5 by the hub between u_hub/net8191
# and eco5_drive_net_10713923, which the sixth and seventh rounds each
# routed again into the same place. This round gives the endpoints under
# 0.02 ns of hold slack a delay cell, and routes the shorted nets again
# with Metal5 blocked to the global router for 20 um round each short and
# over a lane that holds one, so that their guides leave that spot.
source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here eco_size.tcl]

set shorted [eco_round_open]
set report $::env(RESULTS_DIR)/5_9_eco_in_drc.rpt
set blockages [eco_block_srams]

# Metal5 round each short of the previous detailed route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set file [open $report]
set text [read $file]
close $file
set spots 0
foreach {all x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\w+)} $text] {
  if {$layer ne "Metal5"} continue
  lappend blockages [odb::dbObstruction_create $block $metal5 \
    [expr {round(($x0 - 20) * $dbu)}] [expr {round(($y0 - 20) * $dbu)}] \
    [expr {round(($x1 + 20) * $dbu)}] [expr {round(($y1 + 20) * $dbu)}]]
  incr spots
}
puts "ECO: Metal5 blocked round $spots shorts for the reroute"
# The short lies over lane 0, whose abstract leaves only Metal5 to the top:
# routes that cross a lane there jog north-south on Metal5, against its
# direction. With Metal5 blocked round the short alone (first try of this
# round), the two nets shorted again 37 um east, still over the lane. Any
# lane that holds a short is closed on Metal5 to this reroute, 5 um inside
# its edges, where its pins lie.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} continue
  set box [$inst getBBox]
  set inside 0
  foreach {all x0 y0 x1 y1 layer} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\) on Layer (\w+)} $text] {
    if {$x0 * $dbu > [$box xMin] && $x1 * $dbu < [$box xMax] && $y0 * $dbu > [$box yMin] && $y1 * $dbu < [$box yMax]} { set inside 1 }
  }
  if {!$inside} continue
  set edge [expr {5 * $dbu}]
  lappend blockages [odb::dbObstruction_create $block $metal5 [expr {[$box xMin] + $edge}] [expr {[$box yMin] + $edge}] \
    [expr {[$box xMax] - $edge}] [expr {[$box yMax] - $edge}]]
  puts "ECO: Metal5 over [$inst getName] blocked for the reroute"
}
eco_round_route

# hold with a margin of 0.02 ns, both modes
eco_hold_delays func * 0.02
eco_summary after
eco_shift_hold shift 0.02

eco_finish $shorted 1
