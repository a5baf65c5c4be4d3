# Layout leaves scan_en and test_mode free, so that shift paths get their
# hold repair together with the functional ones.
set clock_period 1250

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set here [file dirname [info script]]
source [file join $here drivers.sdc]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
source [file join $here memory_margin.sdc]
