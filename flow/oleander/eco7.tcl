# Post-route ECO, round seven, on the sixth round's extracted chip.
#
# Read with sign-off's corner scaling on the sixth round's extraction (run
# top-eco6-probe1 in runs/top_eco.rst), that chip meets hold and keeps only
# clock-net pins over the slew limit, but misses setup by 0.18 ns at the
# hub's bank_req_addr[60]: on its path a nor3_2 drives 223 fF at 2.2 ns of
# slew and a nand3_1 111 fF at 1.8 ns (2.3 ns of delay), both the largest
# of their families. One short (Metal5, by the hub) is left.
# This round puts a buffer right behind each gate on the paths with under
# 0.1 ns of setup slack that drives over 80 fF at over 1 ns of slew and
# cannot grow, keeping the wire's global route (eco_buffer_after,
# eco_restore_guides), and routes the shorted nets again. Such a buffer's
# effect cannot be read in the session (its net carries no extracted
# wire, and the gate still sees its old one); the next extraction reads it.
source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here eco_size.tcl]

set shorted [eco_round_open]
set blockages [eco_block_srams]
eco_round_route

# Gates on the near-critical paths that drive a slow, loaded net and have
# no larger size: read from the timer's path report at the slow corner.
set report $::env(REPORTS_DIR)/5_9_eco_setup_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
  -slack_max 0.1 -fields {cap slew fanout} -digits 3 > $report
set file [open $report]
set candidates {}
set stages 0
while {[gets $file line] >= 0} {
  if {![regexp {^\s+\d+\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)} \
        $line -> cap slew delay time inst pin cell]} continue
  incr stages
  if {$cap < 0.08 || $slew < 1.0 || ![string match sg13g2_* $cell]} continue
  set family [eco_family $cell]
  set at [lsearch -exact $family $cell]
  if {[string match sg13g2_buf_* $cell] || ($at >= 0 && $at < [llength $family] - 1)} continue
  set db [sta::sta_to_db_inst [sta::find_instance $inst]]
  if {[$db getName] ni $candidates} { lappend candidates [$db getName] }
}
close $file
if {$stages == 0} { error "ECO: no path stage read from $report" }
foreach name $candidates {
  set cell [eco_buffer_after $name]
  puts "ECO: $cell behind $name"
}
puts "ECO: [llength $candidates] buffers behind slow gates on the near-critical paths"
eco_summary setup

# hold and shift hold as in the sixth round
eco_hold_delays func
eco_summary after
eco_shift_hold shift

eco_finish $shorted 1
