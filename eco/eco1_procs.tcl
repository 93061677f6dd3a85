# Procedures of ECO 1's netlist edits, shared by its first round and its
# repair round
# queries; the database keeps a bus bit's brackets escaped
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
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

# The distance from a point to the nearest pin of a net, which is about what
# a new sink adds to its wire
proc pin_reach {net point} {
  lassign $point px py
  set best -1
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best < 0 || $distance < $best} { set best $distance }
  }
  return $best
}

# For a new sink on a buffer tree (a reset or scan enable): the copy with
# room whose nearest pin lies nearest to the point, since that is about what
# the sink adds to the wire, where that pin is within 200 um. Otherwise, where
# a copy that drives registers has a pin within 200 um, a new buffer on it
# takes over its sink nearest to the point, and the buffer's net takes the
# new sinks. Otherwise the nearest copy with room takes the sink, and
# drive_far gives it a driver of its own. Not for clocks, whose new sinks get
# leaves of their own (clock_leaf).
proc tree_room {net point} {
  set near [expr {200 * [$::block getDbUnitsPerMicron]}]
  set room ""
  set room_distance 0
  set best ""
  set best_distance 0
  foreach copy [tree_copies $net] {
    if {[driver $copy] eq "NULL"} continue
    set distance [pin_reach $copy $point]
    if {[sinks $copy] < 8 && ($room eq "" || $distance < $room_distance)} {
      set room $copy
      set room_distance $distance
    }
    set leaf 1
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    if {$leaf && ($best eq "" || $distance < $best_distance)} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$room ne "" && ($room_distance <= $near || $best eq "" || $best_distance > $near)} { return $room }
  if {$best eq ""} { error "ECO: no copy of [$net getName] to buffer" }

  set name u_core/eco1_buffer_[incr ::eco1_buffers]
  lassign $point px py
  set moved ""
  set moved_distance 0
  foreach iterm [$best getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$moved eq "" || $distance < $moved_distance} {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  place_near $buffer [center [$moved getInst]]
  lappend ::new_cells $name
  set copy [add_net ${name}_net]
  $moved disconnect
  $moved connect $copy
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $copy
  puts "ECO: $name on [$best getName] takes [[$moved getInst] getName]"
  return $copy
}

# A new leaf of a clock tree for a group of new registers: a buffer of the
# tree's leaf size beside them, driven by the net one level above the leaves
# that runs nearest to them and has room under the fanout limit of 8. A net
# qualifies when its every sink is a buffer and no buffer on it clocks a
# lane or a macro directly, so that no balanced macro clock gets a sibling.
proc clock_leaf {flops leaf name} {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set point [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                  [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
  set best ""
  set best_distance 0
  set best_master ""
  foreach copy [tree_copies $leaf] {
    if {[sinks $copy] >= 8} continue
    set parent 1
    set nearest ""
    set nearest_distance 0
    foreach iterm [$copy getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { set parent 0; break }
      set output [[$inst findITerm X] getNet]
      # the tree builder's dummy loads drive nothing
      if {$output eq "NULL"} continue
      set leaf_buffer 1
      foreach sink [$output getITerms] {
        if {[$sink isOutputSignal]} continue
        set master [[$sink getInst] getMaster]
        if {[$master isBlock]} { set parent 0 }
        if {[string match sg13g2_buf_* [$master getName]]} { set leaf_buffer 0 }
      }
      if {!$leaf_buffer} { set parent 0 }
      lassign [center $inst] x y
      set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    if {!$parent || $nearest eq ""} continue
    if {$best eq "" || $nearest_distance < $best_distance} {
      set best $copy
      set best_distance $nearest_distance
      set best_master [[$nearest getMaster] getName]
    }
  }
  if {$best eq ""} { error "ECO: no clock net above the leaves of [$leaf getName] with room" }
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $best_master] $name]
  place_near $buffer $point
  lappend ::new_cells $name
  set net [add_net ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm X] connect $net
  foreach flop $flops { join_pin $flop CLK $net }
  puts "ECO: $name ($best_master) on [$best getName], [expr {$best_distance / [$::block getDbUnitsPerMicron]}] um from its nearest leaf, clocks [llength $flops] registers"
  return $net
}

# A changed net whose new sinks lie more than 200 um from every pin that it
# had: a buf_4 beside its pin nearest to them drives them, so that the net
# keeps its old reach and the new wire has a strong driver. A new net counts
# only its driver as old. Clocks and nets that a pad drives are left alone.
proc drive_far {} {
  set far [expr {200 * [$::block getDbUnitsPerMicron]}]
  set count 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    set name [$net getName]
    set signature [net_signature $net]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq $signature} continue
    set source [driver $net]
    if {$source eq "NULL" || [llength [$net getBTerms]]} continue
    set master [[$source getInst] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] || [string match *clock_leaf* [[$source getInst] getName]]} continue
    set old {}
    if {[dict exists $::start_nets $name]} { set old [dict get $::start_nets $name] }
    set homes [list [$source getInst]]
    set new_sinks {}
    foreach iterm [$net getITerms] {
      set item "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[lsearch -exact $old $item] >= 0} {
        lappend homes [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend new_sinks $iterm
      }
    }
    set far_sinks {}
    foreach iterm $new_sinks {
      lassign [center [$iterm getInst]] x y
      set reach -1
      foreach home $homes {
        lassign [center $home] hx hy
        set distance [expr {abs($x - $hx) + abs($y - $hy)}]
        if {$reach < 0 || $distance < $reach} { set reach $distance }
      }
      if {$reach > $far} { lappend far_sinks $iterm }
    }
    if {![llength $far_sinks]} continue
    # far sinks within 300 um of each other share a buffer
    set groups {}
    while {[llength $far_sinks]} {
      set first [lindex $far_sinks 0]
      lassign [center [$first getInst]] fx fy
      set group {}
      set rest {}
      foreach iterm $far_sinks {
        lassign [center [$iterm getInst]] x y
        if {abs($x - $fx) + abs($y - $fy) <= 300 * [$::block getDbUnitsPerMicron]} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend groups $group
      set far_sinks $rest
    }
    foreach group $groups {
      set xs 0
      set ys 0
      foreach iterm $group {
        lassign [center [$iterm getInst]] x y
        incr xs $x
        incr ys $y
      }
      set target [list [expr {$xs / [llength $group]}] [expr {$ys / [llength $group]}]]
      set home [lindex $homes 0]
      set home_distance -1
      foreach candidate $homes {
        lassign [center $candidate] hx hy
        set distance [expr {abs([lindex $target 0] - $hx) + abs([lindex $target 1] - $hy)}]
        if {$home_distance < 0 || $distance < $home_distance} {
          set home $candidate
          set home_distance $distance
        }
      }
      set buffer_name u_core/eco1_drive_$count
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_4] $buffer_name]
      place_near $buffer [center $home]
      lappend ::new_cells $buffer_name
      set copy [add_net ${buffer_name}_net]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $copy
      puts "ECO: $buffer_name beside [$home getName] drives [llength $group] far sinks of $name, [expr {$home_distance / [$::block getDbUnitsPerMicron]}] um away"
      incr count
    }
  }
}

