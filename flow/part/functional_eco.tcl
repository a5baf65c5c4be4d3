source flow/part/route_settings.tcl
foreach hook $::env(FLOW_HOOKS) { source $hook }

# A functional change on the frozen routed partition. The patched netlist
# is the frozen one with the changed registers' inputs copied in from the
# changed RTL's synthesis; cells and wires that still serve stay in place.
set ::clock_tree_built 1
open_stage 0_start {SS FF}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
report_routed 0_start

# With ECO_KEEP_PLACES the cells that stay are locked while the new ones
# are placed, so that legalizing them moves none, and repair buffers
# instead of resizing what stays.
remove_fillers
set keep_places [expr {[info exists ::env(ECO_KEEP_PLACES)] && $::env(ECO_KEEP_PLACES) eq "1"}]
if {$keep_places} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
functional_eco $::env(ECO_NETLIST) $eco_setup_margin $extraction_rules
if {$keep_places} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
    -output_drc $reports/1_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
report_routed 1_eco_route
save_stage 1_eco_route

# the last misses, as in the frozen flow's routed repair
unset_dont_use $hold_cells
routed_repair $eco_setup_margin $eco_hold_margin $extraction_rules
set_dont_use $hold_cells
report_routed 2_eco_repair

filler_placement $fill_cells
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage final
report_routed final
