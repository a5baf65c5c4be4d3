set clock_period 1250

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and test_mode are held low outside test, so the scan muxes pass
# functional data and the memories stay enabled
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

set here [file dirname [info script]]
source [file join $here drivers.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
