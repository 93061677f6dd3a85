# Switching one session between the functional and the shift constraints.
# read_sdc adds to the constraints in force and never clears them, so the
# shift constraints' test_clk, with its input and output delays, stayed in
# the functional session after a return to it: scan_in then counted from
# test_clk against core_clk's capture (setup -22.1 ns, hold -1.9 ns at a
# lane's scan_in in top-grt-9), and the written SDC of the stage carried
# test_clk on. Deleting the clock takes its delays, uncertainties and
# exceptions with it; the shift constraints' constant rst_n is lifted.
proc read_shift_sdc {} {
  read_sdc [string map {_func.sdc _shift.sdc} $::env(OLEANDER_SDC)]
  set_propagated_clock [all_clocks]
}

proc read_func_sdc {} {
  read_sdc $::env(OLEANDER_SDC)
  set stale [get_clocks -quiet test_clk]
  if {[llength $stale]} {
    delete_clock $stale
  }
  if {[llength [get_clocks -quiet test_clk]]} {
    error "read_func_sdc: test_clk still defined"
  }
  catch {unset_case_analysis [get_ports rst_n]}
  set_propagated_clock [all_clocks]
}
