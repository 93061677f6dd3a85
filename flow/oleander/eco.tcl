# Post-route ECO: clock gate outputs, test clock balance, scan chain 3, slew, capacitance, setup and hold
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
eco_load
eco_summary before
eco_snapshot

# Each bank's clock gate sits by the hub and drove a 1.5 mm wire to its
# bank's tree with a slew of 3.8 ns. A buffer beside the gate drives it now.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach inst [$block getInsts] {
  if {![string match "*gen_bank*u_gate/u_cell" [$inst getName]]} continue
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [get_pins "[$inst getName]/GCLK"]] \
    -location [list [expr {$x / double($dbu) + 12.0}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_gclk_buf_$count -net_name eco_gclk_$count
  incr count
}
puts "ECO: $count clock gate outputs buffered"

# In shift, test_clk reached the host, TDM and SPI registers about 2 ns
# before the core's, so their port registers missed the skew limit. Three
# delay gates on each mux's test input add 1.8 ns at the slow corner and
# 0.8 ns at the fast one, in line with the core tree. The functional
# clocks take the other mux input and don't see them.
foreach domain {host tdm spi} {
  set mux [$block findInst "u_core/u_clock_reset/u_${domain}_clk_mux/u_cell"]
  if {$mux eq "NULL"} { error "no clock mux for $domain" }
  lassign [$mux getLocation] x y
  set load [get_pins "[$mux getName]/A1"]
  for {set stage 0} {$stage < 3} {incr stage} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $load \
      -location [list [expr {$x / double($dbu) - 6.0 * ($stage + 1)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_test_delay_${domain}_$stage -net_name eco_test_clk_${domain}_$stage
  }
}

# Chain 3 began on the SPI slave's falling-edge shift register, which
# captures half a period after the tester's rising edge and left no room for
# the 18 ns input budget. The last rising-edge SPI register of chain 2 moves
# to the head of chain 3: it takes scan_in[3] and feeds the old first stage.
set first [$block findInst {u_core/u_spi_slave/shift_out\[3\]$_DFF_NN0_}]
set moved [$block findInst {u_core/u_spi_slave/phase\[0\]$_DFF_PN1_}]
set lockup [$block findInst scan_lockup_2_2]
foreach inst [list $first $moved $lockup] {
  if {$inst eq "NULL"} { error "scan chain 3 head: an expected register is missing" }
}
set into_moved [[$moved findITerm SCD] getNet]
set into_lockup [[$lockup findITerm D] getNet]
set into_first [[$first findITerm SCD] getNet]
# through repair buffers back to the scan_in[3] pad
proc eco_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf*" [[$inst getMaster] getName]]} { return [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
if {[eco_source $into_first] ne "u_pad_scan_in_3"} {
  error "chain 3 does not start at [$first getName] from the scan_in\[3\] pad"
}
[$lockup findITerm D] disconnect
[$lockup findITerm D] connect $into_moved
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $into_first
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $into_lockup
puts "ECO: [$moved getName] moved to the head of scan chain 3"

# the chain order that the scan shift simulation holds the netlist to
set moved_line "flop u_core/u_spi_slave/phase\[0\]\$_DFF_PN1_ rise"
set file [open $::env(RESULTS_DIR)/5_9_scan_order_in.txt]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
if {[llength [lsearch -all -exact $lines $moved_line]] != 1} { error "scan order: no single line '$moved_line'" }
set order {}
foreach line $lines {
  if {$line eq $moved_line} continue
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> k in out length]} {
    if {$k == 2} { set line "chain 2 $in $out [expr {$length - 1}]" }
    if {$k == 3} {
      lappend order "chain 3 $in $out [expr {$length + 1}]" $moved_line
      continue
    }
  }
  lappend order $line
}
set file [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $file [join $order "\n"]
close $file

# Registers keep their size. A resized flop takes every net on it into
# routing again, and many hold an unused reset pin through a tie cell that
# stands hundreds of um away: rerouting those nets stalled detailed routing.
set_dont_use [get_lib_cells */sg13g2_sdfrb*]

# test_mode is constant in the functional SDC, which hid its net from
# repair: it reached the clock muxes' selects and the reset bypasses with a
# slew of 4.7 ns. Free here, it is buffered like any other net.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]

# Without estimates the resizer can only resize: every buffering move fails
# (RSZ-0075) on extracted wires, and a net that the ECO rebuilt has no
# parasitics at all, so the bank registers' clock still read 4 ns late. Setup
# and hold are therefore repaired on placement estimates, which see the new
# gate buffers and still see the long crossings between the hub, the banks
# and the lanes.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20
eco_hold shift

eco_finish
