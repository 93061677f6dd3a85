# Timing of a routed chip database as sign-off reads it

set eco_timing_root [file normalize [file join [file dirname [info script]] ..]]
if {![llength [info procs eco_corner_spef]]} {
  source [file join $eco_timing_root flow oleander eco_common.tcl]
}

# corner views: stdcell, pad, SRAM and lane PVT names, wire capacitance scale
set eco_timing_corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C 1.0}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}
}

# Extraction of the database as loaded, written to spef at nominal RC.
# Write the database before this step: extract_parasitics drops the
# router's patches from the block.
# Sign-off sets the kit's cut resistances (20 ohm on Via1 to Via4) before
# it extracts, where the database carries the 2 ohm of set_layer_rc -via.
# OpenRCX writes the same SPEF with either on these rules, so the database
# is left as it is.
proc eco_timing_extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $spef
}

# Liberty, constraints and parasitics for the named corners (slow, typ,
# fast) and one mode (func or shift), on a database read with read_db.
# spef is a nominal extraction of exactly this database; each corner reads
# a copy with its capacitance scaled, as sign-off does. Call it once per
# session, because a second SDC adds to the first.
# Edits made after this are timed on parasitics that no longer fit: a pin
# added to an extracted net gets no wire delay, and a new net no wire at
# all. Route and extract again before slack is read.
proc eco_timing_load {corners mode spef} {
  set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  set pads $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
  set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  if {[info exists ::env(LANE_VIEWS)]} {
    set lane $::env(LANE_VIEWS)
  } else {
    set lane [file join $::eco_timing_root build lane results ihp-sg13g2 lane base]
  }

  # libraries
  define_corners {*}$corners
  foreach corner $corners {
    lassign [dict get $::eco_timing_corners $corner] cell_pvt pad_pvt sram_pvt
    read_liberty -corner $corner $cells/sg13g2_stdcell_$cell_pvt.lib
    read_liberty -corner $corner $pads/sg13g2_io_$pad_pvt.lib
    read_liberty -corner $corner $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist_$sram_pvt.lib
    read_liberty -corner $corner $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram_pvt.lib
    read_liberty -corner $corner $lane/lane_$corner.lib
  }

  # constraints
  # scan_en and scan_in stay at the SDC's constants here. eco_load frees
  # them for repair, which puts shift paths into its func figures.
  set ::clock_tree_built 1
  if {[info exists ::env(ECO_SDC_DIR)]} {
    source [file join $::env(ECO_SDC_DIR) oleander_$mode.sdc]
  } else {
    source [file join $::eco_timing_root flow constraints oleander_$mode.sdc]
  }
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_crpr_enabled 1
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  # parasitics, after the SDC's loads
  foreach corner $corners {
    set scale [lindex [dict get $::eco_timing_corners $corner] 3]
    set copy [file rootname $spef]_$corner.spef
    eco_corner_spef $spef $scale $copy
    read_spef -corner $corner $copy
  }
}