# No changed net may end over the fanout limit of 8 where it was within it.
# Nets that release 1.1 has over it are the pad nets of test_mode and scan
# enable, which sign-off's case analysis holds constant.
proc check_fanout {} {
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_signature $net]} continue
    set count 0
    foreach iterm [$net getITerms] {
      if {([$iterm isInputSignal] || [$iterm isClocked]) && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} { incr count }
    }
    set before 0
    if {[dict exists $::start_nets $name]} {
      foreach item [dict get $::start_nets $name] {
        if {![string match port:* $item] && ![string match ANTENNA* $item]} { incr before }
      }
      incr before -1
    }
    if {$count > 8 && $before <= 8} { error "ECO: $name has $count sinks" }
  }
}

# every net of a buffer tree, from its root
proc tree_copies {net} {
  set root $net
  while 1 {
    set source [driver $root]
    if {$source eq "NULL"} break
    set master [[$source getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} break
    set root [pin_net [$source getInst] A]
  }
  set copies [list $root]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} { lappend copies $output }
      }
    }
  }
  return $copies
}

proc net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend items "port:[$bterm getName]" }
  return [lsort $items]
}

# The database as it stands: every cell locked and each net's pins recorded,
# so that only nets whose pins change are routed again, and the filler cells
# that new cells may take.
proc eco1_open {fill_prefix} {
  set ::start_cells {}
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  set ::start_nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set ::start_nets [$net getName] [net_signature $net]
  }

  # The global router follows every netlist change from here, and routes the
  # nets that lose their wires at the end. It sees the other nets' wires as
  # obstacles (eco1_close), so no layer is derated on top. The pad ring is
  # closed to it up to 25 um short of the pads' inner edge, as in the
  # post-route ECO stage, because the pads' supply rings cost it no capacity.
  source $::env(FASTROUTE_TCL)
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0.0
  }
  set die [$::block getDieArea]
  set dbu [$::block getDbUnitsPerMicron]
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

  set ::fillers {}
  foreach inst [$::block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      lappend ::fillers $inst
    }
  }
  set ::fill_masters {}
  foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    lappend ::fill_masters [[ord::get_db] findMaster $name]
  }
  set ::fill_prefix $fill_prefix
  set ::removed_fillers {}
  set ::added_fillers {}
  set ::new_cells {}
  set ::eco1_buffers 0
}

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
        set name "$::fill_prefix[llength $::added_fillers]"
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

