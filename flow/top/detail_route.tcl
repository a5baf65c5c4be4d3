source flow/top/route_settings.tcl

set ::clock_tree_built 1
open_stage 9_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $reports/10_route_drc.rpt -droute_end_iter $route_drc_iterations -verbose 1

save_stage 10_detail_route
