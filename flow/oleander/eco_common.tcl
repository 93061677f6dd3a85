# Shared steps of the top's post-route ECO rounds

# load with the extracted wires at both corners, then the constraints again
# with the tree built, so that the port budgets count from this layout
proc eco_load {{corner_rc 0}} {
  load_design 5_9_eco_in.odb 5_9_eco_in.sdc
  if {$corner_rc} {
    # Each corner with its own wire capacitance, as sign-off times it: the
    # extraction's capacitance unit scaled to the slow corner's maximum and
    # the fast corner's minimum RC (see eco_corner_spef).
    foreach {corner scale} {slow 1.12 fast 0.88} {
      set spef $::env(RESULTS_DIR)/5_9_eco_in_$corner.spef
      eco_corner_spef $::env(RESULTS_DIR)/5_9_eco_in.spef $scale $spef
      read_spef -corner $corner $spef
    }
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(RESULTS_DIR)/5_9_eco_in.spef
    }
  }
  set ::clock_tree_built 1
  source $::env(OLEANDER_SDC)
  set_propagated_clock [all_clocks]

  # scan_en and scan_in are constant in the functional SDC, which hides their
  # nets from repair; free, they get buffered and the shift paths hold repair
  unset_case_analysis [get_ports scan_en]
  foreach port [get_ports scan_in*] { unset_case_analysis $port }
}
# A copy of an extraction with its capacitance unit scaled. Sign-off's slow
# and fast corners take the flow's extraction rules with capacitance 12% above
# and below nominal (max and min RC) and the resistance as extracted; its
# slow and fast SPEFs of run top-eco2-6 differ from the flow's 6_final.spef
# only in the '*C_UNIT' line (1.12 PF and 0.88 PF against 1 PF).
proc eco_corner_spef {source scale target} {
  set in [open $source]
  set out [open $target w]
  set done 0
  while {[gets $in line] >= 0} {
    if {!$done && [string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
        error "eco_corner_spef: $source has '$line', not '*C_UNIT 1 PF'"
      }
      set line "*C_UNIT $scale PF"
      set done 1
    }
    puts $out $line
    if {!$done && [string match {\*D_NET *} $line]} break
  }
  if {!$done} { error "eco_corner_spef: no '*C_UNIT' line in the header of $source" }
  fcopy $in $out
  close $in
  close $out
}
proc eco_summary {tag} {
  set out $::env(REPORTS_DIR)/5_9_eco_$tag.rpt
  set file [open $out w]
  foreach side {max min} {
    puts $file [format "%s: worst %.3f ns, total %.3f ns" [expr {$side eq "max" ? "setup" : "hold"}] \
      [expr {[sta::worst_slack_cmd $side] * 1e9}] [expr {[sta::total_negative_slack_cmd $side] * 1e9}]]
  }
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 3 >> $out
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 3 >> $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_9_eco_${tag}_electrical.rpt
  puts "ECO $tag: [exec head -2 $out]"
}

# what each net connects, and where: a net whose signature changes is routed again
proc eco_net_signature {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[[$inst getMaster] getName]@$x,$y"
  }
  foreach bterm [$net getBTerms] { lappend items "port:[$bterm getName]" }
  return [lsort $items]
}

# fresh: route every net globally in this session first (a later round), so
# that the resizer reads the routed detours and can buffer along them
# adjustments: the global router's derating by layer (the earlier rounds'
# values by default)
proc eco_snapshot {{fresh 0} {closed {}} {adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.05 Metal5 0.05}}} {
  set block [ord::get_db_block]
  set ::eco_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [eco_net_signature $net]
  }
  set ::eco_insts {}
  foreach inst [$block getInsts] {
    dict set ::eco_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  source $::env(FASTROUTE_TCL)

  # In the incremental route the routed wires hold their tracks already, and
  # the flow's derating on top made the corridors between the banks read
  # full: in the sixth try four new nets went round through the west pad
  # ring (143 Metal3 shorts against the pads' supply rings), while the
  # rest of the reroute was clean. Less derating leaves the corridors' free
  # tracks to the new nets.
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # The pad ring holds the I/O cells' supply rings on Metal3 to Metal5,
  # which are pins to the global router and cost it no capacity, so the
  # reroute sent bank and hub nets through the pads (1,514 router shorts with
  # IOVSS and IOVDD in one try). The ring is closed to the global router up
  # to 25 um short of the pads' inner edge, where their core-side pins lie.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set depth 295
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    foreach box [list [list 0 0 $depth $height] [list [expr {$width - $depth}] 0 $width $height] \
                     [list 0 0 $width $depth] [list 0 [expr {$height - $depth}] $width $height]] {
      set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
    }
  }
  # further boxes closed to the global router: {layer x0 y0 x1 y1} in um
  foreach item $closed {
    lassign $item layer x0 y0 x1 y1
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
  }
  if {$fresh} {
    # Round two. The first round repaired on placement estimates, which
    # read +0.1 ns where the extraction then read -8.5 ns: the crossings
    # between the hub, the banks and the lanes run round the lanes, far
    # longer than their Steiner trees. The global router takes the guides
    # that the database holds for its routes (it routes no net that has
    # wires), and the resizer estimates every wire from them.
    global_route -start_incremental -allow_congestion
  } else {
    global_route -start_incremental
  }
}

