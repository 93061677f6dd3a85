create_clock -name clk -period 10 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay 2 -clock clk [get_ports {d enable}]
set_output_delay 2 -clock clk [get_ports q*]
