# ECO 1's timing: one mode at the slow and fast corners, on a fresh
# extraction of the routed database, as sign-off reads it. The ECO stage's
# own figures come from here and never from the session that made the
# edits, whose new and changed nets had no parasitics (runs/eco1.rst).
source [file join [file dirname [info script]] eco_timing.tcl]

set mode $::env(ECO1_MODE)
set out $::env(ECO1_OUT)
read_db $::env(ECO1_ODB)
set_thread_count $::env(ECO1_THREADS)
if {$mode eq "func"} {
  eco_timing_extract $::env(ECO1_SPEF)
}
eco_timing_load {slow typ fast} $mode $::env(ECO1_SPEF)

# worst paths at each corner
set summary [open $out.rpt w]
foreach {side corner check} {max slow setup min fast hold max typ setup min typ hold} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
  puts $summary [format "%s %s %s worst %.4f ns" $mode $corner $check [expr {[$path slack] * 1e9}]]
}
close $summary
report_checks -path_delay max -corner slow -digits 4 -fields {slew cap input_pins} >> $out.rpt
report_checks -path_delay min -corner fast -digits 4 -fields {slew cap input_pins} >> $out.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${out}_electrical.rpt

# endpoints of the new and changed nets and cells, with their slack
set block [ord::get_db_block]
set names {}
set changes [open $::env(ECO1_CHANGES)]
gets $changes
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] kind name
  dict set names $kind $name 1
}
close $changes

set touched [open $out.tsv w]
puts $touched "mode\tcorner\tcheck\tpin\tslack_ns"
foreach inst [$block getInsts] {
  set cell_name [$inst getName]
  set new [dict exists $names cell_added $cell_name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {!$new && ![dict exists $names net_rerouted [$net getName]]} continue
    set pin [get_pins -quiet "$cell_name/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    foreach {side corner check} {max slow setup min fast hold max typ setup min typ hold} {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
      if {$path eq ""} continue
      puts $touched [format "%s\t%s\t%s\t%s\t%.4f" $mode $corner $check [get_full_name $pin] [expr {[$path slack] * 1e9}]]
    }
  }
}
close $touched
