# Metal5 over the SRAMs is kept for their supply straps, so no signal crosses
# a bank. The obstruction goes in after the grid, since pdngen would avoid it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach inst [$block getInsts] {
  if {[string match "RM_IHPSG13_*" [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# West core margin. A Metal1 rail that reaches the core ring joins
# it by a via stack up to TopMetal1, 12 um long on every metal and one every
# row, which leaves only 3 to 4 um of Metal2 to Metal5 beside the core for
# the bank buses that run along the flush banks; signal wires crossing those
# stacks were eight of the nine shorts of top-eco3-1. Every rail also meets a
# TopMetal1 strap inside the core, so the stacks below TopMetal1 go, and the
# ring, its straps and their TopMetal2 joints stay.
proc free_margin {x0 x1} {
  set block [ord::get_db_block]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x0 || [$box xMax] > $x1} {
          continue
        }
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          if {![regexp {^via[1-5]_[2-6]_} $via]} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
          continue
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {$removed == 0} {
    utl::error FLW 110 "no rail via stack between x [expr {$x0 / 1000.0}] and [expr {$x1 / 1000.0}] um"
  }
  utl::info FLW 111 "removed $removed rail vias and shapes between x [expr {$x0 / 1000.0}] and [expr {$x1 / 1000.0}] um"
}

set core [$block getCoreArea]
set ring [ord::microns_to_dbu 40.0]
free_margin [expr {[$core xMin] - $ring}] [$core xMin]

# Each rail into the margin must keep a Via1 to the grid inside the core. Vias
# are keyed by their centre line, which is the rail's.
set checked 0
foreach name {VDD VSS} {
  set rails {}
  set vias [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        if {[string match via1_* $via] && [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
          dict lappend vias $middle [$box xMin]
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1"
                && [$box xMin] < [$core xMin]} {
        lappend rails [list [$box xMin] [$box xMax] $middle]
      }
    }
  }
  foreach rail $rails {
    lassign $rail xlo xhi middle
    set fed 0
    if {[dict exists $vias $middle]} {
      foreach x [dict get $vias $middle] {
        if {$x >= $xlo && $x < $xhi} {
          set fed 1
          break
        }
      }
    }
    if {!$fed} {
      utl::error FLW 112 "$name rail at y [expr {$middle / double($dbu)}] um has no via to the grid inside the core"
    }
    incr checked
  }
}
if {$checked == 0} {
  utl::error FLW 114 "no Metal1 rail reaches the west core margin"
}
utl::info FLW 113 "$checked rails into the west margin keep a via inside the core"
