# ECO 1's antenna diodes beside the SRAMs' inputs, sourced by eco1.tcl
# before its route. An SRAM input's gates stand behind the macro's own wire,
# which its LEF gives only as a partial metal area that the top's antenna
# repair does not count: up to 41% of the technology LEF's limit. Each input
# that a logic cell or a clock buffer drives gets an sg13g2_antennanp in the
# filler sites nearest to the pin. Inputs that a tie cell drives (2,116, each
# with its own tie cell) get none, since the tie cell's drain is a diffusion
# of its own on the net.
#
# A diode is no load that the fanout limit of 8 counts: sign-off's electrical
# check passed release 1.1 with up to nine of the flow's own diodes on one
# net (u_core/u_hub/net7430), so the playout macros' byte masks, eight pins
# on one driver, get a diode on every pin.
source [file join [file dirname [info script]] diodes.tcl]
set ::diode_prefix eco1_diode_

proc by_name {items} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $items
}

proc sram_input {iterm} {
  if {![$iterm isInputSignal] && ![$iterm isClocked]} { return 0 }
  string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]
}

# the SRAM inputs that logic drives, by net
set guarded [dict create]
set sram_skipped_tie 0
foreach inst [by_name [$::block getInsts]] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![sram_input $iterm]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set source [driver $net]
    if {$source eq "NULL"} { error "ECO diodes: [$inst getName]/[[$iterm getMTerm] getName] has no driver" }
    if {[string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} { incr sram_skipped_tie; continue }
    dict lappend guarded [$net getName] $iterm
  }
}

diodes_index
set sram_diodes 0
foreach name [lsort [dict keys $guarded]] {
  foreach iterm [dict get $guarded $name] {
    diode_beside $iterm
    incr sram_diodes
  }
}
puts "ECO diodes: $sram_diodes beside SRAM inputs; left out $sram_skipped_tie tied inputs;\
  [llength $::diode_fillers_removed] fillers removed, [llength $::diode_fillers_added] fillers added"
lappend ::new_cells {*}$::diode_cells
lappend ::added_fillers {*}$::diode_fillers_added
lappend ::removed_fillers {*}$::diode_fillers_removed
