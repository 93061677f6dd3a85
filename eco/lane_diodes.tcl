# ECO 1's lane: an antenna diode abutting each gate that a lane input drives
#
# A diode that abuts its gate joins it on Metal1 or Metal2, below the pins'
# Metal3, so it guards the gate whatever the top routes to the pin. Each
# gate and its diodes are legalised as one unit in the gate's row, and the
# lane is then routed again whole: with the other wires kept, the global
# router found the pin edge full and took some input nets hundreds of
# microns round it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_diodes_in.odb 5_9_diodes_in.sdc
set_thread_count $::env(NUM_CORES)

set ::block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "lane ECO: no sg13g2_antennanp" }
set diode_width [$diode_master getWidth]
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "lane ECO: no $name" }
  lappend fill_masters $master
}

# the rows, by their origin's y
set rows [dict create]
foreach row [$::block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  dict set rows $y [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}

# the gates: every input or clock pin on a lane input's net, by cell
set gate_pins [dict create]
set input_nets {}
foreach bterm [lsort [lmap b [$::block getBTerms] {$b getName}]] {
  set port [$::block findBTerm $bterm]
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set found 0
  foreach iterm [$net getITerms] {
    if {!([$iterm isInputSignal] || [$iterm isClocked])} continue
    dict lappend gate_pins [[$iterm getInst] getName] $iterm
    incr found
  }
  if {!$found} { error "lane ECO: input $bterm drives no gate" }
  lappend input_nets $net
}

# A gate's diodes go on the side of its input pin: left where the pin lies
# in the cell's left half, unless the row ends there.
proc pin_side {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if {!$found} { error "lane ECO: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
  if {2 * $x < [$box xMin] + [$box xMax]} { return L }
  return R
}

# One row's cells in their order, legalised with the least squared
# displacement; items are {x width name}, and the result is a dict of name
# to x. Clusters merge where they overlap, each at the mean of its members'
# wanted places, clamped to the row and put on the site grid.
proc abacus {items low high site} {
  set clusters {}
  set index 0
  foreach item $items {
    lassign $item x width name
    lappend clusters [list $index 1 $x $width 0]
    while 1 {
      lassign [lindex $clusters end] first count sum cwidth
      set place [expr {double($sum) / $count}]
      if {$place > $high - $cwidth} { set place [expr {$high - $cwidth}] }
      if {$place < $low} { set place $low }
      set place [expr {$low + round(($place - $low) / double($site)) * $site}]
      if {$place + $cwidth > $high} { set place [expr {$place - $site}] }
      lset clusters end 4 $place
      if {[llength $clusters] > 1} {
        lassign [lindex $clusters end-1] pfirst pcount psum pwidth pplace
        if {$pplace + $pwidth > $place} {
          set merged [list $pfirst [expr {$pcount + $count}] [expr {$psum + $sum - $count * $pwidth}] \
            [expr {$pwidth + $cwidth}] $pplace]
          set clusters [lreplace $clusters end-1 end $merged]
          continue
        }
      }
      break
    }
    incr index
  }
  set places [dict create]
  foreach cluster $clusters {
    lassign $cluster first count sum cwidth x
    set filled 0
    set k $first
    while {$filled < $cwidth} {
      lassign [lindex $items $k] ix iwidth name
      dict set places $name $x
      set x [expr {$x + $iwidth}]
      set filled [expr {$filled + $iwidth}]
      incr k
    }
  }
  return $places
}


# Diodes beside the gates of one round: pins is a dict of cell name to the
# pins that need one. Returns the moved cells as {name dx}.
proc diode_round {pins round} {
  upvar #0 rows rows diode_master diode_master diode_width diode_width fill_masters fill_masters
  set gate_pins $pins
  set diode_count [llength $::diode_cells]
  set fill_count [llength $::fillers_added]
  set moved {}
  # the gates' rows
  set gate_rows [dict create]
  dict for {name pins} $gate_pins {
    set inst [$::block findInst $name]
    lassign [$inst getLocation] x y
    if {![dict exists $rows $y]} { error "lane ECO: gate $name is not on a row" }
    dict lappend gate_rows $y $name
  }

  # the cells of those rows
  set row_cells [dict create]
  foreach inst [$::block getInsts] {
    lassign [$inst getLocation] x y
    if {[dict exists $gate_rows $y]} { dict lappend row_cells $y $inst }
  }

  set diode_count_start $diode_count
  foreach y [lsort -integer [dict keys $gate_rows]] {
    lassign [dict get $rows $y] low high orient site height
    set gates [dict get $gate_rows $y]
    # the row's cells, fillers apart
    set cells {}
    foreach inst [dict get $row_cells $y] {
      lassign [$inst getLocation] x iy
      set master [$inst getMaster]
      if {[$master getHeight] != $height} { error "lane ECO: [$inst getName] is not a single-row cell" }
      if {[$master getType] eq "CORE_SPACER"} {
        lappend ::fillers_removed [$inst getName]
        odb::dbInst_destroy $inst
        continue
      }
      if {[$inst getPlacementStatus] ni {PLACED}} { error "lane ECO: [$inst getName] is [$inst getPlacementStatus]" }
      lappend cells [list $x [$master getWidth] [$inst getName]]
    }
    set cells [lsort -integer -index 0 $cells]
    set items {}
    set units [dict create]
    foreach cell $cells {
      lassign $cell x width name
      if {$name in $gates} {
        set pins [dict get $gate_pins $name]
        set side [pin_side [lindex $pins 0]]
        set extra [expr {[llength $pins] * $diode_width}]
        if {$side eq "L" && $x - $extra < $low} { set side R }
        dict set units $name [list $side $pins $width]
        if {$side eq "L"} {
          lappend items [list [expr {$x - $extra}] [expr {$width + $extra}] $name]
        } else {
          lappend items [list $x [expr {$width + $extra}] $name]
        }
      } else {
        lappend items $cell
      }
    }
    set places [abacus $items $low $high $site]
    set taken {}
    foreach item $items {
      lassign $item x width name
      set place [dict get $places $name]
      set inst [$::block findInst $name]
      if {[dict exists $units $name]} {
        lassign [dict get $units $name] side pins gate_width
        set diode_x $place
        if {$side eq "L"} {
          set gate_x [expr {$place + [llength $pins] * $diode_width}]
        } else {
          set gate_x $place
          set diode_x [expr {$place + $gate_width}]
        }
        foreach iterm $pins {
          set diode_name "eco1_lane_diode_[incr diode_count]"
          set diode [odb::dbInst_create $::block $diode_master $diode_name]
          if {$diode eq "NULL"} { error "lane ECO: cell $diode_name could not be made" }
          $diode setOrient $orient
          $diode setLocation $diode_x $y
          $diode setPlacementStatus PLACED
          [$diode findITerm A] connect [$iterm getNet]
          lappend ::diode_cells $diode_name
          puts "lane ECO: $diode_name on [[$iterm getNet] getName] beside $name/[[$iterm getMTerm] getName] ($side)"
          lappend taken [list $diode_x $diode_width]
          set diode_x [expr {$diode_x + $diode_width}]
        }
        set new_x $gate_x
        lappend taken [list $gate_x $gate_width]
      } else {
        set new_x $place
        lappend taken [list $place $width]
      }
      lassign [$inst getLocation] old_x old_y
      if {$new_x != $old_x} {
        $inst setLocation $new_x $y
        lappend moved [list $name [expr {$new_x - $old_x}]]
      }
    }
    # the row's gaps filled again, widest fillers first
    set x $low
    foreach item [concat [lsort -integer -index 0 $taken] [list [list $high 0]]] {
      lassign $item next width
      if {$next < $x} { error "lane ECO: cells overlap in the row at $y" }
      set gap [expr {$next - $x}]
      foreach master $fill_masters {
        while {$gap >= [$master getWidth]} {
          set filler_name "eco1_lane_fill_[incr fill_count]"
          set filler [odb::dbInst_create $::block $master $filler_name]
          $filler setOrient $orient
          $filler setLocation $x $y
          $filler setPlacementStatus PLACED
          lappend ::fillers_added $filler_name
          set x [expr {$x + [$master getWidth]}]
          set gap [expr {$gap - [$master getWidth]}]
        }
      }
      if {$gap != 0} { error "lane ECO: a gap of $gap dbu in the row at $y that no filler fits" }
      set x [expr {$next + $width}]
    }
  }
  set largest 0
  foreach item $moved {
    if {abs([lindex $item 1]) > $largest} { set largest [expr {abs([lindex $item 1])}] }
  }
  puts "lane ECO: round $round, [expr {[llength $::diode_cells] - $diode_count_start}] diodes beside\
    [dict size $gate_pins] gates in [dict size $gate_rows] rows, [llength $moved] cells moved,\
    at most [expr {$largest / double([$::block getDbUnitsPerMicron])}] um"
  return $moved
}

# the pins that check_antennas reports over a limit, by cell
proc antenna_pins {report} {
  set pins [dict create]
  set pin ""
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} { error "lane ECO: a violation before any pin in $report" }
      set split [string last / $pin]
      set inst_name [string range $pin 0 [expr {$split - 1}]]
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\ ""} $inst_name]] }
      if {$inst eq "NULL"} { error "lane ECO: no cell $inst_name in $report" }
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm eq "NULL"} { error "lane ECO: no pin $pin in $report" }
      if {![dict exists $pins [$inst getName]] || $iterm ni [dict get $pins [$inst getName]]} {
        dict lappend pins [$inst getName] $iterm
      }
    }
  }
  close $file
  return $pins
}

