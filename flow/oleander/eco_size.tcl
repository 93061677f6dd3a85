# Sizing and balancing steps of the post-route ECO stage and the clock tree
source [file join [file dirname [info script]] sdc_modes.tcl]

# Output pin capacitance limits of the slow Liberty's cells, with the
# library's default where a cell gives none: dict cell -> pF
proc eco_cap_limits {lib} {
  set file [open $lib]
  set default 0.0
  set limits {}
  set cell ""
  set direction ""
  set limit ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.]+)} $line -> value]} { set default $value }
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
      set direction ""
      set limit ""
      continue
    }
    if {[regexp {^\s*pin\s*\(} $line]} {
      set direction ""
      set limit ""
      continue
    }
    if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> value]} { set direction $value }
    if {[regexp {^\s*max_capacitance\s*:\s*([0-9.]+)} $line -> value]} { set limit $value }
    if {$cell ne "" && $direction eq "output" && $limit ne "" && ![dict exists $limits $cell]} {
      dict set limits $cell $limit
    }
  }
  close $file
  if {$default == 0.0 || [dict size $limits] == 0} { error "eco_cap_limits: no limits read from $lib" }
  return [list $default $limits]
}

# The sizes of a cell's family (same name up to the drive suffix), smallest
# area first, without the cells that the flow or this round bars.
proc eco_family {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base]} { return {} }
  set sizes {}
  foreach cell [get_lib_cells */${base}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]_\[0-9\]+\$" $name]} continue
    if {[get_property $cell dont_use]} continue
    lappend sizes [list $name [get_property $cell area]]
  }
  return [lmap item [lsort -real -index 1 -unique $sizes] { lindex $item 0 }]
}

# Drivers whose net is over its limits at the slow corner, or within the
# margin of them: capacitance above margin times the driver's limit, a load
# pin's slew above margin times the library's 2.5074 ns, or a register clock
# pin's slew above clock_slew ns (sign-off's 150 ps at the typical corner is
# about 0.2 ns at the slow one). Returns a dict driver instance -> reason.
proc eco_electrical_offenders {limits margin clock_slew} {
  lassign $limits default caps
  set block [ord::get_db_block]
  set offenders {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm; break }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master]} continue
    # a tie cell's net is constant: it has no slew, and sign-off leaves it out
    if {[string match sg13g2_tie* $master]} continue
    # a pad's net crosses the closed margins: it keeps its route
    set pad 0
    foreach iterm [$net getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} { set pad 1 }
    }
    if {$pad || [llength [$net getBTerms]]} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} continue
    set cap [expr {[$sta_net capacitance [lindex [sta::scenes] 0] max] * 1e12}]
    set limit [expr {[dict exists $caps $master] ? [dict get $caps $master] : $default}]
    set reason ""
    if {$cap > $margin * $limit} { set reason [format "cap %.0f fF of %.0f" [expr {$cap * 1000}] [expr {$limit * 1000}]] }
    if {$reason eq ""} {
      foreach iterm [$net getITerms] {
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew eq ""} continue
        if {$slew > $margin * 2.5074} { set reason [format "slew %.2f ns at %s" $slew [$iterm getName]]; break }
        if {[[$iterm getMTerm] getName] eq "CLK" && $slew > $clock_slew} {
          set reason [format "clock slew %.3f ns at %s" $slew [$iterm getName]]
          break
        }
      }
    }
    if {$reason ne ""} { dict set offenders [$inst getName] $reason }
  }
  return $offenders
}

