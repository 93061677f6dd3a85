# ECO 1: STATUS.FILL_END and CTRL.FILL_IRQ_EN on release 1.1's routed chip.
# Release 1.1's cells stay where they are. The new cells take the sites of
# the filler cells nearest to the logic that they join, and only the nets
# whose pins change are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_eco1_in.odb 5_9_eco1_in.sdc
set ::clock_tree_built 1
source $::env(OLEANDER_SDC)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

source [file join [file dirname [info script]] eco1_procs.tcl]
file delete $reports/5_9_eco1_changes.tsv
eco1_open eco1_fill_

# release 1.1 nets that the change reads
set spi u_core/u_spi_regs
set clocks u_core/u_clock_reset
set write_ctrl_n [wire $spi/_0455_]
set write_status_n [wire $spi/_0338_]
set wdata6_n [wire $spi/_0501_]
set addr_low_ctrl [wire $spi/_0454_]
set addr_low_status [wire $spi/_0337_]
set read_strobe_n [wire $spi/_0485_]
set addr_high_n [wire $spi/_0331_]
set rsp_byte6_next_old [pin_net $spi/rsp_byte\[6\]\$_DFFE_PN0P_ D]
set irq_next_old [pin_net $spi/irq\$_DFF_PN0_ D]
set irq_en [wire $spi/irq_en]
set wdata6 [wire $spi/wdata\[6\]]
set tdm_reset_start [wire u_core/tdm_reset_start]
set tdm_hold_n [wire $clocks/_061_]
set tdm_fill_done [wire u_core/tdm_fill_done]
set tdm_clear_n [pin_net $clocks/u_tdm_sync/u_sync/meta\$_DFF_PN0_ RESET_B]
set test_mode [pin_net $clocks/u_tdm_crossing_sync/_4_ A]
set chip_reset [pin_net $clocks/u_tdm_crossing_sync/_6_ A]
set core_reset [pin_net $spi/irq_en\$_DFFE_PN0P_ RESET_B]
set scan_enable [pin_net $spi/irq_en\$_DFFE_PN0P_ SCE]
set core_leaf [pin_net $spi/irq_en\$_DFFE_PN0P_ CLK]

# fill end crossing reset: rst_n and a TDM reset, bypassed in test mode
set sync u_core/u_clock_reset/u_fill_crossing_sync
set anchor $clocks/u_tdm_crossing_sync/u_sync/meta\$_DFF_PN0_
set tie [add_cell sg13g2_tiehi $sync/u_sync/tie_high [list $anchor]]
set meta [add_cell sg13g2_sdfrbpq_1 $sync/u_sync/meta\$_DFF_PN0_ [list $anchor]]
set released [add_cell sg13g2_sdfrbpq_1 $sync/u_sync/sync_out\$_DFF_PN0_ [list $anchor]]
set bypass [add_cell sg13g2_mux2_1 $sync/bypass [list $anchor]]
join_pin $tie L_HI [add_net $sync/u_sync/high]
join_pin $meta D [wire $sync/u_sync/high]
join_pin $meta RESET_B $tdm_clear_n
join_pin $meta Q [add_net $sync/u_sync/meta]
join_pin $released D [wire $sync/u_sync/meta]
join_pin $released RESET_B $tdm_clear_n
join_pin $released Q [add_net $sync/released]
join_pin $bypass A0 [wire $sync/released]
join_pin $bypass A1 [tree_copy $chip_reset [center $bypass]]
join_pin $bypass S $test_mode
set fill_crossing_rst_n [add_net u_core/fill_crossing_rst_n]
join_pin $bypass X $fill_crossing_rst_n

# fill end synchronizer and edge
set anchors [list $spi/irq_en\$_DFFE_PN0P_ $spi/tdm_reset_start\$_DFF_PN0_]
set seen_meta [add_cell sg13g2_sdfrbpq_1 $spi/u_fill_end_sync/meta\$_DFF_PN0_ $anchors]
set seen [add_cell sg13g2_sdfrbpq_1 $spi/u_fill_end_sync/sync_out\$_DFF_PN0_ $anchors]
set last [add_cell sg13g2_sdfrbpq_1 $spi/fill_end_last\$_DFF_PN0_ $anchors]
join_pin $seen_meta D $tdm_fill_done
join_pin $seen_meta Q [add_net $spi/u_fill_end_sync/meta]
join_pin $seen D [wire $spi/u_fill_end_sync/meta]
join_pin $seen Q [add_net $spi/fill_end_seen]
join_pin $last D [wire $spi/fill_end_seen]
join_pin $last Q [add_net $spi/fill_end_last]
foreach flop [list $seen_meta $seen $last] {
  join_pin $flop RESET_B $fill_crossing_rst_n
}