# Only new and resized cells are legalized; the rest stay locked in place.
# Every net whose pins changed or moved loses its wires and is routed again.
# extra: nets routed again though their pins did not change (shorts)
proc eco_finish {{extra {}} {reroute_extra 0}} {
  set block [ord::get_db_block]
  set reports $::env(REPORTS_DIR)

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_insts $name]} {
      lassign [dict get $::eco_insts $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
          && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        continue
      }
    }
    incr changed
  }
  puts "ECO: $changed cells new or changed"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq [eco_net_signature $net]
        && $name ni $extra} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  foreach name $extra {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name to route again" }
    if {$reroute_extra} {
      # A net whose wires are destroyed is routed again by the global router
      # only if its connections changed; without this its old guides stay,
      # and the detailed route laid the second round's shorted nets in the
      # same place again. Taking off and putting back its driver marks it.
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
      if {$driver eq ""} { error "ECO: net $name has no driver" }
      $driver disconnect
      $driver connect $net
    }
  }
  puts "ECO: $rerouted nets to route again, [llength $extra] of them for shorts"
  # ten congestion passes, as in the full global route; the default fifty
  # kept one round's reroute of 5,268 nets busy for over half an hour
  global_route -end_incremental -allow_congestion -congestion_iterations 10
  # the stage may undo its own session-only changes here
  if {[llength [info procs ::eco_finish_hook]]} { ::eco_finish_hook }
  orfs_write_db $::env(RESULTS_DIR)/5_9_eco_grt.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_9_eco_grt.sdc
  eco_ring_nets $reports/5_9_eco_ring_nets.rpt
}

# Core nets whose global route runs within 300 um of the die's edge, into the
# pad ring: each one gives the detailed router shorts with the pads' supply
# rings that it cannot remove. Listed, so that the reroute's result is read
# before the detailed route's.
proc eco_ring_nets {out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set low [expr {300 * $dbu}]
  set high_x [expr {[$die xMax] - 300 * $dbu}]
  set high_y [expr {[$die yMax] - 300 * $dbu}]
  set lines {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]]} continue
    set edge 0
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      if {$x < $low || $y < $low || $x > $high_x || $y > $high_y} { set edge 1 }
    }
    if {$edge} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $low || [$box yMin] < $low || [$box xMax] > $high_x || [$box yMax] > $high_y} {
        lappend lines [format "%s %s %.1f %.1f" [$net getName] [[$guide getLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        break
      }
    }
  }
  set file [open $out w]
  puts $file "core nets with a global route in the pad ring: [llength $lines]"
  foreach line $lines { puts $file $line }
  close $file
  puts "ECO: [llength $lines] core nets routed into the pad ring ($out)"
}

# Hold endpoints that repair_timing leaves (RSZ-0064) and that have setup
# slack to spare get a delay cell in front of the pin, placed beside it.
# margin: endpoints under this slack (ns) count, 0 in the earlier rounds
proc eco_hold_delays {tag {pins *} {margin 0.0} {room {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set count 0
  foreach end $ends {
    lassign $end pin slack
    set name [get_full_name $pin]
    if {[get_property $pin is_port] || ![string match $pins $name]} continue
    set setup [get_property $pin slack_max]
    if {[dict exists $room $name]} {
      set setup [expr {min($setup, [dict get $room $name])}]
    }
    # the smaller delay cell (0.28 ns at the slow corner against 0.66 ns)
    # where the setup slack has no room for the larger
    if {$setup >= 1.0} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$setup >= 0.45} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      puts "ECO: hold [format %.3f $slack] at $name left, setup slack [format %.3f $setup]"
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "ECO: no location for $name" }
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {$x / double($dbu) - 4.0}] [expr {$y / double($dbu)}]] \
      -buffer_name eco_hold_${tag}_$count -net_name eco_hold_net_${tag}_$count
    incr count
  }
  puts "ECO: $count delay cells for hold ($tag)"
}

