# Lane outputs leave the block through the lane's own sg13g2_buf_1 port
# buffers, which drove lane 3's 0.17 pF request wire to the hub with 2.46 ns
# from the clock and 1.09 ns of slew (top-grt-7). Each lane output whose net
# spans more than 100 um gets a buf_8 beside the pin.
set block [ord::get_db_block]
set span_limit [ord::microns_to_dbu 100]
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lane"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set xs {}
    set ys {}
    set loads {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {!$found} {
        continue
      }
      lappend xs $x
      lappend ys $y
      if {$other ne $iterm && [$other isInputSignal]} {
        lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $span_limit || ![llength $loads] || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -5.0 : 5.0}]
    regsub -all {[\\/\[\]\.]} "[$inst getName]_[[$iterm getMTerm] getName]_out" _ name
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
      -location [list [expr {[ord::dbu_to_microns $x] + $side}] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name ${name}_net
    incr added
  }
}
utl::info FLW 115 "$added lane outputs buffered at their pins"

# Setup repair at the slow corner once the cells are legal, so that the
# placement handed to the clock tree already meets the core clock. Resizing
# alone leaves the hub's arbitration and request muxes about 4 ns short.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