# STATUS bit 6: a TDM reset's clear, then the fill end, then a write of 1
set fill_end [add_cell sg13g2_sdfrbpq_1 $spi/fill_end\$_DFFE_PN0P_ $anchors]
set fill_end_q [add_net $spi/fill_end]
join_pin $fill_end Q $fill_end_q
set event [add_cell sg13g2_nor2b_1 $spi/fill_end_event_gate [list $spi/fill_end_last\$_DFF_PN0_]]
join_pin $event A [wire $spi/fill_end_last]
join_pin $event B_N [wire $spi/fill_end_seen]
join_pin $event Y [add_net $spi/fill_end_event]
set keep [add_cell sg13g2_o21ai_1 $spi/fill_end_keep_n_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $keep A1 $write_status_n
join_pin $keep A2 $wdata6_n
join_pin $keep B1 $fill_end_q
join_pin $keep Y [add_net $spi/fill_end_keep_n]
set idle [add_cell sg13g2_nor2b_1 $spi/fill_end_idle_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $idle A [wire $spi/fill_end_event]
join_pin $idle B_N [wire $spi/fill_end_keep_n]
join_pin $idle Y [add_net $spi/fill_end_idle]
set held [add_cell sg13g2_nor2_1 $spi/fill_end_held_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $held A $tdm_reset_start
join_pin $held B [wire $spi/fill_end_idle]
join_pin $held Y [add_net $spi/fill_end_held]
set next [add_cell sg13g2_and2_1 $spi/fill_end_next_gate [list $spi/fill_end\$_DFFE_PN0P_]]
join_pin $next A $tdm_hold_n
join_pin $next B [wire $spi/fill_end_held]
join_pin $next X [add_net $spi/fill_end_next]
join_pin $fill_end D [wire $spi/fill_end_next]
join_pin $fill_end RESET_B [tree_copy $core_reset [center $fill_end]]

# CTRL bit 6
set irq_enable [add_cell sg13g2_sdfrbpq_1 $spi/fill_irq_en\$_DFFE_PN0P_ [list $spi/irq_en\$_DFFE_PN0P_]]
set irq_enable_q [add_net $spi/fill_irq_en]
join_pin $irq_enable Q $irq_enable_q
set irq_enable_mux [add_cell sg13g2_mux2_1 $spi/fill_irq_en_next_gate [list $spi/fill_irq_en\$_DFFE_PN0P_]]
join_pin $irq_enable_mux A0 $wdata6
join_pin $irq_enable_mux A1 $irq_enable_q
join_pin $irq_enable_mux S $write_ctrl_n
join_pin $irq_enable_mux X [add_net $spi/fill_irq_en_next]
join_pin $irq_enable D [wire $spi/fill_irq_en_next]
join_pin $irq_enable RESET_B [tree_copy $core_reset [center $irq_enable]]

# irq: FILL_END with both enables
set fill_irq [add_cell sg13g2_nand3_1 $spi/fill_irq_n_gate [list $spi/irq\$_DFF_PN0_]]
join_pin $fill_irq A $irq_en
join_pin $fill_irq B $irq_enable_q
join_pin $fill_irq C $fill_end_q
join_pin $fill_irq Y [add_net $spi/fill_irq_n]
set irq_next [add_cell sg13g2_nand2b_1 $spi/irq_next_gate [list $spi/irq\$_DFF_PN0_]]
join_pin $irq_next A_N $irq_next_old
join_pin $irq_next B [wire $spi/fill_irq_n]
join_pin $irq_next Y [add_net $spi/irq_next]
join_pin $spi/irq\$_DFF_PN0_ D [wire $spi/irq_next]

# read of bits 6 of CTRL and STATUS, added to the answer byte
set select [add_cell sg13g2_a22oi_1 $spi/fill_read_n_gate [list $spi/rsp_byte\[6\]\$_DFFE_PN0P_]]
join_pin $select A1 $addr_low_ctrl
join_pin $select A2 $irq_enable_q
join_pin $select B1 $addr_low_status
join_pin $select B2 $fill_end_q
join_pin $select Y [add_net $spi/fill_read_n]
set read [add_cell sg13g2_nor3_1 $spi/fill_read_gate [list $spi/rsp_byte\[6\]\$_DFFE_PN0P_]]
join_pin $read A [wire $spi/fill_read_n]
join_pin $read B $read_strobe_n
join_pin $read C $addr_high_n
join_pin $read Y [add_net $spi/fill_read]
set answer [add_cell sg13g2_or2_1 $spi/rsp_byte6_next_gate [list $spi/rsp_byte\[6\]\$_DFFE_PN0P_]]
join_pin $answer A $rsp_byte6_next_old
join_pin $answer B [wire $spi/fill_read]
join_pin $answer X [add_net $spi/rsp_byte6_next]
join_pin $spi/rsp_byte\[6\]\$_DFFE_PN0P_ D [wire $spi/rsp_byte6_next]

# clock, scan enable and the nearest chain for the new flops
set flops [list $meta $released $seen_meta $seen $last $fill_end $irq_enable]
foreach flop $flops {
  join_pin $flop CLK [tree_copy $core_leaf [center $flop] clock]
  join_pin $flop SCE [tree_copy $scan_enable [center $flop]]
}

# Each group joins the chain after the nearest flop on the core clock whose
# successor is on the core clock too. The successor's scan input net, with
# any shift hold delay on it, moves to the group's first flop.
set order_in [open $results/5_9_scan_order_in.txt]
set order_lines [split [string trimright [read $order_in] "\n"] "\n"]
close $order_in

proc core_clocked {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { return 0 }
  set clock [[$inst findITerm CLK] getNet]
  return [expr {$clock ne "NULL" && [string match {clknet_leaf_*_u_core*/clk_regs} [$clock getName]]}]
}

proc stitch {group} {
  lassign [center [lindex $group 0]] px py
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $::order_lines] - 1} {incr index} {
    lassign [lindex $::order_lines $index] kind name edge
    lassign [lindex $::order_lines [expr {$index + 1}]] next_kind next_name next_edge
    if {$kind ne "flop" || $next_kind ne "flop" || $edge ne "rise" || $next_edge ne "rise"} continue
    if {![core_clocked $name] || ![core_clocked $next_name]} continue
    lassign [center [cell $name]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} { error "ECO: no chain position for [[lindex $group 0] getName]" }
  set after [lindex [lindex $::order_lines $best] 1]
  set before [lindex [lindex $::order_lines [expr {$best + 1}]] 1]
  set scan_in [pin_net $before SCD]
  join_pin [lindex $group 0] SCD $scan_in
  for {set index 1} {$index < [llength $group]} {incr index} {
    join_pin [lindex $group $index] SCD [pin_net [lindex $group [expr {$index - 1}]] Q]
  }
  join_pin $before SCD [pin_net [lindex $group end] Q]
  puts "ECO: [llength $group] flops join the chain between $after and $before"

  # scan order: the group after its place, and the chain one longer for each
  set lines [lrange $::order_lines 0 $best]
  foreach flop $group { lappend lines "flop [$flop getName] rise" }
  lappend lines {*}[lrange $::order_lines [expr {$best + 1}] end]
  for {set index $best} {$index >= 0} {incr index -1} {
    set line [lindex $lines $index]
    if {[lindex $line 0] eq "chain"} {
      lset lines $index 4 [expr {[lindex $line 4] + [llength $group]}]
      break
    }
  }
  set ::order_lines $lines
}

stitch [list $meta $released]
stitch [list $seen_meta $seen $last $fill_end $irq_enable]
set order_out [open $reports/scan_order.txt w]
puts $order_out [join $order_lines "\n"]
close $order_out

eco1_close eco1
orfs_write_db $results/5_9_eco1_route.odb
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
