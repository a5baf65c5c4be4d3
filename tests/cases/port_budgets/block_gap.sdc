set clock_period 1000
create_clock -name clk -period $clock_period [get_ports clk]
set_input_delay -clock clk 200 [get_ports {rst data_in*}]
set_case_analysis 0 [get_ports test_mode]
