create_clock -name clk -period 1000 [get_ports clk]
set_clock_sense -positive [get_pins u_gate/Y]