# Each offender takes the next larger size of its family, pass by pass,
# until none is left or none can grow. A register, a delay cell or a gate
# whose family has no larger size gets a buffer right behind it instead
# (eco_buffer_after), and is not looked at again: its net keeps its
# extracted wire in this session while the buffer's reads as pins alone, so
# both read wrong until the routes are extracted again. Registers are not
# resized, since a resized register's clock, scan and reset nets would be
# routed again. A clock net's driver is only resized, and so is a buffer of
# the largest size, behind which another buffer would only add its delay.
# Returns the offenders that nothing cleared.
proc eco_size_electrical {limits margin clock_slew passes report {violators 0}} {
  global eco_size_done
  if {![info exists eco_size_done]} { set eco_size_done {} }
  set file [open $report w]
  set left {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set offenders [eco_electrical_offenders $limits $margin $clock_slew]
    if {$violators} {
      dict for {name reason} [eco_violating_drivers [file rootname $report]_$pass.rpt] {
        if {![dict exists $offenders $name]} { dict set offenders $name $reason }
      }
    }
    foreach name $eco_size_done { dict unset offenders $name }
    # drivers of clock nets: only resized, a buffer would change the tree
    set clock_drivers {}
    foreach net [sta::find_all_clk_nets] {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set clock_drivers [[$iterm getInst] getName] 1 }
      }
    }
    puts "ECO: sizing pass $pass, [dict size $offenders] drivers over the limits"
    puts $file "pass $pass: [dict size $offenders] drivers"
    if {[dict size $offenders] == 0} break
    set left {}
    set changed 0
    dict for {name reason} $offenders {
      if {[string match net:* $name]} {
        # a macro's output: a buffer by its pin
        set ::eco_buffer_net [string range $name 4 end]
        set macro [dict get $::eco_macro_driver $::eco_buffer_net]
        set cell [eco_buffer_after $macro]
        unset ::eco_buffer_net
        lappend eco_size_done $name
        puts $file "  $macro ($name): $reason; $cell behind it"
        incr changed
        continue
      }
      set inst [sta::find_instance $name]
      if {$inst eq "NULL" || $inst eq ""} { error "eco_size_electrical: no instance $name" }
      set master [get_property $inst ref_name]
      set family [eco_family $master]
      set at [lsearch -exact $family $master]
      set clock [expr {[string match "clock slew*" $reason] || [dict exists $clock_drivers $name]}]
      set largest [expr {$at < 0 || $at == [llength $family] - 1}]
      # a buffer behind the largest buffer would only add its delay
      if {!$clock && ([string match sg13g2_sdfrb* $master] || ($largest && ![string match sg13g2_buf_* $master]))} {
        set cell [eco_buffer_after $name]
        lappend eco_size_done $name
        puts $file "  $name $master: $reason; $cell behind it"
        incr changed
        continue
      }
      if {$at < 0 || $at == [llength $family] - 1} {
        lappend left "$name $master: $reason"
        continue
      }
      set bigger [lindex $family [expr {$at + 1}]]
      replace_cell $inst [lindex [get_lib_cells */$bigger] 0]
      puts $file "  $name $master -> $bigger: $reason"
      incr changed
    }
    if {$changed == 0} break
  }
  foreach item $left { puts $file "  left: $item" }
  close $file
  puts "ECO: [llength $left] drivers left over the limits ($report)"
  return $left
}

