# The partition's timing views are written from this file. It has no
# driving cell, because a driver on the clock port is counted into every arc
# of the view and the top adds its own tree there.
set clock_period 1250

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set here [file dirname [info script]]
source [file join $here derates.sdc]
source [file join $here ports.sdc]
