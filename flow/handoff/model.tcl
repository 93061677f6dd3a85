# Chip timing model at one corner, and the flat paths it is read back against

source [file dirname [info script]]/figures.tcl

set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)

foreach liberty $::env(HANDOFF_LIBERTY) {
  if {![file isfile $liberty]} { error "no Liberty $liberty" }
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The copy of the func SDC has no driving cell, which write_timing_model
# would count into every arc, clock ports included.
read_sdc $work/oleander_func_model.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name oleander_$corner -cell_name oleander $out/oleander_$corner.lib

handoff_paths $::env(HANDOFF_COMPARISONS) $work/flat_$corner
