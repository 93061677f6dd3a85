# Pictures of ECO 1's cells: the chip with them marked, and the two places
# where they stand, near release 1.1's cells that they join
read_db $::env(ECO1_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(ECO1_IMAGES)

# new cells from the ECO's change list
set new {}
set changes [open $::env(ECO1_CHANGES)]
while {[gets $changes line] >= 0} {
  lassign [split $line "\t"] kind name
  if {$kind eq "cell_added"} { lappend new [$block findInst $name] }
}
close $changes

foreach inst $new {
  gui::highlight_inst [$inst getName] 0
}
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1100 $out/eco1_chip.png

# one picture of each group, 60 um round its cells
foreach group {u_core/u_clock_reset u_core/u_spi_regs} {
  set boxes {}
  foreach inst $new {
    if {[string match $group/* [$inst getName]]} { lappend boxes [$inst getBBox] }
  }
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set margin [expr {60 * $dbu}]
  set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    { expr {$value / double($dbu)} }]
  puts "ECO image: $group within $area um"
  save_image -area $area -width 900 $out/eco1_[file tail $group].png
}
