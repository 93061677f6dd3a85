# Netlists with and without supply pins, and for the chip an abstract LEF

# The flow's util.tcl names a report under REPORTS_DIR when it is sourced,
# so that is pointed at the hand-off's work folder.
set ::env(REPORTS_DIR) $::env(HANDOFF_WORK)
source $::env(FLOW_HOME)/scripts/util.tcl

set name $::env(HANDOFF_NAME)
set out $::env(HANDOFF_OUT)

foreach liberty $::env(HANDOFF_LIBERTY) {
  if {![file isfile $liberty]} { error "no Liberty $liberty" }
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)

# same cells as the flow's 6_final.v: fill, taps, bond pads and other
# physical-only masters are left out
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/$name.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${name}_power.v

if {$::env(HANDOFF_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
