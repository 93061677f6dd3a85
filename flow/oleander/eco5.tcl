# Post-route ECO, round five, on the third round's extracted chip (eco3; the
# fourth round was not adopted, see runs/top_eco.rst).
#
# Sign-off of the third round (top-eco3-1) left, among others:
# - 122 slew and 146 capacitance pins at the slow corner. Most are drivers
#   too small for the wire that the routes gave them: bank response
#   registers (sdfrbpq_1, 300 fF limit) into 300 to 490 fF towards the hub,
#   a buf_1 (wire10608) into 1,044 fF on the worst setup path (-2.29 ns),
#   and hold delay cells that took over long nets (hold13536, 652 fF).
# - Shift hold -1.07 ns: the buf_1 wire13006, which the third round put on
#   test_clk's way to the core, host and TDM clock muxes, drives 399 fF at
#   2.5 ns of slew and makes those trees 2.2 ns later than the SPI slave's
#   test clock, which has its own delay cells for the port skew.
# - Fast hold -0.22 ns on four hub scan inputs.
# - Nine shorts, eight of them in the west core margin between the pad
#   ring and the rows, where the followpins' via stacks to the core ring
#   stand on every metal every 3.78 um.
# This round repairs by resizing on the extraction: every new net that a
# buffer makes reads as pins alone there (the third round's weakness), so
# the only new cells are delay cells at hold endpoints and buffers right
# behind registers, delay cells and gates that cannot grow. The rails' via
# stacks to the core ring in the west margin are taken out.
source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here eco_size.tcl]