# Supplies, then the wires of every net whose pins changed are destroyed and
# routed again; release 1.1's cells go back to their own status, and the
# changes are added to the ECO's list.
proc eco1_close {tag} {
  global_connect
  check_placement -verbose

  set ::rerouted {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::start_nets $name] && [dict get $::start_nets $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend ::rerouted $name
  }
  puts "ECO: [llength $::new_cells] cells added, [llength $::removed_fillers] fillers removed,\
  [llength $::added_fillers] fillers added, [llength $::rerouted] nets to route"
  # The other nets' wires are marked fixed while the global router runs.
  # Without that it counts none of them, sends the new nets through the full
  # corridors of the hub, and reroutes every net that crosses a corridor it
  # then finds over capacity; the detailed router reroutes each net whose
  # guides change and rips up more round the shorts (mends-eco-2: 454 nets
  # with new guides, 1,593 nets that the ECO did not change with new wires).
  # A few gcells stay over capacity, which the detailed router resolves. The
  # detailed router ignores the mark (mends-probe-2), which is taken off
  # before it runs.
  set kept {}
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    lappend kept $net [$net getWireType]
    $net setWireType FIXED
  }
  global_route -end_incremental -congestion_iterations 10 -allow_congestion
  foreach {net type} $kept { $net setWireType $type }

  # the router keeps every other wire
  set reports $::env(REPORTS_DIR)
  detailed_route -output_drc $reports/5_9_${tag}_drc.rpt -output_maze $::env(RESULTS_DIR)/5_9_${tag}_maze.log \
    -drc_report_iter_step 5 -verbose 1 -droute_end_iter 40
  check_antennas -report_file $reports/5_9_${tag}_antennas.log

  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_cells $name]} {
      $inst setPlacementStatus [dict get $::start_cells $name]
    } elseif {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  set list $reports/5_9_eco1_changes.tsv
  set new [expr {![file exists $list]}]
  set changes [open $list a]
  if {$new} { puts $changes "kind\tname" }
  foreach name $::new_cells { puts $changes "cell_added\t$name" }
  foreach name $::added_fillers { puts $changes "filler_added\t$name" }
  foreach name $::removed_fillers { puts $changes "filler_removed\t$name" }
  foreach name $::rerouted { puts $changes "net_rerouted\t$name" }
  close $changes
}
