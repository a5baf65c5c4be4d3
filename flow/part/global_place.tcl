source flow/part/settings.tcl
open_stage 5_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement times the flow's constraints with an ideal clock and repairs as
# it goes; scan_en is a timed input here, so its tree is built too.
global_placement -timing_driven -routability_driven -density $place_density

# Supplies of the cells that repair added. The rails are checked as a grid
# here, and every cell on them once the placement is legal.
global_connect
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set open_supplies {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} {
    error "global place: unconnected supply pins [lrange $open_supplies 0 9]"
}

save_stage 6_global_place