# Remove the supply via stacks below TopMetal1 (via1_2 to via5_6, and the
# Metal5 fill that pdngen puts with them) that lie wholly within x0 to x1 um.
proc eco_free_margin {x0 x1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMin] < $x0 * $dbu || [$box xMax] > $x1 * $dbu} continue
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          if {![regexp {^via[1-5]_[2-6]_} $via]} continue
        } elseif {[[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} {
          continue
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {$removed == 0} { error "eco_free_margin: no via stack between x $x0 and $x1 um" }
  puts "ECO: $removed supply vias and fill shapes removed between x $x0 and $x1 um"
  # every rail that reached into the strip must still have a Metal1 via
  # outside it, or it would be cut off from the grid
  set rails 0
  foreach name {VDD VSS} {
    set rows {}
    set vias {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
          if {[string match via1_2_* $via]} { lappend vias [list [$box xMin] [$box yMin] [$box yMax]] }
        } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box xMin] < $x1 * $dbu} {
          lappend rows [list [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    foreach row $rows {
      lassign $row xmax ylo yhi
      set fed 0
      foreach via $vias {
        lassign $via vx vlo vhi
        if {$vx >= $x1 * $dbu && $vx < $xmax && $vlo < $yhi && $vhi > $ylo} { set fed 1; break }
      }
      if {!$fed} { error "eco_free_margin: the $name rail at y [expr {$ylo / double($dbu)}] um has no via outside the strip" }
      incr rails
    }
  }
  puts "ECO: $rails rails into the strip keep a via to the grid outside it"
}

set shorted [eco_round_open]

# The west core margin: Metal1 rails that reach the core ring join it by a
# via stack from Metal1 to TopMetal1, 12 um long on every metal, every
# 3.78 um, at x 329 to 341 (VDD) and 344 to 356 um (VSS). Between them and
# the core rows (360 um) only 3 and 4 um of each metal are left, where the
# routes along the west edge run, and where eight of top-eco3-1's nine
# shorts are (signal wires across a stack). Those rails also meet a
# TopMetal1 strap 13.6 um inside the core and every 75.6 um after it, so
# the stacks below TopMetal1 on the west ring go; the ring, its straps and
# its TopMetal2 joints stay. The nets routed again may then use the margin.
eco_free_margin 320 360

# The SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so no route
# crosses a bank north-south: the routes from the banks to the hub run in
# the west margin or east of the banks. The global router counts free tracks
# over the SRAMs' obstructions, drawn shape by shape. In this round's second
# try it sent the new buffers' nets over the banks on Metal3 and Metal4, and
# detailed routing stood at 2,177 shorts with the SRAMs after eight
# iterations. A region adjustment over the SRAMs, no derating, and these
# routing blockages (held for this session's global route only) each left
# the guides as they were, since the reroute ends with congestion and then
# routes through closed regions; what cured it is that a net taken over by
# a new buffer keeps its old global route (eco_restore_guides, in the hook
# below). The blockages and the zero derating stay as the round ran
# (runs/top_eco.rst, tries 3 to 7).
set blockages [eco_block_srams]
eco_round_route

# 1. Slew, capacitance and clock-pin slew by resizing, with a 5% margin
set limits [eco_cap_limits [lindex $::env(LIB_FILES) 0]]
set left [eco_size_electrical $limits 0.95 0.19 6 $::env(REPORTS_DIR)/5_9_eco_sizing.rpt]
eco_summary design

# 2. Setup by resizing and pin swaps only, registers keeping their size
set_dont_use [get_lib_cells */sg13g2_sdfrb*]
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_passes 20
unset_dont_use [get_lib_cells */sg13g2_sdfrb*]
set left [eco_size_electrical $limits 0.95 0.19 2 $::env(REPORTS_DIR)/5_9_eco_sizing2.rpt]
eco_summary setup

# 3. Func hold: delay cells at the endpoints only. repair_timing -hold puts
# its buffers at drivers, where they take over long nets (hold13536).
eco_hold_delays func
eco_hold_delays func2
eco_summary after

# 4. Shift: test_clk's buffer to the core, host and TDM muxes grows, and the
# SPI slave's test clock loses as many of its delay cells as keeps the port
# registers' clock arrivals closest to their mean.
read_sdc [string map {_func.sdc _shift.sdc} $::env(OLEANDER_SDC)]
set_propagated_clock [all_clocks]
set test_buffer [get_cells wire13006]
if {[get_property $test_buffer ref_name] ni {sg13g2_buf_1 sg13g2_buf_2}} {
  error "ECO: wire13006 is a [get_property $test_buffer ref_name], not the buf_1 of top-eco3-1 or the buf_2 of the sizing"
}
set clocks [eco_port_registers {test_clk core_clk host_clk tdm_clk spi_sclk}]
set half [expr {[get_property [get_clocks test_clk] period] / 2.0}]
lassign [eco_port_skew $clocks $half] skew mean
puts [format "ECO: test_clk port registers %d, skew %.3f ns from a mean of %.3f ns" [llength $clocks] $skew $mean]
replace_cell $test_buffer [lindex [get_lib_cells */sg13g2_buf_4] 0]
lassign [eco_port_skew $clocks $half] skew mean
puts [format "ECO: with wire13006 a buf_4, skew %.3f ns from a mean of %.3f ns" $skew $mean]
set chain {eco2_test_delay_spi_312229 eco2_test_delay_spi_212228 eco2_test_delay_spi_112227
  eco2_test_delay_spi_012226 eco_test_delay_spi_210553 eco_test_delay_spi_110552}
foreach name $chain {
  set cell [get_cells -quiet u_core/u_clock_reset/u_spi_clk_mux/$name]
  if {[llength $cell] != 1} { error "ECO: no delay cell $name" }
  # its input net takes over its load; the cell goes if that brings the
  # arrivals closer, and is put back as it was otherwise
  set in [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
  set out [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
  set loads [get_pins -of_objects $out -filter "direction==input"]
  if {[llength $loads] != 1} { error "ECO: $name drives [llength $loads] pins" }
  set load [lindex $loads 0]
  disconnect_pin [get_full_name $out] $load
  connect_pin [get_full_name $in] $load
  lassign [eco_port_skew $clocks $half] new_skew new_mean
  puts [format "ECO: without %s, skew %.3f ns from a mean of %.3f ns" $name $new_skew $new_mean]
  if {$new_skew > $skew} {
    disconnect_pin [get_full_name $in] $load
    connect_pin [get_full_name $out] $load
    puts "ECO: $name kept"
    break
  }
  disconnect_pin [get_full_name $in] [get_pins -of_objects $cell -filter "direction==input"]
  delete_instance $cell
  delete_net $out
  set skew $new_skew
}

# 5. Shift hold at scan inputs, as in the earlier rounds
eco_shift_hold {shift shift2}

eco_finish $shorted 1
