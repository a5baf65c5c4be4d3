source flow/top/route_settings.tcl

set ::clock_tree_built 1
open_stage 10_eco {SS FF}

# Every gap in the rows gets a filler after routing, and the taps stay.
# Decap cells carry M1 shapes of their own, which would stand next to
# routed wires, so none are used.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# The DEF is written before extraction, which drops the router's patches.
save_stage final
report_routed final
