set clock_period 1250

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en and test_mode are held low outside test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# A BIST run holds the collar select at 1, so the memories are timed from
# the March engine alone. The select flop has only an inverted output,
# which therefore reads 0.
set_case_analysis 0 [get_pins -of_objects [get_cells {u_mbist_eng.bist_sel*}] -filter "direction == output"]

set here [file dirname [info script]]
source [file join $here drivers.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
