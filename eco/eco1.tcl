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

# queries; the database keeps a bus bit's brackets escaped
proc cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} { error "ECO: no cell $name" }
  return $inst
}

proc wire {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} { error "ECO: no net $name" }
  return $net
}

proc pin {inst name} {
  if {![string match _*_p_odb__dbInst $inst]} {
    set inst [cell $inst]
  }
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $name" }
  return $iterm
}

proc pin_net {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} { error "ECO: [$inst getName]/$name is not connected" }
  return $net
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} { incr count }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Where a net is one of a buffer tree's copies, the copy nearest to a point
# that can take one more sink, since IHP's fanout limit of 8 holds on every
# net, clocks too. The tree is walked up from the net to the first driver
# that is not a buffer, then down through every buffer. A copy that drives
# no buffer is taken first. A clock takes only such copies whose every sink
# is a register's clock pin, so that no lane pin's own leg gets a new sink.
proc tree_copy {net point {kind signal}} {
  set root $net
  while 1 {
    set source [driver $root]
    if {$source eq "NULL"} break
    set master [[$source getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} break
    set root [pin_net [$source getInst] A]
  }
  set copies [list $root]
  set best {}
  for {set index 0} {$index < [llength $copies]} {incr index} {
    set copy [lindex $copies $index]
    set leaf 1
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        # the tree builder's dummy loads drive nothing
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} { lappend copies $output }
        set leaf 0
      } elseif {$kind eq "clock" && !([string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set leaf 0
      }
    }
    if {[sinks $copy] >= 8 || ($kind eq "clock" && !$leaf)} continue
    set source [driver $copy]
    if {$source eq "NULL"} continue
    lassign [center [$source getInst]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    lappend best [list [expr {!$leaf}] $distance $copy]
  }
  if {$best eq {}} { error "ECO: no copy of [$net getName] with room for a sink" }
  return [lindex [lsort -integer -index 0 [lsort -integer -index 1 $best]] 0 2]
}

# release 1.1 as it stands: every cell locked, and each net's pins recorded
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend items "port:[$bterm getName]" }
  return [lsort $items]
}

set start_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_nets [$net getName] [net_signature $net]
}

# The global router follows every netlist change from here, and routes the
# nets that lose their wires at the end. The pad ring is closed to it up to
# 25 um short of the pads' inner edge, as in the post-route ECO stage,
# because the pads' supply rings cost it no capacity.
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set depth 295
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  foreach box [list [list 0 0 $depth $height] [list [expr {$width - $depth}] 0 $width $height] \
                   [list 0 0 $width $depth] [list 0 [expr {$height - $depth}] $width $height]] {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
  }
}
global_route -start_incremental

# placement in filler sites
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend fill_masters [[ord::get_db] findMaster $name]
}
set removed_fillers {}
set added_fillers {}
set new_cells {}

# The nearest run of abutting fillers in one row that is wide enough takes
# the cell at its left end. The fillers under it are removed, and the rest
# of the run's last one is filled again.
proc place_near {inst point} {
  set width [[$inst getMaster] getWidth]
  lassign $point px py
  set order {}
  foreach filler $::fillers {
    lassign [$filler getLocation] x y
    lappend order [list [expr {abs($x - $px) + abs($y - $py)}] $filler]
  }
  foreach item [lsort -integer -index 0 $order] {
    set first [lindex $item 1]
    lassign [$first getLocation] x y
    set run [list $first]
    set reach [expr {$x + [[$first getMaster] getWidth]}]
    while {$reach - $x < $width} {
      set next ""
      foreach filler $::fillers {
        lassign [$filler getLocation] fx fy
        if {$fy == $y && $fx == $reach} { set next $filler; break }
      }
      if {$next eq ""} break
      lappend run $next
      set reach [expr {$reach + [[$next getMaster] getWidth]}]
    }
    if {$reach - $x < $width} continue

    set orient [$first getOrient]
    foreach filler $run {
      lappend ::removed_fillers [$filler getName]
      set ::fillers [lsearch -all -inline -not -exact $::fillers $filler]
      odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set gap_x [expr {$x + $width}]
    set gap [expr {$reach - $gap_x}]
    foreach master $::fill_masters {
      while {$gap >= [$master getWidth]} {
        set name "eco1_fill_[llength $::added_fillers]"
        set filler [odb::dbInst_create $::block $master $name]
        $filler setOrient $orient
        $filler setLocation $gap_x $y
        $filler setPlacementStatus LOCKED
        lappend ::added_fillers $name
        lappend ::fillers $filler
        set gap_x [expr {$gap_x + [$master getWidth]}]
        set gap [expr {$gap - [$master getWidth]}]
      }
    }
    if {$gap != 0} { error "ECO: a gap of $gap dbu beside [$inst getName] that no filler fits" }
    return
  }
  error "ECO: no filler run for [$inst getName]"
}

# A new cell, placed by the cells whose pins it joins
proc add_cell {master name anchors} {
  set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "ECO: cell $name could not be made" }
  set xs {}
  set ys {}
  foreach anchor $anchors {
    lassign [center [cell $anchor]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  place_near $cell [list $x $y]
  lappend ::new_cells $name
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "ECO: net $name could not be made" }
  return $net
}

proc join_pin {inst name net} {
  set iterm [pin $inst $name]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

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

# supplies, and the placement as it now stands
global_connect
check_placement -verbose

# nets whose pins changed lose their wires
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted $name
}
puts "ECO: [llength $new_cells] cells added, [llength $removed_fillers] fillers removed,\
  [llength $added_fillers] fillers added, [llength $rerouted] nets to route"
global_route -end_incremental -congestion_iterations 10

# detailed route of those nets; the router keeps every other wire
detailed_route -output_drc $reports/5_9_eco1_drc.rpt -output_maze $results/5_9_eco1_maze.log \
  -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40
check_antennas -report_file $reports/5_9_eco1_antennas.log

# release 1.1's cells back to their own status
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [dict get $start_cells $name]
  } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# what changed, for the record and the frozen table
set changes [open $reports/5_9_eco1_changes.tsv w]
puts $changes "kind\tname"
foreach name $new_cells { puts $changes "cell_added\t$name" }
foreach name $added_fillers { puts $changes "filler_added\t$name" }
foreach name $removed_fillers { puts $changes "filler_removed\t$name" }
foreach name $rerouted { puts $changes "net_rerouted\t$name" }
close $changes

orfs_write_db $results/5_9_eco1_route.odb
orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
