# Post-route ECO, round nine, on the eighth round's extracted chip.
#
# Whole sign-off of the eighth round's chip (top-eco8-1) met setup and hold
# at every mode and corner; its electrical misses are two pins of one clock
# net, clknet_7_47_0 of the core tree, whose buf_16 drives four leaves 400
# to 820 um away (3.03 ns of slew at clkbuf_leaf_79's input), and its clock
# misses three bank 3 register clock pins at 160 ps (typical). This round
# puts a buf_16 halfway to the four far leaves, a buffer by each group of
# register clock pins still over 0.185 ns at the slow corner (sign-off's
# 150 ps at the typical one), and delay cells at hold endpoints left under
# 0.02 ns. The new clock nets read as pins alone in this session, so their
# effect on skew is read only after extraction.
#
# Tried once (top-eco9-try1) and stopped before routing: with the repeater
# the hub registers under the far leaves are clocked earlier in the session
# (the new nets read without wires), and setup into them read -1.477 ns
# (bank_req_wdata[231])
# against +0.108 ns before; the earlier rounds' data paths and delay cells
# were sized against that late clock. The chip stays at eco8.
source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here eco_size.tcl]

eco_load 1
eco_summary before
set groups [eco_clock_slew_groups 0.185 40]
set blockages [eco_block_srams]
eco_round_route

# the far leaves of clknet_7_47_0: every load more than 300 um from its driver
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet {clknet_7_47_0_u_core\/clk_regs}]
if {$net eq "NULL"} { error "ECO: no net clknet_7_47_0" }
set driver ""
foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
lassign [$driver getAvgXY] found dx dy
set far {}
set sx 0.0
set sy 0.0
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  if {abs($x - $dx) + abs($y - $dy) < 300 * $dbu} continue
  lappend far [sta::find_pin [$iterm getName]]
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
if {[llength $far] < 2} { error "ECO: clknet_7_47_0 has [llength $far] far loads" }
set n [llength $far]
set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $far -location [list $x $y] \
  -buffer_name eco9_clk_repeater -net_name eco9_clk_repeater_net
puts [format "ECO: buf_16 at %.1f %.1f um before %d far leaves of clknet_7_47_0" $x $y $n]

eco_clock_slew_buffers $groups sg13g2_buf_8
eco_summary design

eco_hold_delays func * 0.02
eco_summary after
eco_shift_hold shift 0.02

eco_finish {} 0
