set clock_period 10000

# scan clock from the tester at 100 MHz
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 280 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift selects the chains and disables the memories
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set here [file dirname [info script]]
source [file join $here drivers.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
