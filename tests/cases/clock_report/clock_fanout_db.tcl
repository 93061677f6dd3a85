# Placed database of clock_fanout.v, written to CLOCK_OUT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog [file dirname [info script]]/clock_fanout.v
link_design clock_tree
initialize_floorplan -site CoreSite -die_area {0 0 200 100} -core_area {9.6 11.34 190.4 88.6}

# one row, 12 um apart
set x 20000
foreach inst [[ord::get_db_block] getInsts] {
  $inst setLocation $x 49140
  $inst setPlacementStatus PLACED
  incr x 12000
}
make_tracks
place_pins -hor_layers Metal3 -ver_layers Metal2
write_db $::env(CLOCK_OUT)
