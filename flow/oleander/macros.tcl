# Macro placement: banks in pairs around their channels, the playout row on
# the south edge, lane blocks around the hub. Also the notch's keep-outs.
source $::env(FLOORPLAN_DIR)/floorplan.tcl
set block [ord::get_db_block]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Each macro's role comes from its master and its place in the hierarchy.
# Names keep the netlist's escapes, as in gen_bank\[0\].u_bank.
set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {$master eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
    set role "bank $index"
  } elseif {$master eq "RM_IHPSG13_2P_1024x32_c2_bm_bist" && [regexp {u_playout_(lo|hi)} $name -> half]} {
    set role "playout [expr {$half eq "lo" ? 0 : 1}]"
  } elseif {$master eq "lane" && [regexp {gen_lane\\?\[(\d+)\\?\]} $name -> index]} {
    set role "lane $index"
  } else {
    utl::error FLW 102 "macro $name ($master) has no place in the floorplan"
  }
  if {![dict exists $fp_macros $role]} {
    utl::error FLW 103 "macro $name: the floorplan has no $role"
  }
  lassign [dict get $fp_macros $role] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict set placed $role $name
}
foreach role [dict keys $fp_macros] {
  if {![dict exists $placed $role]} {
    utl::error FLW 104 "the netlist has no macro for $role"
  }
}
utl::info FLW 105 "placed [dict size $placed] macros"

# The notch stays free of cells and signal wires for the clock synthesizer
# of the next revision. Its rows are also trimmed at the tapcell step.
lassign $fp_notch x0 y0 x1 y1
odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um $x0] [um $y0] [um $x1] [um $y1]
}

# Obstructions on the top metals too, so that the grid's straps stop at the
# notch. pdngen keeps clear of obstructions.
foreach layer {TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [um $x0] [um $y0] [um $x1] [um $y1]
}

# A macro less than 100 um below the notch leaves a dead-end strip between
# them. Repair buffers legalized there sent their nets round the notch's
# corner through the core ring's gap, where Metal4 has no tracks (top-grt-5),
# so the strip gets a placement blockage.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set gap [expr {[um $y0] - [$box yMax]}]
  if {$gap <= 0 || $gap >= [um 100] || [$box xMax] <= [um $x0] || [$box xMin] >= [um $x1]} {
    continue
  }
  odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [um $y0]
  utl::info FLW 107 "placement blockage between [$inst getName] and the notch"
}