# A buffer beside a driver, taking over all its loads: the driver's own net
# becomes a short stub, and the buffer drives the wire; a buf_8 over 0.5 pF
# of load, a buf_4 below. Returns the buffer's cell.
proc eco_buffer_after {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_buffer_after: no instance $name" }
  set loads {}
  set cap 0.0
  set driver_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$inst getMaster] isBlock]} {
      # a macro's output: the buffer goes by the pin whose net the caller
      # names (::eco_buffer_net)
      if {[info exists ::eco_buffer_net] && [[$iterm getNet] getName] ne $::eco_buffer_net} continue
      set driver_box [$iterm getBBox]
    }
    set net [$iterm getNet]
    set cap [expr {[[sta::find_net [$net getName]] capacitance [lindex [sta::scenes] 0] max] * 1e12}]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { lappend loads [sta::find_pin [$other getName]] }
    }
  }
  if {![llength $loads]} { error "eco_buffer_after: $name drives no load" }
  # the wire's global route, for eco_restore_guides
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend guides [list [[$guide getLayer] getName] [$via getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  set cell [expr {$cap > 0.5 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  lassign [$inst getLocation] x y
  if {[[$inst getMaster] isBlock]} {
    set x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2 - 6 * $dbu}]
    set y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  }
  global eco_buffer_after_count
  if {![info exists eco_buffer_after_count]} { set eco_buffer_after_count 0 }
  set n [incr eco_buffer_after_count]
  insert_buffer -buffer_cell $cell -load_pins $loads \
    -location [list [expr {$x / double($dbu) + 6.0}] [expr {$y / double($dbu)}]] \
    -buffer_name eco5_drive_$n -net_name eco5_drive_net_$n
  set load [sta::sta_to_db_pin [lindex $loads 0]]
  global eco_kept_guides
  dict set eco_kept_guides [[$load getNet] getName] [list $name $guides \
    [list [$driver_box xMin] [$driver_box yMin] [$driver_box xMax] [$driver_box yMax]]]
  return $cell
}

# The wire that a buffer behind a driver takes over keeps the global route
# that it had: the buffer stands beside the driver, and the loads have not
# moved. Routed again by the global router, such nets from the banks found
# the corridors full in the router's count and went over the SRAMs (runs
# top-eco5-try1 to try3 in runs/top_eco.rst). After the incremental global
# route, each such net gets its old guides back, with a box on Metal1 to
# Metal3 over the driver and the buffer, one grid cell (7.2 um) round them.
proc eco_restore_guides {} {
  global eco_kept_guides
  if {![info exists eco_kept_guides]} { return }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(7.2 * $dbu)}]
  set count 0
  dict for {name item} $eco_kept_guides {
    lassign $item driver guides driver_box
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco_restore_guides: no net $name" }
    if {![llength $guides]} { error "eco_restore_guides: $name had no guides" }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1 term
      set box [odb::new_Rect $x0 $y0 $x1 $y1]
      set created [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] $box 0]
      if {$term} { $created setIsConnectedToTerm 1 }
    }
    set buffer ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] } }
    if {$buffer eq ""} { error "eco_restore_guides: $name has no driver" }
    # the driver's box: a cell's outline, or a macro's output pin
    lassign $driver_box ax0 ay0 ax1 ay1
    set b [$buffer getBBox]
    set x0 [expr {min($ax0, [$b xMin]) - $margin}]
    set y0 [expr {min($ay0, [$b yMin]) - $margin}]
    set x1 [expr {max($ax1, [$b xMax]) + $margin}]
    set y1 [expr {max($ay1, [$b yMax]) + $margin}]
    # a guide's via layer is the layer above for a via, its own for a wire
    # (a null via layer crashes the database)
    foreach {layer via} {Metal1 Metal2 Metal2 Metal3 Metal3 Metal3} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr count
  }
  puts "ECO: $count nets behind new buffers keep their global routes"
}

# Registers on port paths in the constraints read now: endpoints of paths
# from input ports and startpoints of paths to output ports, clock ports
# aside. Sign-off's port skew compares their clock arrivals.
proc eco_port_registers {clock_ports} {
  set regs {}
  set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    lappend regs [get_full_name [get_cells -of_objects $pin]]
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {[get_property $pin is_port]} continue
    lappend regs [get_full_name [get_cells -of_objects $pin]]
  }
  set found {}
  foreach reg [lsort -unique $regs] {
    set clock [sta::find_pin $reg/CLK]
    if {$clock ne "NULL" && $clock ne ""} { lappend found $clock }
  }
  return $found
}

# The largest distance of a port register's clock arrival from their mean,
# in ns, at the slow corner (the latest arrivals, the closest to sign-off's
# limit in top-eco3-1). A register clocked on the falling edge counts from
# that edge (half of the period).
proc eco_port_skew {clocks half} {
  set values {}
  foreach pin $clocks {
    set rise [get_property $pin arrival_max_rise]
    if {$rise eq ""} continue
    if {$rise > $half} { set rise [expr {$rise - $half}] }
    lappend values $rise
  }
  if {![llength $values]} { error "eco_port_skew: no arrivals" }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  set worst 0.0
  foreach value $values { set worst [expr {max($worst, abs($value - $mean))}] }
  return [list $worst $mean]
}

