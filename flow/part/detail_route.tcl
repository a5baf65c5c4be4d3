source flow/part/route_settings.tcl

set ::clock_tree_built 1
open_stage 10_global_route
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $reports/11_route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage 11_detail_route