set ::diode_cells {}
set ::fillers_removed {}
set ::fillers_added {}
set all_moved {}
set all_changed [dict create]
set pins $gate_pins
source $::env(FASTROUTE_TCL)
for {set round 1} {1} {incr round} {
  if {$round > 1} {
    # the global router follows the edits from here on
    global_route -start_incremental
  }
  set moved [diode_round $pins $round]
  lappend all_moved {*}$moved
  global_connect
  check_placement -verbose

  # every net on a moved cell or a new diode
  set changed [dict create]
  dict for {name iterms} $pins {
    foreach iterm $iterms { dict set changed [[$iterm getNet] getName] [$iterm getNet] }
  }
  foreach item $moved {
    foreach iterm [[$::block findInst [lindex $item 0]] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed { dict set all_changed $name $net }

  if {$round == 1} {
    # the whole lane, as its own flow routes it
    foreach net [$::block getNets] {
      if {[$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    pin_access
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
      -congestion_report_file $reports/5_9_lane_eco1_congestion.rpt
  } else {
    dict for {name net} $changed {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    # The other nets' wires are marked fixed while the global router runs,
    # as in ECO 1's chip stage, and get their own wire type back before the
    # detailed route.
    set kept {}
    foreach net [$::block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
      lappend kept $net [$net getWireType]
      $net setWireType FIXED
    }
    global_route -end_incremental -congestion_iterations 10 -allow_congestion
    foreach {net type} $kept { $net setWireType $type }
  }

  detailed_route -output_drc $reports/5_9_lane_eco1_drc_$round.rpt -output_maze $results/5_9_lane_eco1_maze.log \
    -drc_report_iter_step 5 -verbose 1 -droute_end_iter 64
  if {$round == 1} {
    puts "lane ECO: round 1, the whole lane routed again"
  } else {
    puts "lane ECO: round $round, [dict size $changed] nets routed again"
  }
  check_antennas -report_file $reports/5_9_lane_eco1_antennas_$round.log
  set pins [antenna_pins $reports/5_9_lane_eco1_antennas_$round.log]
  if {![dict size $pins]} break
  # A moved cell's new route can break the rule on a net that no lane input
  # drives; that gate gets a diode too, in a round of its own.
  if {$round == 3} { error "lane ECO: antenna violations after three rounds" }
  puts "lane ECO: round $round leaves [dict size $pins] cells over the antenna rule"
}
puts "lane ECO: [llength $::diode_cells] diodes, [llength [lsort -unique [lmap item $all_moved {lindex $item 0}]]] cells moved,\
  [llength $::fillers_removed] fillers removed, [llength $::fillers_added] fillers added, [dict size $all_changed] nets changed"

set list [open $reports/5_9_lane_eco1_changes.tsv w]
puts $list "kind\tname\tdx_um"
foreach name $::diode_cells { puts $list "cell_added\t$name\t" }
foreach item $all_moved {
  puts $list "cell_moved\t[lindex $item 0]\t[expr {[lindex $item 1] / double([$::block getDbUnitsPerMicron])}]"
}
foreach name $::fillers_added { puts $list "filler_added\t$name\t" }
foreach name $::fillers_removed { puts $list "filler_removed\t$name\t" }
foreach name [lsort [dict keys $all_changed]] { puts $list "net_rerouted\t$name\t" }
close $list

orfs_write_db $results/5_route.odb
orfs_write_sdc $results/5_route.sdc
