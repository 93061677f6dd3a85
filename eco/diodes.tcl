# Antenna diodes beside gate pins, on a routed database whose rows are full
# of filler cells. A diode (sg13g2_antennanp, three sites) takes the run of
# abutting fillers nearest to the pin that it guards; the fillers under it
# are removed and the rest of the run is filled again. No other cell moves.
# The fillers are indexed by row, so that thousands of diodes are placed in
# seconds.
#
# diodes_index          index the fillers of ::block
# diode_beside iterm    a diode on iterm's net, beside iterm's cell; returns it
#
# Each new diode and filler is recorded in ::diode_cells, ::diode_fillers_added
# and ::diode_fillers_removed.

proc diodes_index {} {
  set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$::diode_master eq "NULL"} { error "diodes: no sg13g2_antennanp" }
  set ::diode_fill_masters {}
  foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "diodes: no $name" }
    lappend ::diode_fill_masters $master
  }
  set ::diode_rows [dict create]
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend ::diode_rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  foreach y [dict keys $::diode_rows] {
    dict set ::diode_rows $y [lsort -integer -index 0 [dict get $::diode_rows $y]]
  }
  set ::diode_row_ys [lsort -integer [dict keys $::diode_rows]]
  set ::diode_count 0
  foreach name {diode_cells diode_fillers_added diode_fillers_removed} {
    if {![info exists ::$name]} { set ::$name {} }
  }
}

# The best filler run in one row for a cell of width w near x: returns
# {distance first_index last_index reach} or {} when the row has no run that
# takes it. A run of abutting fillers is taken from any filler's left edge
# on which the run still holds the cell.
proc diode_row_best {fills w px} {
  set best {}
  set count [llength $fills]
  set start 0
  while {$start < $count} {
    # the run from start
    set stop $start
    set reach [expr {[lindex $fills $start 0] + [lindex $fills $start 1]}]
    while {$stop + 1 < $count && [lindex $fills [expr {$stop + 1}] 0] == $reach} {
      incr stop
      set reach [expr {$reach + [lindex $fills $stop 1]}]
    }
    if {$reach - [lindex $fills $start 0] >= $w} {
      # every filler edge in the run that leaves room for the cell
      for {set first $start} {$first <= $stop} {incr first} {
        set x [lindex $fills $first 0]
        if {$reach - $x < $w} break
        set distance [expr {abs($x - $px)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set last $first
          set end [expr {$x + [lindex $fills $first 1]}]
          while {$end - $x < $w} {
            incr last
            set end [expr {$end + [lindex $fills $last 1]}]
          }
          set best [list $distance $first $last $end]
        }
      }
    }
    set start [expr {$stop + 1}]
  }
  return $best
}

proc diode_place {inst point} {
  lassign $point px py
  set w [[$inst getMaster] getWidth]
  set best {}
  set best_y ""
  set order {}
  foreach y $::diode_row_ys { lappend order [list [expr {abs($y - $py)}] $y] }
  foreach item [lsort -integer -index 0 $order] {
    lassign $item dy y
    if {$best ne "" && $dy >= [lindex $best 0]} break
    set found [diode_row_best [dict get $::diode_rows $y] $w $px]
    if {$found eq ""} continue
    set distance [expr {[lindex $found 0] + $dy}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [lreplace $found 0 0 $distance]
      set best_y $y
    }
  }
  if {$best eq ""} { error "diodes: no filler run for [$inst getName]" }
  lassign $best distance first last reach
  set fills [dict get $::diode_rows $best_y]
  set x [lindex $fills $first 0]
  set orient [[lindex $fills $first 2] getOrient]
  foreach item [lrange $fills $first $last] {
    set filler [lindex $item 2]
    lappend ::diode_fillers_removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  set fills [lreplace $fills $first $last]
  $inst setOrient $orient
  $inst setLocation $x $best_y
  $inst setPlacementStatus PLACED
  set gap_x [expr {$x + $w}]
  set gap [expr {$reach - $gap_x}]
  foreach master $::diode_fill_masters {
    while {$gap >= [$master getWidth]} {
      set name "$::diode_prefix[llength $::diode_fillers_added]_fill"
      set filler [odb::dbInst_create $::block $master $name]
      $filler setOrient $orient
      $filler setLocation $gap_x $best_y
      $filler setPlacementStatus LOCKED
      lappend ::diode_fillers_added $name
      lappend fills [list $gap_x [$master getWidth] $filler]
      set gap_x [expr {$gap_x + [$master getWidth]}]
      set gap [expr {$gap - [$master getWidth]}]
    }
  }
  if {$gap != 0} { error "diodes: a gap of $gap dbu beside [$inst getName] that no filler fits" }
  dict set ::diode_rows $best_y [lsort -integer -index 0 $fills]
  return $distance
}

# a diode on the pin's net, in the filler sites nearest to the pin
proc diode_beside {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "diodes: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net" }
  set name "$::diode_prefix[incr ::diode_count]"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  if {$diode eq "NULL"} { error "diodes: cell $name could not be made" }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  # the row origin nearest the pin, so that the diode sits across from it
  diode_place $diode [list [expr {$x - [$::diode_master getWidth] / 2}] [expr {$y - [$::diode_master getHeight] / 2}]]
  [$diode findITerm A] connect $net
  lappend ::diode_cells $name
  return $diode
}
