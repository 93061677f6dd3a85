# Worst path of each compared port, as a JSON report for scripts/handoff.py

# The model is written without derates or driving cells, so these paths are
# taken the same way: no derate, no uncertainty, and each port's external
# delay set to 0 on its clock.
proc handoff_paths {list stem} {
  unset_timing_derate
  set_clock_uncertainty 0 [all_clocks]

  set file [open $list]
  set lines [split [read $file] "\n"]
  close $file

  set count 0
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    lassign [split $line "\t"] interface port clock check
    set pin [get_ports -quiet $port]
    if {[llength $pin] != 1} { error "no single port $port" }
    set clocks [get_clocks -quiet $clock]
    if {[llength $clocks] != 1} { error "no clock $clock" }

    set report ${stem}_[string map {[ _ ] {}} $port]_$check.json
    switch $check {
      clock_to_out {
        set_output_delay 0 -clock $clocks $pin
        report_checks -from $clocks -to $pin -path_delay max -format json > $report
      }
      setup {
        set_input_delay 0 -clock $clocks $pin
        report_checks -from $pin -to $clocks -path_delay max -format json > $report
      }
      hold {
        set_input_delay 0 -clock $clocks $pin
        report_checks -from $pin -to $clocks -path_delay min -format json > $report
      }
      default { error "$list: unknown check $check" }
    }
    incr count
  }
  if {!$count} { error "$list has no comparison" }
}