# Drivers of the nets that the timer reports over a slew or capacitance
# limit at the slow corner, macros' outputs among them (a macro's input
# limit counts too, as sign-off reads it); pads' own pins aside, which
# sign-off holds to their tables. Returns a dict driver instance -> reason.
proc eco_violating_drivers {report} {
  report_check_types -max_slew -max_capacitance -violators -scene slow > $report
  set file [open $report]
  set drivers {}
  set lines 0
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit value slack]} continue
    incr lines
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_violating_drivers: no pin $name in $report" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set pad 0
    set driver ""
    foreach other [$net getITerms] {
      if {[string match sg13g2_IOPad* [[[$other getInst] getMaster] getName]]} { set pad 1 }
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$pad || $driver eq ""} continue
    set inst [[$driver getInst] getName]
    # a macro drives many nets: each is a case of its own
    if {[[[$driver getInst] getMaster] isBlock]} {
      set key "net:[$net getName]"
      dict set ::eco_macro_driver [$net getName] $inst
    } else {
      set key $inst
    }
    if {![dict exists $drivers $key]} { dict set drivers $key "reported: $name $value (at most $limit)" }
  }
  close $file
  puts "ECO: $lines pins over a limit, [dict size $drivers] drivers ($report)"
  return $drivers
}

# Routing blockages over the SRAMs on Metal2 to Metal4, 10 um short of
# their top and bottom edges where the pins lie, for a session's global
# route (runs/top_eco.rst, round five); returns them, for eco_unblock.
proc eco_block_srams {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [[ord::get_db] getTech]
  set blockages {}
  foreach inst [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [expr {[$box yMin] + 10 * $dbu}] [$box xMax] [expr {[$box yMax] - 10 * $dbu}]]
    }
  }
  puts "ECO: [expr {[llength $blockages] / 3}] SRAMs blocked below Metal5 for the reroute"
  return $blockages
}

# The opening of rounds five on: the extraction read at both corners, the
# summary, and the signal nets in the last detailed route's shorts, to be
# routed again (a clock net in a short with a signal net keeps its route).
proc eco_round_open {} {
  eco_load 1
  eco_summary before
  set shorted [eco_shorted_nets $::env(RESULTS_DIR)/5_9_eco_in_drc.rpt]
  return [lsearch -all -inline -not -glob $shorted clknet_*]
}

# The ECO's global route: no layer derated (runs/top_eco.rst, round five), then the
# legalizer's grid, for insert_buffer.
proc eco_round_route {} {
  eco_snapshot 1 {} {Metal2 0 Metal3 0 Metal4 0 Metal5 0}
  check_placement
}

# Shift hold at scan inputs: the shift constraints read over the functional
# ones (see eco_hold), a delay cell round for each tag.
proc eco_shift_hold {tags {margin 0.0} {pins */SCD} {room {}}} {
  read_shift_sdc
  foreach tag $tags { eco_hold_delays $tag $pins $margin $room }
  eco_summary shift
}

# Func setup slack of every register data pin. A delay cell for shift hold
# on a D pin lengthens the func path too: on place-hub-7 one of 0.67 ns left
# u_host_fifo/rd_data[62] at -0.327 ns, with shift setup far from binding.
proc eco_setup_room {} {
  set room [dict create]
  foreach pin [all_registers -data_pins] {
    dict set room [get_full_name $pin] [get_property $pin slack_max]
  }
  return $room
}

# Called by eco_finish after the reroute, before the database is written:
# the session's blockages (::blockages) go, and the nets taken over by new
# buffers get their old global routes back.
proc eco_finish_hook {} {
  foreach obstruction $::blockages { odb::dbObstruction_destroy $obstruction }
  puts "ECO: [llength $::blockages] blockages removed"
  eco_restore_guides
}

