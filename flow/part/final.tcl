source flow/part/route_settings.tcl

set ::clock_tree_built 1
open_stage 12_eco {SS FF}
set_propagated_clock [all_clocks]

# Every gap in the rows gets a filler after routing. Decap cells would
# carry M1 shapes of their own next to routed wires, so none are used.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# The DEF is written before extraction, which drops the router's patches.
save_stage final
report_routed final
