source flow/top/route_settings.tcl
source $::env(ROUTED_REPAIR)

# A partition ECO leaves the top's own logic as it was. The frozen routed
# top is timed with the changed partition's views on extracted wires, at
# both corners and in scan shift, and repaired only where they leave a miss.
set ::clock_tree_built 1
open_stage 0_start {SS FF} constraints/harq_top/layout.sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers
report_routed 0_start

set setup [worst_slack -max]
set hold [worst_slack -min]
puts "eco: worst setup slack [format %.1f $setup] ps, hold [format %.1f $hold] ps with the changed views"
if {$setup < 0 || $hold < 0} {
    remove_fillers
    routed_repair $eco_setup_margin $eco_hold_margin $extraction_rules
    filler_placement $fill_cells
    global_connect
}

save_stage final
report_routed final