# Lane clock pins balanced for the lane's own insertion: a lane whose
# registers (its clk pin's arrival plus the max_clock_tree_path of its view)
# come more than `early` ns before the mean of the top's core_clk registers
# gets buffers in front of its clk pin, one at a time, until it is within
# `early` of the mean or `most` buffers are in.
proc eco_lane_clock_balance {liberty early most} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> inside]} {
    error "ECO: no max_clock_tree_path in $liberty"
  }
  set clock [get_clocks core_clk]
  set times {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "lane" || [string match RM_IHPSG13_* $master]} continue
    lappend times [get_property $pin arrival_max_rise]
  }
  if {![llength $times]} { error "ECO: core_clk reaches no register" }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lane"} continue
    set name [$inst getName]
    set iterm [$inst findITerm clk]
    for {set count 0} {1} {incr count} {
      set pin [get_pins $name/clk]
      set offset [expr {[get_property $pin arrival_max_rise] + $inside - $mean}]
      puts [format "ECO: %s registers %+.3f ns from the mean of core_clk (%.3f ns), %d buffers" $name $offset $mean $count]
      if {$offset >= -$early || $count >= $most} break
      lassign [$iterm getAvgXY] found x y
      if {!$found} { error "ECO: no location for $name/clk" }
      regsub -all {[\\/\[\]\.]} "${name}_clk_delay_$count" _ buffer
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
        -location [list [expr {$x / double($dbu) - 6.0 * ($count + 1)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
      [$iterm getNet] setSigType CLOCK
      incr added
    }
  }
  puts "ECO: $added buffers in front of lane clock pins"
}

# Register tree balance. The tree builder balances the core clock's register
# tree on its own and its macro sinks (lanes and bank clock gates) on another
# tree, and the two came out 0.8 ns apart: the hub and the other top registers
# at 3.1 to 3.5 ns, the lanes' and the banks' gated registers at 3.9 to
# 4.4 ns (probe cts-300). Every lane-to-hub request path lost that skew. So
# the register tree's root gets buffers in front of it, one at a time, until
# its registers' mean is within `early` ns of the mean of the lanes' and the
# gated registers, or `most` are in.
proc eco_register_tree_balance {liberty early most} {
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.eE]+)"\)} $text -> inside]} {
    error "ECO: no max_clock_tree_path in $liberty"
  }
  set block [ord::get_db_block]
  set root [$block findInst clkbuf_regs_0_core_clk]
  if {$root eq "NULL"} {
    error "ECO: no root buffer clkbuf_regs_0_core_clk on the core clock's register tree"
  }
  set clock [get_clocks core_clk]
  set tree {}
  set gated {}
  foreach pin [all_registers -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match RM_IHPSG13_* $master]} continue
    if {$master eq "lane"} {
      lappend gated [list $pin $inside]
    } elseif {[string match "u_core/gen_bank*" [get_full_name $cell]]} {
      lappend gated [list $pin 0.0]
    } else {
      lappend tree [list $pin 0.0]
    }
  }
  if {![llength $tree] || ![llength $gated]} {
    error "ECO: core_clk's register tree or its macro side reaches no register"
  }
  proc mean_of {pins} {
    set total 0.0
    foreach item $pins {
      lassign $item pin extra
      set total [expr {$total + [get_property $pin arrival_max_rise] + $extra}]
    }
    return [expr {$total / [llength $pins]}]
  }
  set input [$root findITerm A]
  set dbu [$block getDbUnitsPerMicron]
  for {set count 0} {1} {incr count} {
    set offset [expr {[mean_of $gated] - [mean_of $tree]}]
    puts [format "ECO: register tree %.3f ns ahead of the lanes and gated registers, %d buffers" $offset $count]
    if {$offset <= $early || $count >= $most} break
    lassign [$input getAvgXY] found x y
    if {!$found} { error "ECO: no location for [$root getName]/A" }
    set buffer "core_clk_tree_delay_$count"
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$root getName]/A] \
      -location [list [expr {$x / double($dbu) - 6.0 * ($count + 1)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    [$input getNet] setSigType CLOCK
  }
  return $count
}

# Test clock balance: in shift mode test_clk clocks every domain through
# that domain's clock mux, and the core's registers, at the end of its trunk
# and its large tree, take it last. Each other domain whose registers come
# more than `early` ns before the core's mean gets delay cells on its mux's
# test clock input, one at a time, until it is within `early` or `most` are
# in. clock_reset names each domain's mux after its clock.
proc balance_test_clocks {func_sdc shift_sdc early most} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # registers of each functional clock
  read_sdc $func_sdc
  set members [dict create]
  foreach name {core_clk host_clk tdm_clk spi_sclk} {
    set pins {}
    foreach edge {rise fall} {
      foreach pin [all_registers -clock_pins -${edge}_clock [get_clocks $name]] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master eq "lane" || [string match RM_IHPSG13_* $master]} continue
        lappend pins [list [get_full_name $pin] $edge]
      }
    }
    dict set members $name $pins
  }

  # shift mode, every domain on test_clk
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  # A register's arrival is that of its active edge: the SPI slave's
  # falling-edge registers see test_clk's rise half a period late, and
  # counting that edge put the SPI domain's mean 0.35 ns after the core's
  # while every one of its registers came 2.4 ns before it (top-grt-10).
  proc mean_arrival {pins} {
    set total 0.0
    foreach item $pins {
      lassign $item pin edge
      set total [expr {$total + [get_property [get_pins $pin] arrival_max_$edge]}]
    }
    return [expr {$total / [llength $pins]}]
  }
  set core [mean_arrival [dict get $members core_clk]]
  set added 0
  foreach {name short} {host_clk host tdm_clk tdm spi_sclk spi} {
    set pins [dict get $members $name]
    set cells [get_cells -hierarchical *u_${short}_clk_mux/u_cell]
    if {[llength $cells] != 1} {
      error "no single clock mux u_${short}_clk_mux for $name"
    }
    set mux [get_full_name $cells]
    set input [[$block findInst $mux] findITerm A1]
    for {set count 0} {1} {incr count} {
      set offset [expr {[mean_arrival $pins] - $core}]
      puts [format "test clock: %s registers %+.3f ns from the core's mean (%.3f ns), %d delay cells" $name $offset $core $count]
      if {$offset >= -$early || $count >= $most} break
      lassign [$input getAvgXY] found x y
      regsub -all {[\\/\[\]\.]} "${mux}_test_delay_$count" _ cell
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $mux/A1] \
        -location [list [expr {$x / double($dbu) - 8.0 * ($count + 1)}] [expr {$y / double($dbu)}]] \
        -buffer_name $cell -net_name ${cell}_net
      [$input getNet] setSigType CLOCK
      incr added
    }
  }
  # back to the functional constraints, without the shift constraints' test_clk
  read_func_sdc
  puts "test clock: $added delay cells in front of the domains' muxes"
}

