# Oleander-PCM chip, functional mode

# clocks at their pads, uncertainty 3% of the period for setup
create_clock -name core_clk -period 9.765625 [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
create_clock -name tdm_clk -period 122.0703125 [get_ports tdm_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 0.29296875 [get_clocks core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks host_clk]
set_clock_uncertainty -setup 3.662109375 [get_clocks tdm_clk]
set_clock_uncertainty -setup 3.0 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test_mode is low in function: every clock mux passes its pad clock and the
# reset bypass is off, so test_clk reaches no register.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in function, so the clock gates follow their enables and
# the scan flops capture functional data.
set_case_analysis 0 [get_ports scan_en]

# The board ties scan_in low outside test.
set_case_analysis 0 [get_ports scan_in*]

# board
set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 10.0 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The chip's budgets are pin timing: each counts from its clock's edge at
# the clock pad, and the tree's latency is the chip's own.

# host bus
set host {-clock host_clk}
set_input_delay {*}$host -max 18.0 [get_ports {host_data* host_start host_valid}]
set_input_delay {*}$host -min 2.0 [get_ports {host_data* host_start host_valid}]
set_output_delay {*}$host -max 28.0 [get_ports host_ready]
set_output_delay {*}$host -min 0.0 [get_ports host_ready]

# TDM backplane, highways launched on the rising edge
set tdm {-clock tdm_clk}
set_input_delay {*}$tdm -max 50.0 [get_ports tdm_fsync]
set_input_delay {*}$tdm -min 2.0 [get_ports tdm_fsync]
set_output_delay {*}$tdm -max 110.0703125 [get_ports tdm_hwy*]
set_output_delay {*}$tdm -min 0.0 [get_ports tdm_hwy*]

# SPI mode 0. spi_miso leaves on the falling edge and the master samples it
# on the next rising edge, to which the output delay refers.
set spi {-clock spi_sclk}
set_input_delay {*}$spi -max 40.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay {*}$spi -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay {*}$spi -max 38.0 [get_ports spi_miso]
set_output_delay {*}$spi -min 0.0 [get_ports spi_miso]

# irq comes from a core register. The host reads the level without a clock,
# so one core cycle is no requirement for it: it is bounded to 20 ns from
# the register's clock pin to the pad instead.
set core {-clock core_clk}
set_output_delay {*}$core -max 0.0 [get_ports irq]
set_output_delay {*}$core -min 0.0 [get_ports irq]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports irq]

# Nothing reads scan_out in function: it carries the last flop of each
# chain and has no meaning (doc/interface.rst). Like irq it keeps an output
# delay on core_clk, so that it is a constrained port with a hold check, and
# is bounded to 20 ns from the register's clock pin to the pad in place of a
# core cycle, which the output pad alone takes half of into 10 pF.
set_output_delay {*}$core -max 0.0 [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]
set_max_delay 20.0 -ignore_clock_latency -to [get_ports scan_out*]

# rst_n asserts every domain asynchronously and is released through each
# domain's synchronizer, or into the SPI slave while spi_sclk is stopped.
# Its assertion must reach every reset pin within 20 ns, well inside the
# 250 ns minimum pulse, and its release has no hold relation to any clock.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock-domain crossings: Gray-coded pointers and counts, synchronized
# toggles and levels, and words held stable while a synchronized flag
# qualifies them. Each path is bounded by one core period, so that a Gray
# count changes one bit at a time at the far side and held data settles
# before its flag is seen. None has a hold relation.

# host FIFO write pointer and words, protocol error toggle
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]

# host FIFO read pointer, host and FIFO resets
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# TDM frame count and fill level
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks tdm_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tdm_clk] -to [get_clocks core_clk]

# TDM domain reset from CTRL
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tdm_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tdm_clk]

# SPI request toggle, held address and write data
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# SPI read data held from before the first data edge, SPI crossing reset
set_max_delay 9.765625 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
