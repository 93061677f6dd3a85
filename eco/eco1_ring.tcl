# ECO 1's TopMetal2 ring, sourced by eco1.tcl. Release 1.1's core ring has
# its VDD and VSS bands 12 um wide and 3 um apart, which breaks TM2.bR: a
# line wider than 5 um needs 5 um of space over a run of more than 50 um.
# Each pair of ring bands that breaks it gives up the shortfall on the sides
# that face each other, half from each band, and every TopVia2 array in a
# band that no longer holds it is rebuilt with fewer cuts, centred on what
# is left of its old place. No signal runs above Metal5, so no route moves.

set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set ring_space [ord::microns_to_dbu 5.0]
set ring_run [ord::microns_to_dbu 50.0]
set ring_wide [ord::microns_to_dbu 5.0]
set ring_grid [ord::microns_to_dbu 0.005]

# ring bands on TopMetal2
set bands {}
foreach name {VDD VSS} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { error "ECO ring: no net $name" }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $tm2} continue
      if {[$sbox getWireShapeType] ne "RING"} continue
      lappend bands [list $name $swire $sbox [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}
if {![llength $bands]} { error "ECO ring: no TopMetal2 ring band" }

# the new edges of each band that breaks the rule
proc ring_cut {gap} {
  set short [expr {$::ring_space - $gap}]
  set half [expr {($short + 1) / 2}]
  return [expr {(($half + $::ring_grid - 1) / $::ring_grid) * $::ring_grid}]
}
set edges {}
for {set i 0} {$i < [llength $bands]} {incr i} {
  dict set edges $i [lrange [lindex $bands $i] 3 6]
}
set pairs 0
for {set i 0} {$i < [llength $bands]} {incr i} {
  for {set j 0} {$j < [llength $bands]} {incr j} {
    lassign [lindex $bands $i] net_a - - ax0 ay0 ax1 ay1
    lassign [lindex $bands $j] net_b - - bx0 by0 bx1 by1
    if {$net_a eq $net_b} continue
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $ring_wide || min($bx1 - $bx0, $by1 - $by0) > $ring_wide}]
    if {!$wide} continue
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    # band a below band b, or a left of b
    if {$run_x > $ring_run && $by0 >= $ay1 && $by0 - $ay1 < $ring_space} {
      set cut [ring_cut [expr {$by0 - $ay1}]]
      dict set edges $i [lreplace [dict get $edges $i] 3 3 [expr {$ay1 - $cut}]]
      dict set edges $j [lreplace [dict get $edges $j] 1 1 [expr {$by0 + $cut}]]
      incr pairs
    } elseif {$run_y > $ring_run && $bx0 >= $ax1 && $bx0 - $ax1 < $ring_space} {
      set cut [ring_cut [expr {$bx0 - $ax1}]]
      dict set edges $i [lreplace [dict get $edges $i] 2 2 [expr {$ax1 - $cut}]]
      dict set edges $j [lreplace [dict get $edges $j] 0 0 [expr {$bx0 + $cut}]]
      incr pairs
    }
  }
}

# the TopVia2 arrays of one band that the new band no longer holds
proc ring_via_fits {sbox box} {
  lassign $box x0 y0 x1 y1
  set via [$sbox getBlockVia]
  set params [$via getViaParams]
  # the via's TopMetal2 extent is its cut array plus the top enclosure
  set rows [$params getNumCutRows]
  set cols [$params getNumCutCols]
  set width [expr {$cols * [$params getXCutSize] + ($cols - 1) * [$params getXCutSpacing] + 2 * [$params getXTopEnclosure]}]
  set height [expr {$rows * [$params getYCutSize] + ($rows - 1) * [$params getYCutSpacing] + 2 * [$params getYTopEnclosure]}]
  lassign [$sbox getViaXY] vx vy
  return [list [expr {$vx - $width / 2 >= $x0 && $vx + $width / 2 <= $x1 && $vy - $height / 2 >= $y0 && $vy + $height / 2 <= $y1}] \
    $vx $vy $width $height $rows $cols]
}

set rebuilt 0
set via_count 0
set moved_bands {}
dict for {i box} $edges {
  lassign [lindex $bands $i] name swire sbox ox0 oy0 ox1 oy1
  if {$box eq [list $ox0 $oy0 $ox1 $oy1]} continue
  lassign $box x0 y0 x1 y1
  set type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $tm2 $x0 $y0 $x1 $y1 $type
  dict set moved_bands $name [list $ox0 $oy0 $ox1 $oy1] $box
  puts "ECO ring: $name band ([ord::dbu_to_microns $ox0] [ord::dbu_to_microns $oy0]) ([ord::dbu_to_microns $ox1]\
    [ord::dbu_to_microns $oy1]) now ([ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0]) ([ord::dbu_to_microns $x1]\
    [ord::dbu_to_microns $y1])"

  foreach via_box [$swire getWires] {
    if {![$via_box isVia]} continue
    set via [$via_box getBlockVia]
    if {$via eq "NULL" || [$via getTopLayer] ne $tm2} continue
    lassign [$via_box getViaXY] vx vy
    if {$vx < $ox0 || $vx > $ox1 || $vy < $oy0 || $vy > $oy1} continue
    lassign [ring_via_fits $via_box $box] fits vx vy width height rows cols
    if {$fits} continue

    # as many cuts as the new band holds, centred on what is left of the old place
    set params [$via getViaParams]
    set low_x [expr {max($x0, $vx - $width / 2)}]
    set high_x [expr {min($x1, $vx + $width / 2)}]
    set low_y [expr {max($y0, $vy - $height / 2)}]
    set high_y [expr {min($y1, $vy + $height / 2)}]
    set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set new_cols [expr {($high_x - $low_x - 2 * [$params getXTopEnclosure] + [$params getXCutSpacing]) / $pitch_x}]
    set new_rows [expr {($high_y - $low_y - 2 * [$params getYTopEnclosure] + [$params getYCutSpacing]) / $pitch_y}]
    if {$new_rows < 1 || $new_cols < 1} { error "ECO ring: no TopVia2 cut fits at ($vx $vy)" }
    set new_x [expr {(($low_x + $high_x) / 2 / $ring_grid) * $ring_grid}]
    set new_y [expr {(($low_y + $high_y) / 2 / $ring_grid) * $ring_grid}]
    set new_via [odb::dbVia_create $::block "eco1_ring_via_$via_count"]
    incr via_count
    $params setNumCutRows $new_rows
    $params setNumCutCols $new_cols
    $new_via setViaParams $params
    set via_type [$via_box getWireShapeType]
    odb::dbSBox_destroy $via_box
    odb::dbSBox_create $swire $new_via $new_x $new_y $via_type
    incr rebuilt
  }
}
# The grid's pins repeat the ring on TopMetal2, and the GDS draws both.
set pin_boxes 0
dict for {name bands_moved} $moved_bands {
  foreach bpin [[$::block findBTerm $name] getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if {[$pin_box getTechLayer] ne $tm2} continue
      set old_box [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      if {![dict exists $bands_moved $old_box]} continue
      odb::dbBox_destroy $pin_box
      odb::dbBox_create $bpin $tm2 {*}[dict get $bands_moved $old_box]
      incr pin_boxes
    }
  }
}
if {$pin_boxes != $pairs * 2} {
  error "ECO ring: $pin_boxes pin shapes of the bands found, against [expr {$pairs * 2}] bands moved"
}
puts "ECO ring: $pairs band pairs 5 um apart, $rebuilt TopVia2 arrays rebuilt, $pin_boxes pin shapes moved"
