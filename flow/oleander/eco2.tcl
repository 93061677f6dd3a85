# Post-route ECO, round two, on the first round's extracted database.
#
# Run top-eco-7 (the first round's chip) read setup -8.51 ns, recovery
# -2.46 ns and 1,338 slew pins after extraction, where the first round's
# repair on placement estimates had read every path met: the crossings
# between the hub, the banks and the lanes run round the lanes, far longer
# than their Steiner trees, and are driven by single-strength gates (a bank's
# rsp_valid register into 750 fF, a nand4_1 into 462 fF, a buf_1 on the
# reset tree into 557 fF). This round estimates the wires from the global
# routes that the database holds (the guides that detailed routing
# followed) and repairs on them, so that the resizer sees the detours and
# buffers along them; the nets that it changes are routed again. Its detailed route also lays again the nets that
# the first round left in shorts.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]
eco_load
eco_summary before
set shorted [eco_shorted_nets $::env(RESULTS_DIR)/5_9_eco_in_drc.rpt]

# Clock pin slew: 255 register clock pins were over 150 ps at the typical
# corner in top-eco-7 (820 ps worst), where a tree buffer drives registers
# hundreds of um away (the bank trees' last level, and core registers that
# the core tree's seventh level drives directly). Read on the extracted
# wires at the slow corner, whose slews on these wire-bound nets are a few
# per cent above the typical corner's.
set clock_groups [eco_clock_slew_groups 0.15 40.0]
eco_snapshot 1
# the routes are read from the guides while every net has them, before the
# new buffers' nets, which the resizer routes incrementally
estimate_parasitics -global_routing
eco_summary groute
# With routes as the parasitics' source, insert_buffer legalizes each new
# buffer, and the legalizer's grid is built by check_placement; without it
# the first insertion stopped with a floating-point exception.
check_placement
eco_clock_slew_buffers $clock_groups sg13g2_buf_8

# In shift the SPI slave's 17 port registers still took test_clk 2.52 ns
# before the mean of the port registers at the slow corner (4.36 against
# 6.88 ns), 1.50 ns at the typical and 0.90 ns at the fast, after the
# first round's three delay gates (1.8 ns slow, 0.8 ns fast). Four more on
# the SPI clock mux's test input add about 2.4 ns slow and 1.1 ns fast,
# which leaves its registers within about 0.2 ns of the mean at each corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux [$block findInst u_core/u_clock_reset/u_spi_clk_mux/u_cell]
if {$mux eq "NULL"} { error "no SPI clock mux" }
lassign [$mux getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins u_core/u_clock_reset/u_spi_clk_mux/u_cell/A1] \
    -location [list [expr {$x / double($dbu) - 6.0 * ($stage + 4)}] [expr {$y / double($dbu) + 4.0}]] \
    -buffer_name eco2_test_delay_spi_$stage -net_name eco2_test_clk_spi_$stage
}

# Registers keep their size, as in the first round: a resized flop takes
# every net on it into routing again.
set_dont_use [get_lib_cells */sg13g2_sdfrb*]

# nets that the resizer cannot tree from their guides, left as they are
set untreed $::env(REPORTS_DIR)/5_9_eco_untreed.rpt
close [open $untreed w]

unset_case_analysis [get_ports test_mode]
eco_resize $untreed repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
eco_resize $untreed repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20
eco_summary setup

# Hold is repaired on placement estimates, as in the first round: on the
# global routes each delay cell had the router route its nets again through
# the congested corridors, and hold repair had not placed its first batch
# after 20 minutes. For hold the estimates are short of the routed wires,
# so they ask for more delay than the routes would.
estimate_parasitics -placement
# Shift hold as in eco.tcl. One delay cell was not enough at scan_in[1]'s
# first register in top-eco-7 (-1.31 ns), so the delay cells go in twice.
eco_hold {shift shift2}

eco_finish $shorted
