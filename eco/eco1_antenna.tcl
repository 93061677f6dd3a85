# ECO 1's antenna round on its routed database: each gate pin that
# check_antennas finds over a ratio gets an sg13g2_antennanp beside it, in
# the filler sites nearest to it, and the nets concerned are routed again.
# Release 1.1's cells stay where they are. A round that finds no net over a
# ratio writes nothing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set round $::env(ECO_ANTENNA_ROUND)
source [file join [file dirname [info script]] eco1_procs.tcl]

set report $reports/5_9_eco1_antenna_${round}_in.log
check_antennas -report_file $report

# the report names each net over a ratio, then each of its gate pins with
# its layers; a layer over its ratio says VIOLATED
set pins {}
set net ""
set term ""
set in [open $report]
while {[gets $in line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
    set term ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
    if {$net eq ""} { error "ECO antenna: pin $name before any net in $report" }
    set term $name
  } elseif {[string match *VIOLATED* $line]} {
    if {$term eq ""} { error "ECO antenna: a violation before any pin in $report" }
    dict lappend pins $net $term
  }
}
close $in
puts "ECO antenna: round $round finds [dict size $pins] nets over a ratio"
if {![dict size $pins]} { exit }

eco1_open eco1_antenna${round}_fill_
set count 0
dict for {name terms} $pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "ECO antenna: no net $name" }
  foreach term [lsort -unique $terms] {
    set inst [cell [file dirname $term]]
    set diode [add_cell sg13g2_antennanp eco1_antenna_${round}_$count [list [$inst getName]]]
    join_pin $diode A $net
    puts "ECO antenna: [$diode getName] on $name beside $term"
    incr count
  }
}
eco1_close eco1_antenna_$round

orfs_write_db $results/5_9_eco1_antenna_$round.odb
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
