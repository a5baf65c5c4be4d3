create_clock -name clk -period 1250 [get_ports clk]

# a sourced file that the hand-off cannot place beside this one
set budgets $::env(BUDGETS)
source $budgets/ports.sdc
