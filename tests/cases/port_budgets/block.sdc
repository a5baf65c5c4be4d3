set clock_period 1000
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports test_mode]
set_load 10 [all_outputs]
source [file join [file dirname [info script]] block_ports.sdc]
