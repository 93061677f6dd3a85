# Post-route ECO, round six, on the fifth round's extracted chip.
#
# Read with sign-off's corner scaling on the fifth round's extraction (run
# top-eco5-probe1 in runs/top_eco.rst), that chip leaves:
# - func hold -0.20 ns at the fast corner, at the SRAMs' data and enable
#   inputs of banks 0 and 5 (the same in shift);
# - setup -0.01 ns at one hub register;
# - 41 slew and capacitance pins at the slow corner besides the pads: nets
#   from the lanes' outputs into the hub (2.7 ns), two register outputs a
#   little over 300 fF, the playout SRAM's B_DOUT pins over their 0.06 pF,
#   a gate into that SRAM's A_DIN[17] over its 0.6 ns;
# - nine shorts among five nets on Metal5 by the hub.
# This round takes the fifth round's steps again with the timer's own list
# of violators added to the sizing (macros' outputs get a buffer by the
# pin), delay cells at every hold endpoint with setup to spare, and the
# shorted nets routed again.
source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here eco_size.tcl]

set shorted [eco_round_open]

# the fifth round's global route settings: SRAMs blocked below Metal5 for
# the session, no derating (see eco5.tcl)
set blockages [eco_block_srams]
eco_round_route

# 1. Slew and capacitance: the margin scan and the timer's violators
set limits [eco_cap_limits [lindex $::env(LIB_FILES) 0]]
eco_size_electrical $limits 0.95 0.19 4 $::env(REPORTS_DIR)/5_9_eco_sizing.rpt 1
eco_summary design

# 2. Setup by resizing only, registers keeping their size
set_dont_use [get_lib_cells */sg13g2_sdfrb*]
repair_timing -setup -setup_margin 0.1 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_passes 20
unset_dont_use [get_lib_cells */sg13g2_sdfrb*]
eco_summary setup

# 3. Hold: delay cells at the endpoints, macro inputs among them
eco_hold_delays func
eco_hold_delays func2
eco_summary after

# 4. Shift hold at scan inputs
eco_shift_hold shift

eco_finish $shorted 1
