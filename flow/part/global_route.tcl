source flow/part/route_settings.tcl

# Setup is repaired at the slow corner and hold at the fast one, with the
# budgets counted from the tree.
set ::clock_tree_built 1
open_stage 9_cts {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# M2 and M3 carry the pin access of the dense rows, so they keep more
# room back than the upper layers.
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M6 $route_adjustment_high
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/10_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $route_hold_margin -allow_setup_violations
set_dont_use $hold_cells
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $reports/10_congestion_repaired.rpt

# ASAP7's technology LEF states no antenna rules, so this finds nothing
# unless the kit changes.
repair_antennas
check_antennas

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/10_global_route.txt
report_tns -max -digits 1 >> $reports/10_global_route.txt
report_worst_slack -min -digits 1 >> $reports/10_global_route.txt
report_tns -min -digits 1 >> $reports/10_global_route.txt
report_design_area >> $reports/10_global_route.txt
report_check_types -max_slew -max_capacitance -max_fanout >> $reports/10_global_route.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/10_global_route.txt

save_stage 10_global_route
