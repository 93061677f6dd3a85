# ECO 1's antenna diodes beside the SRAMs' inputs, sourced by eco1.tcl
# before its route. An SRAM input's gates stand behind the macro's own wire,
# which its LEF gives only as a partial metal area that the top's antenna
# repair does not count: up to 41% of the technology LEF's limit. Each input
# that a logic cell drives gets an sg13g2_antennanp in the filler sites
# nearest to the pin, so that the diode joins the net beside the macro on
# the lowest metals whatever the route. Left out, and stated in
# doc/antenna.rst:
# - inputs that a tie cell drives (2,116, each with its own tie cell), whose
#   nets the ECO leaves as routed, and whose diffusion is a driver of its own;
# - the clock pins, whose nets are leaves of the clock tree that [frozen]
#   keeps; each leaf's driver is a clock buffer or gate of the tree;
# - inputs on a net that already has 8 sinks, the library's fanout limit
#   (the playout macros' byte masks, 8 pins side by side on one driver).
source [file join [file dirname [info script]] diodes.tcl]
set ::diode_prefix eco1_diode_
diodes_index
set sram_diodes 0
set sram_skipped_tie 0
set sram_skipped_clock 0
set sram_skipped_full 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$::block getInsts]] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [lsort -command {apply {{a b} {string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$inst getITerms]] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set source [driver $net]
    if {$source eq "NULL"} { error "ECO diodes: [$inst getName]/[[$iterm getMTerm] getName] has no driver" }
    set master [[[$source getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { incr sram_skipped_tie; continue }
    if {[string match *_CLK [[$iterm getMTerm] getName]]} { incr sram_skipped_clock; continue }
    if {[sinks $net] >= 8} { incr sram_skipped_full; continue }
    diode_beside $iterm
    incr sram_diodes
  }
}
puts "ECO diodes: $sram_diodes beside SRAM inputs; left out $sram_skipped_tie tied inputs,\
  $sram_skipped_clock clock pins and $sram_skipped_full inputs on nets at the fanout limit; [llength $::diode_fillers_removed] fillers removed,\
  [llength $::diode_fillers_added] fillers added"
lappend ::new_cells {*}$::diode_cells
lappend ::added_fillers {*}$::diode_fillers_added
lappend ::removed_fillers {*}$::diode_fillers_removed
