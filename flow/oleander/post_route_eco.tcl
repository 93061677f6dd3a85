# The post-route ECO stage, on the routed chip's extraction read at each
# corner. It repairs what the extraction still shows after the repair at
# global route: slew and capacitance by resizing (a buffer beside a driver
# that cannot grow), setup by resizing, lane clock pins balanced for the
# lanes' own insertion, hold by delay cells at the endpoints in both modes,
# and the nets of any short routed again. Every object is
# found by query.
source $::env(SCRIPTS_DIR)/load.tcl
set here [file dirname [info script]]
source [file join $here eco_common.tcl]
source [file join $here eco_size.tcl]

set shorted [eco_round_open]
# register clock pins still over 0.18 ns at the slow corner on the
# extraction (sign-off: 150 ps at typical): grouped now, on the extracted
# wires, and buffered after the reroute (44 pins on bank 0's and bank 1's
# gated trees in top-eco-2's input)
set clock_groups [eco_clock_slew_groups 0.18 60]
set blockages [eco_block_srams]
eco_round_route
eco_clock_slew_buffers $clock_groups sg13g2_buf_8
# clock legs routed round the hub, the core clock trunk's last among them
eco_clock_detour_repeaters sg13g2_buf_8 2.0 300
# input pads driving their nets over the pad's limit (test_mode)
eco_pad_input_buffers 1.0

# slew and capacitance: the margin scan and the timer's violators
set limits [eco_cap_limits [lindex $::env(LIB_FILES) 0]]
eco_size_electrical $limits 0.9 0.19 4 $::env(REPORTS_DIR)/5_9_eco_sizing.rpt 1
eco_macro_clock_buffers $::env(REPORTS_DIR)/5_9_eco_macro_clocks.rpt
eco_summary design

# setup by resizing only, registers keeping their size, with the margin
# that R15 set for paths out of a lane: the lanes' views read their clock to
# output up to 0.136 ns earlier than their netlists, and with 0.1 ns flat
# timing of top-eco-4 missed func setup by 0.022 ns on a lane's request into
# the hub
set_dont_use [get_lib_cells */sg13g2_sdfrb*]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -repair_tns 100 -max_passes 20
unset_dont_use [get_lib_cells */sg13g2_sdfrb*]
eco_summary setup

# lane clock pins: a lane whose registers run ahead of the top's gets
# buffers in front of its clk pin
eco_lane_clock_balance $::env(LANE_VIEWS)/lane_slow.lib 0.25 8
eco_summary lanes

# hold: delay cells at the endpoints, macro inputs among them
eco_hold_delays func * $::env(ECO_HOLD_MARGIN)
eco_hold_delays func2 * $::env(ECO_HOLD_MARGIN)
eco_summary after
# Shift hold at every endpoint: in shift mode test_clk clocks every domain,
# and crossings between domains are timed paths (u_spi_regs's D pins missed
# by 1.56 ns in top-final-2).
set room [eco_setup_room]
eco_shift_hold shift $::env(ECO_HOLD_MARGIN) * $room
read_func_sdc

eco_finish $shorted 1
