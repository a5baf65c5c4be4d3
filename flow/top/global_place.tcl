source flow/top/settings.tcl
open_stage 4_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# partitions west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]
set half [expr {[llength $partitions] / 2}]
set west_box [[lindex $partitions $half-1] getBBox]
set east_box [[lindex $partitions $half] getBBox]
set core [$block getCoreArea]
set strip_top [[[lindex $partitions 0] getBBox] yMin]

# Fences a set of cells into a box given in database units.
proc fence {name box cells} {
    global block
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL"} { $group addInst $inst }
    }
    puts "fence $name: [llength [$group getInsts]] cells"
}

proc outputs {cells} {
    get_pins -of_objects $cells -filter "direction == output"
}

# The feedback output register stands at the north end of the centre
# channel, under its pins.
fence feedback_output [list [$west_box xMax] [expr {[$west_box yMax] - round($feedback_height * $dbu)}] \
    [$east_box xMin] [$core yMax]] \
    [get_fanin -to [get_ports {fb_valid fb_data*}] -flat -startpoints_only -only_cells]

# The three llr stations stand in narrow columns across the strip: at the
# west edge, at the centre and at the east edge, so that the bus crosses
# the die in two equal hops.
set station [expr {round($llr_station_width * $dbu)}]
set centre [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
set west_station [get_fanout -from [get_ports llr_in*] -flat -endpoints_only -only_cells]
set east_station [get_fanin -to [get_ports llr_out*] -flat -startpoints_only -only_cells]
set centre_station {}
foreach cell [get_fanout -from [outputs $west_station] -flat -endpoints_only -only_cells] {
    if {$cell ni $west_station} { lappend centre_station $cell }
}
fence llr_west [list [$core xMin] [$core yMin] [expr {[$core xMin] + $station}] $strip_top] $west_station
fence llr_centre [list [expr {$centre - $station / 2}] [$core yMin] [expr {$centre + $station / 2}] $strip_top] \
    $centre_station
fence llr_east [list [expr {[$core xMax] - $station}] [$core yMin] [$core xMax] $strip_top] $east_station

# Horizontal routing crowds under the partition pin edges, where the top's
# cells gather at the pins. A band of partial blockage there keeps room for
# the wires during global placement. It is taken away before legalization,
# which would find the taps under it.
set band [odb::dbBlockage_create $block [$core xMin] [expr {$strip_top - round($pin_band_height * $dbu)}] \
    [$core xMax] $strip_top]
$band setMaxDensity $pin_band_density

# Placement times the flow's constraints with an ideal clock and repairs
# as it goes.
source $::env(ROUTE_OPTIONS)
global_placement -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $band

global_connect
check_power_grid -net VDD -floorplanning -dont_require_terminals
check_power_grid -net VSS -floorplanning -dont_require_terminals
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $open_supplies]} {
    error "global place: unconnected supply pins [lrange $open_supplies 0 9]"
}

estimate_parasitics -placement
report_worst_slack -max > $reports/5_global_place_slack.txt
report_tns -max >> $reports/5_global_place_slack.txt

save_stage 5_global_place
