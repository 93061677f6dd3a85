# ECO 1's fix round on its routed database: the fanout and slew of the new
# and changed nets, the clock pins of the new registers, and the antennas of
# the nets that the first round's router moved. Release 1.1's cells stay
# where they are.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(OLEANDER_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] eco1_procs.tcl]

# the first round's new cells and changed nets
set added {}
set changed {}
set list [open $reports/5_9_eco1_changes.tsv]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind eq "cell_added"} { lappend added $name }
  if {$kind eq "net_rerouted"} { lappend changed $name }
}
close $list
eco1_open eco1_fix_fill_

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# A changed net that the first round took over the fanout limit: a buffer
# beside its driver takes the sinks farthest from it. Nets that a pad drives
# are left as the flow built them.
set count 0
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
  set excess [expr {[sinks $net] - 7}]
  if {$excess <= 1 || $excess > 3} continue
  set source [driver $net]
  if {$source eq "NULL" || [string match sg13g2_IOPad* [[[$source getInst] getMaster] getName]]} continue
  set home [center [$source getInst]]
  set order {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend order [list [distance [center [$iterm getInst]] $home] $iterm]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] u_core/eco1_fix_fanout_$count]
  place_near $buffer $home
  lappend ::new_cells [$buffer getName]
  set copy [add_net u_core/eco1_fix_fanout_${count}_net]
  foreach item [lrange [lsort -integer -decreasing -index 0 $order] 0 [expr {$excess - 1}]] {
    set iterm [lindex $item 1]
    $iterm disconnect
    $iterm connect $copy
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $copy
  puts "ECO fix: [$buffer getName] takes $excess sinks of $name"
  incr count
}

# A new gate whose net runs far: a buf_4 beside it drives the net.
set count 0
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] || [string match sg13g2_buf_* $master] || [string match sg13g2_tie* $master]} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "" || $output eq "NULL"} continue
  set home [center $inst]
  set reach 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set reach [expr {max($reach, [distance [center [$iterm getInst]] $home])}]
  }
  if {$reach < 200 * [$block getDbUnitsPerMicron]} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] u_core/eco1_fix_drive_$count]
  place_near $buffer $home
  lappend ::new_cells [$buffer getName]
  set copy [add_net u_core/eco1_fix_drive_${count}_net]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $copy
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm X] connect $copy
  puts "ECO fix: [$buffer getName] drives [$output getName], [expr {$reach / [$block getDbUnitsPerMicron]}] um"
  incr count
}

# A new register far from its clock leaf's driver moves beside it, so that
# the leaf's wire keeps its length and its pins their slew. Its old sites
# are filled again.
set limit [expr {60 * [$block getDbUnitsPerMicron]}]
foreach name $added {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  set source [driver $leaf]
  set home [center [$source getInst]]
  if {[distance [center $inst] $home] < $limit} continue
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set gap [[$inst getMaster] getWidth]
  $inst setPlacementStatus NONE
  $inst setLocation 0 0
  set gap_x $x
  foreach master $::fill_masters {
    while {$gap >= [$master getWidth]} {
      set filler [odb::dbInst_create $block $master "$::fill_prefix[llength $::added_fillers]"]
      $filler setOrient $orient
      $filler setLocation $gap_x $y
      $filler setPlacementStatus LOCKED
      lappend ::added_fillers [$filler getName]
      lappend ::fillers $filler
      set gap_x [expr {$gap_x + [$master getWidth]}]
      set gap [expr {$gap - [$master getWidth]}]
    }
  }
  place_near $inst $home
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict unset ::start_nets [[$iterm getNet] getName] }
  }
  puts "ECO fix: $name moves beside [[$source getInst] getName]"
}

eco1_close eco1_fix

# antennas of the nets that the router moved, as in the post-route ECO stage
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas]} break
  puts "ECO fix: antenna round $round"
  detailed_route -output_drc $reports/5_9_eco1_fix_drc.rpt -output_maze $results/5_9_eco1_fix_maze.log \
    -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40
}
check_antennas -report_file $reports/5_9_eco1_fix_antennas.log

orfs_write_db $results/5_9_eco1_fix.odb
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