# Input pads whose output pin's slew at the slow corner, on the wires as
# read now, is over `limit` ns (the pad's own limit is 1.2 ns): a buf_8 inside
# the core's edge nearest the pad takes over all the pad's loads. The flow's
# repair passes over such a net: test_mode is constant in the functional
# constraints, and the ECO's sizing leaves pad nets alone. In top-eco-2
# test_mode's pad drove its net at 2.21 ns, and eleven of its loads were over
# their 2.507 ns. Clock pads are left to the tree.
proc eco_pad_input_buffers {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set inset [expr {20 * $dbu}]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_IOPadIn"} continue
    set iterm [$inst findITerm p2c]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "ECO: no timing pin for [$iterm getName]" }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} { lappend loads [sta::find_pin [$other getName]] }
    }
    if {![llength $loads]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "ECO: no location for [$iterm getName]" }
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, $y))}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_pad_buffer_$added -net_name eco_pad_net_$added
    puts [format "ECO: %s at %.3f ns, a buf_8 at (%.1f, %.1f) for its %d loads" [$iterm getName] $slew \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $loads]]
    incr added
  }
  puts "ECO: $added buffers after input pads"
}

# SRAM clock pins over their slew limit at the slow corner. The tree's
# macro branch reached u_playout_hi's A_CLK over a long wire, 0.80 ns
# against 0.595 ns, after sizing had already made its driver a buf_16
# (eco-hub-5). Each such pin gets a buf_8 of its own beside it, so that the
# long wire ends on a buffer's input.
proc eco_macro_clock_buffers {report} {
  report_check_types -max_slew -violators -scene slow > $report
  set file [open $report]
  set pins {}
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> name limit value slack]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "eco_macro_clock_buffers: no pin $name in $report" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    if {![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]]} continue
    if {![string match *_CLK [[$iterm getMTerm] getName]]} continue
    lappend pins [list $pin $iterm $value $limit]
  }
  close $file
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach entry $pins {
    lassign $entry pin iterm value limit
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "ECO: no location for [$iterm getName]" }
    # just outside the macro, on the side of the pin
    set box [[$iterm getInst] getBBox]
    set step [expr {4 * $dbu}]
    if {$y <= [$box yMin] + $step} {
      set y [expr {[$box yMin] - $step}]
    } elseif {$y >= [$box yMax] - $step} {
      set y [expr {[$box yMax] + $step}]
    } elseif {$x <= [$box xMin] + $step} {
      set x [expr {[$box xMin] - $step}]
    } else {
      set x [expr {[$box xMax] + $step}]
    }
    set name eco_macro_clock_$added
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
    puts [format "ECO: %s at %s ns (at most %s), a buf_8 beside it" [$iterm getName] $value $limit]
    incr added
  }
  puts "ECO: $added buffers at SRAM clock pins"
}

