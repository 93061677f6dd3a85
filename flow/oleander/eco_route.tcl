# Post-route ECO: detailed routing of the rerouted nets, antennas and fill cells
# ECO_FROM_DRT=1 starts from the saved detailed route (5_9_eco_drt.odb)
# rather than routing again.
source $::env(SCRIPTS_DIR)/load.tcl
set from_drt [expr {[info exists ::env(ECO_FROM_DRT)] && $::env(ECO_FROM_DRT)}]
if {$from_drt} {
  load_design 5_9_eco_drt.odb 5_9_eco_grt.sdc
} else {
  load_design 5_9_eco_grt.odb 5_9_eco_grt.sdc
}
set ::clock_tree_built 1
source $::env(OLEANDER_SDC)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# The seventh try fell from 437 markers to 27 by iteration 36 and stayed
# there, so the router stops at 40 rather than the default 64. ECO_DRT_ITERS
# sets another bound: in top-eco3-1 the markers fell from 1,818 to 35 by
# iteration 10 and to 22 by 40, all of them shorts that no iteration cleared.
set iterations [expr {[info exists ::env(ECO_DRT_ITERS)] ? $::env(ECO_DRT_ITERS) : 40}]
set arguments [list -output_drc $reports/5_9_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/5_9_maze.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter $iterations]
if {!$from_drt} {
  detailed_route {*}$arguments
  orfs_write_db $::env(RESULTS_DIR)/5_9_eco_drt.odb
}

# antennas of the new nets: one round in the first ECO, which left 14 nets
# over the ratio in top-eco-7; ECO_ANTENNA_ROUNDS sets the number (0: none)
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 1}]
for {set round 1} {$round <= $rounds} {incr round} {
  if {![repair_antennas]} break
  puts "ECO: antenna round $round"
  detailed_route {*}$arguments
}
check_antennas -report_file $reports/5_9_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
