# Oleander-PCM chip, scan shift: test_clk clocks every domain

create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# test_mode is high in shift: every domain's clock mux selects test_clk and
# every domain reset comes straight from rst_n.
set_case_analysis 1 [get_ports test_mode]

# scan_en is high through shift, so every scan flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# The tester holds rst_n high through shift, so no shifted bit is cleared.
set_case_analysis 1 [get_ports rst_n]

# tester
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The chip's budgets are pin timing: each counts from its clock's edge at
# the clock pad, and the tree's latency is the chip's own.

# The tester drives every input like the host bus and strobes scan_out
# 10 ns before the next rising edge. It masks the functional outputs through
# shift, since they follow the shifted bits: they keep a 2 ns strobe margin so
# that they stay constrained ports. That leaves the MISO register, on the
# falling edge, 20 - 2 - 1.2 = 16.8 ns to reach its pad.
set tester {-clock test_clk}
set inputs [get_ports {scan_in* host_data* host_start host_valid tdm_fsync spi_mosi spi_cs_n}]
set_input_delay {*}$tester -max 18.0 $inputs
set_input_delay {*}$tester -min 2.0 $inputs
set_output_delay {*}$tester -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tester -max 2.0 [get_ports {host_ready tdm_hwy* spi_miso irq}]
set_output_delay {*}$tester -min 0.0 [all_outputs]