# Clock legs that the router took round. A clock net with one load whose
# routed wire is over ratio times the distance between its pins and over
# extra um more gets a repeater halfway along the straight line between
# them, and both halves are routed again at the end of the stage. In
# top-eco-4 the core clock trunk's last leg, 355 um from its buffer to the
# clock mux across the hub, was routed over 1,543 um round the hub's
# congestion; with the mux's slow input it took 0.76 ns, against 0.16 ns for
# each 250 um leg before it, and every core_clk register carried it. A point
# inside a macro or a lane is no place for the repeater: that leg is left
# and listed.
proc eco_clock_detour_repeaters {cell ratio extra} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
  }
  set candidates {}
  set sta_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    if {[$net getWire] eq "NULL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1} continue
    lassign [$driver getAvgXY] found0 x0 y0
    lassign [[lindex $loads 0] getAvgXY] found1 x1 y1
    if {!$found0 || !$found1} { error "ECO: no pin location on clock net [$net getName]" }
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    dict set candidates [$net getName] [list $net [lindex $loads 0] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $distance]
    set pin [sta::find_pin [$driver getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "ECO: no timing pin for [$driver getName]" }
    lappend sta_nets [get_nets -of_objects $pin]
  }
  # the routed length of each, as the router reports it (odb's wire length
  # does not reach Tcl as a number)
  set table $::env(REPORTS_DIR)/5_9_eco_clock_legs.csv
  file delete $table
  if {[llength $sta_nets]} { report_wire_length -net $sta_nets -detailed_route -file $table }
  set routed_of {}
  if {[file exists $table]} {
    set in [open $table]
    gets $in
    while {[gets $in line] >= 0} {
      if {[regexp {^drt:\s+(\S+)\s+([0-9.eE+-]+)\s+[0-9]+\s*$} $line -> name length]} {
        dict set routed_of $name $length
      } elseif {[string trim $line] ne ""} {
        error "ECO: unread line in $table: $line"
      }
    }
    close $in
  }
  if {[dict size $routed_of] != [dict size $candidates]} {
    error "ECO: [dict size $candidates] clock legs, [dict size $routed_of] routed lengths in $table"
  }
  set legs {}
  dict for {name item} $candidates {
    lassign $item net load x y distance
    set routed [dict get $routed_of $name]
    if {$routed <= $ratio * $distance || $routed <= $distance + $extra} continue
    lappend legs [list $net $load $x $y $distance $routed]
  }
  set added 0
  foreach leg $legs {
    lassign $leg net load x y distance routed
    set inside 0
    foreach box $blocks {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { set inside 1 }
    }
    set where [format "(%.1f, %.1f)" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    # A repeater inside the tree builder's tree delays one branch against its
    # siblings. On place-hub-7 the one on clknet_2_2_0 made a quarter of the
    # register tree later than the ECO's estimate for the new nets, and every
    # hold miss at sign-off captured through it (down to -0.122 ns in shift
    # mode). The detour stays, and setup and hold are repaired on its
    # extracted wire.
    if {[string match clknet_* [$net getName]]} {
      puts [format "ECO: clock leg %s, %.0f um routed for %.0f um, left: it is a branch of the tree" \
        [$net getName] $routed $distance]
      continue
    }
    if {$inside} {
      puts [format "ECO: clock leg %s, %.0f um routed for %.0f um, left: its middle %s is inside a block" \
        [$net getName] $routed $distance $where]
      continue
    }
    set pin [sta::find_pin [$load getName]]
    if {$pin eq "NULL" || $pin eq ""} { error "ECO: no timing pin for [$load getName]" }
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_clk_leg_$added -net_name eco_clk_leg_net_$added
    [$load getNet] setSigType CLOCK
    puts [format "ECO: clock leg %s, %.0f um routed for %.0f um, a %s at %s" \
      [$net getName] $routed $distance $cell $where]
    incr added
  }
  puts "ECO: $added repeaters on clock legs routed round"
}