# Signal nets in a short in a detailed router's report ("violation type:
# Short" with its "srcs:" line). Their wires are destroyed in eco_finish so
# that the next detailed route lays them again. A report that cannot be read
# stops the round: a missing one is never read as "no shorts".
proc eco_shorted_nets {report} {
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  set nets {}
  set short 0
  set seen 0
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set short [expr {[string trim $type] eq "Short"}]
      incr seen
      continue
    }
    if {!$short || ![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![string match net:* $src]} continue
      # the report writes the database's name, escapes and all; some
      # hierarchy separators come escaped as well
      set raw [string range $src 4 end]
      if {$raw in {VDD VSS}} continue
      set name ""
      foreach candidate [list $raw [string map {\\/ /} $raw] [string map {\\ {}} $raw]] {
        if {[[ord::get_db_block] findNet $candidate] ne "NULL"} { set name $candidate; break }
      }
      if {$name eq ""} { error "eco_shorted_nets: no net $raw in the database" }
      if {$name ni $nets} { lappend nets $name }
    }
    set short 0
  }
  if {$seen == 0 && [string trim [join $lines ""]] ne ""} {
    error "eco_shorted_nets: no violation found in the non-empty $report"
  }
  puts "ECO: [llength $nets] signal nets in shorts in $report"
  return $nets
}

# Run a resizer command. Where the guides of a net, read back as global
# routes, do not reach every pin at the router's own pin positions, the
# resizer cannot make a tree of the net (RSZ-0074) and stops. Such a net is
# set dont_touch, written to the report, and the command runs again; any
# other error stops the round.
proc eco_resize {report args} {
  for {set try 0} {$try < 100} {incr try} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 $args} message]
    set output [utl::teeStringEnd]
    if {!$failed} { return }
    if {![regexp {RSZ-0074\][^\n]* net '([^']+)'} $output -> name]} {
      error "ECO: $args: $message"
    }
    set nets [get_nets -quiet $name]
    if {[llength $nets] != 1} { error "ECO: no single net $name after RSZ-0074" }
    set_dont_touch $nets
    set file [open $report a]
    puts $file "$name ([lindex $args 0])"
    close $file
    puts "ECO: $name has no tree in its global route; left as it is"
  }
  error "ECO: $args: 100 nets without a tree"
}

# Register clock pins whose slew at the slow corner, on the wires as read
# now, is over the limit: grouped by net and by place (within radius um of
# the group's first pin, at most eight to a group). Call before
# eco_snapshot's reroute changes the estimates.
proc eco_clock_slew_groups {limit radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set by_net {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} { error "ECO: no location for [get_full_name $pin]" }
    # the pin object itself: a name with brackets is a pattern to get_pins
    dict lappend by_net [get_full_name $net] [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set groups {}
  dict for {net pins} $by_net {
    set left $pins
    while {[llength $left]} {
      lassign [lindex $left 0] first x0 y0
      set group {}
      set rest {}
      foreach item $left {
        lassign $item name x y
        if {[llength $group] < 8 && abs($x - $x0) + abs($y - $y0) <= $radius} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      lappend groups [list $net $group]
      set left $rest
    }
  }
  puts "ECO: [dict size $by_net] clock nets with register pins over [format %.3f $limit] ns, [llength $groups] groups"
  return $groups
}

# A buffer at the middle of each group drives its registers' clock pins, so
# that the tree's long wire ends on one buffer input instead of on the
# registers.
proc eco_clock_slew_buffers {groups cell} {
  set count 0
  foreach item $groups {
    lassign $item net group
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach member $group {
      lassign $member pin x y
      lappend pins $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
      -buffer_name eco_clk_slew_$count -net_name eco_clk_slew_net_$count
    # the new net is part of the tree (insert_buffer may number its name)
    [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    incr count
  }
  puts "ECO: $count clock buffers for register pin slew"
}

