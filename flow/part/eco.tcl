source flow/part/route_settings.tcl
source $::env(FLOW_HOOKS)

# The last setup and hold misses are mended on the routed database, with
# extracted wires at both corners. Each round reroutes only the nets that
# it touched.
set ::clock_tree_built 1
open_stage 11_detail_route {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
report_routed 12_before_eco

unset_dont_use $hold_cells
set_thread_count $route_threads
routed_repair $eco_setup_margin $eco_hold_margin $extraction_rules
set_dont_use $hold_cells

report_routed 12_eco
save_stage 12_eco
