# ECO 1's repair of its new and changed nets, on the slack that
# eco1_timing.tcl read from a fresh extraction of the first round's route.
# A hold endpoint below the margin gets a delay cell in front of its pin, in
# the filler sites beside it; setup has no repair here, so a setup miss on
# these nets stops the ECO.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set margin $::env(ECO_HOLD_MARGIN)
source [file join [file dirname [info script]] eco1_procs.tcl]

# endpoints of the new and changed nets, worst slack of each check
set hold {}
set setup {}
foreach mode {func shift} {
  set table [open $reports/5_9_eco1_route_$mode.tsv]
  gets $table
  while {[gets $table line] >= 0} {
    lassign [split $line "\t"] mode corner check pin slack
    if {$check eq "hold" && (![dict exists $hold $pin] || $slack < [dict get $hold $pin])} {
      dict set hold $pin $slack
    }
    if {$check eq "setup" && (![dict exists $setup $pin] || $slack < [dict get $setup $pin])} {
      dict set setup $pin $slack
    }
  }
  close $table
}
dict for {pin slack} $setup {
  if {$slack < 0} { error "ECO repair: setup of $pin misses by [expr {-$slack}] ns" }
}
set short {}
dict for {pin slack} $hold {
  if {$slack < $margin} { lappend short $pin }
}
puts "ECO repair: [llength $short] hold endpoints of new or changed nets below $margin ns"

# Nets of the ECO over Liberty's slew limit in the same timing run. The
# global router may take a changed net round the fixed wires of the hub
# (mends-eco-3: dispatcher_idle from 150 to 804 um behind a release 1.1
# gate), which no estimate from the pins foresees. The pad pins face the
# board and are left to sign-off's own reading of them.
set changed {}
set list [open $reports/5_9_eco1_changes.tsv]
gets $list
while {[gets $list line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind eq "net_rerouted"} { dict set changed $name 1 }
}
close $list
set slow_nets {}
foreach mode {func shift} {
  set in [open $reports/5_9_eco1_route_${mode}_electrical.rpt]
  set section ""
  while {[gets $in line] >= 0} {
    if {[regexp {^max (slew|fanout|capacitance)} $line -> section]} continue
    if {$section ne "slew" || ![string match *VIOLATED* $line]} continue
    set name [lindex $line 0]
    if {[string match u_pad_* $name]} continue
    set term [pin [cell [file dirname $name]] [file tail $name]]
    set net [$term getNet]
    if {$net eq "NULL"} { error "ECO repair: $name has no net" }
    if {![dict exists $changed [$net getName]]} {
      error "ECO repair: $name over its slew limit on a net that the ECO did not change"
    }
    if {[lsearch -exact $slow_nets $net] < 0} { lappend slow_nets $net }
  }
  close $in
}
puts "ECO repair: [llength $slow_nets] nets of the ECO over their slew limit"
if {![llength $short] && ![llength $slow_nets]} { exit }

# A delay cell takes about 0.4 ns at the fast corner and 1 ns at the slow
# one, so an endpoint without that setup room is left to the record.
eco1_open eco1_hold_fill_
set count 0
foreach pin $short {
  if {[dict exists $setup $pin] && [dict get $setup $pin] < 1.5} {
    error "ECO repair: $pin has hold [dict get $hold $pin] ns and only [dict get $setup $pin] ns of setup room"
  }
  set inst [cell [file dirname $pin]]
  set terminal [pin $inst [file tail $pin]]
  set net [$terminal getNet]
  set delay [add_cell sg13g2_dlygate4sd3_1 eco1_hold_$count [list [$inst getName]]]
  set delayed [add_net eco1_hold_net_$count]
  join_pin $delay A $net
  join_pin $delay X $delayed
  join_pin $inst [file tail $pin] $delayed
  puts "ECO repair: [$delay getName] in front of $pin (hold [dict get $hold $pin] ns)"
  incr count
}

# A buf_4 beside the driver of each slow net takes all its sinks.
set count 0
foreach net $slow_nets {
  set source [driver $net]
  if {$source eq "NULL"} { error "ECO repair: [$net getName] has no driver" }
  set buffer [add_cell sg13g2_buf_4 u_core/eco1_slew_$count [list [[$source getInst] getName]]]
  set copy [add_net u_core/eco1_slew_${count}_net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $copy
  }
  join_pin $buffer A $net
  join_pin $buffer X $copy
  puts "ECO repair: [$buffer getName] beside [[$source getInst] getName] drives [$net getName]"
  incr count
}
eco1_close eco1_repair

orfs_write_db $results/5_9_eco1_repair.odb
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
exec touch $results/5_9_eco1_repaired
