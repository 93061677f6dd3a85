# Clock roots before the tree: the core clock's mux at the middle of its
# sinks, fed from the west pad by a trunk of buffers, and each bank's clock
# gate at its macro's clock pin.
set block [ord::get_db_block]
set ::trunk_cell sg13g2_buf_8
set ::trunk_step 250.0

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Buffers every trunk_step along the L from the driver to one load, the
# horizontal leg first. Each goes in ahead of the load, nearest it first.
proc trunk {net load prefix} {
  global trunk_cell trunk_step
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 120 "trunk: net [$net getName] has no driver"
  }
  lassign [iterm_xy $driver] x0 y0
  lassign [iterm_xy $load] x1 y1
  set step [um $trunk_step]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / $step)}]
  set points {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$index * $step}]
    if {$distance >= $length - $step / 2} {
      break
    }
    if {$distance <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$distance - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    lappend points [list $x $y]
  }
  set added 0
  foreach point [lreverse $points] {
    lassign $point x y
    set name "${prefix}_$added"
    insert_buffer -buffer_cell $trunk_cell -net [get_nets [$net getName]] -load_pins [sta_pin $load] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name "${name}_net"
    # insert_buffer may append a number to the names it is given
    set buffer ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne $trunk_cell} {
      utl::error FLW 121 "trunk: no $trunk_cell drives [[$load getInst] getName] after insertion"
    }
    [$load getNet] setSigType CLOCK
    set load [$buffer findITerm A]
    incr added
  }
  return $added
}

# core clock: pad, its core-side net, the mux that selects the test clock
set pad ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set pad [$iterm getInst]
  }
}
if {$pad eq ""} {
  utl::error FLW 122 "no pad on core_clk"
}
set pad_net [[$pad findITerm p2c] getNet]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
if {[llength $loads] != 1} {
  utl::error FLW 123 "core_clk's pad drives [llength $loads] loads, not the clock mux alone"
}
set mux_input [lindex $loads 0]
set mux [$mux_input getInst]
set root_net ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_net [$iterm getNet]
  }
}

# The mux goes to the middle of the bounding box of the sinks that it drives,
# so the tree is balanced from there.
set xs {}
set ys {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
place_at $mux $middle_x $middle_y
utl::info FLW 124 "core clock mux [$mux getName] at ([ord::dbu_to_microns $middle_x], [ord::dbu_to_microns $middle_y]) um, [llength $xs] sinks"

set added [trunk $pad_net $mux_input core_clk_trunk]
utl::info FLW 125 "core clock trunk: $added buffers"

# The test clock's input of the same mux (A1, as clock_mux wires it) gets
# its own trunk.
set test_input [$mux findITerm A1]
if {$test_input eq "NULL" || [$test_input getNet] eq "NULL"} {
  utl::error FLW 126 "no test clock on [$mux getName]/A1"
}
set added [trunk [$test_input getNet] $test_input test_clk_trunk]
utl::info FLW 127 "test clock trunk to the core mux: $added buffers"

# Bank clock gates. The gate that drives a bank's macro clock pin goes into
# the channel beside that pin, so that its tree starts there. The buffer that
# follows it goes in after the tree (post_cts.tcl), since the tree builder
# does not look past a buffer.
set row [um 3.78]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    continue
  }
  set clock_pin [$inst findITerm A_CLK]
  set gate ""
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || ![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} {
    utl::error FLW 128 "[$inst getName]: A_CLK is not driven by a clock gate"
  }
  lassign [iterm_xy $clock_pin] x y
  set macro [$inst getBBox]
  set into [expr {$y > ([$macro yMin] + [$macro yMax]) / 2 ? 4 * $row : -4 * $row}]
  place_at $gate $x [expr {$y + $into}]
  incr gates
}
if {$gates != 8} {
  utl::error FLW 129 "$gates bank clock gates found, not 8"
}
utl::info FLW 130 "placed $gates bank clock gates at their macros"
detailed_placement
