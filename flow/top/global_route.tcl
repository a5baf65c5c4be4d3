source flow/top/route_settings.tcl

# Setup is repaired at the slow corner and hold at the fast one, scan
# shift included, with the budgets counted from the tree.
set ::clock_tree_built 1
open_stage 8_cts {SS FF} constraints/harq_top/layout.sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers
source $::env(ROUTE_OPTIONS)

# M2 and M3 carry the pin access of the rows, so they keep more room back
# than the layers of the strip's buses and the M7 crossings.
set_global_routing_layer_adjustment M2-M3 $route_adjustment_low
set_global_routing_layer_adjustment M4-M7 $route_adjustment_high
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $reports/9_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/9_before_repair.txt
report_tns -max -digits 1 >> $reports/9_before_repair.txt
report_worst_slack -min -digits 1 >> $reports/9_before_repair.txt

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -skip_pin_swap
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_repaired.rpt

# ASAP7's technology LEF states no antenna rules, so this finds nothing
# unless the kit changes.
repair_antennas
check_antennas

global_connect
check_placement -verbose
estimate_parasitics -global_routing
set out $reports/9_global_route.txt
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_design_area >> $out
report_check_types -max_slew -max_capacitance -max_fanout >> $out
report_checks -path_delay max -group_path_count 30 -format end >> $out
report_checks -path_delay min -group_path_count 30 -format end >> $out

save_stage 9_global_route
