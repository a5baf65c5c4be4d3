source flow/part/settings.tcl
open_stage 2_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# Every signal pin stands on the south edge, which faces the top's strip.
# West to east the groups follow the strip's data flow: grants arrive from
# the west, jobs leave for the centre, results come from the east, and the
# clock sits at the centre of the edge.
set west_groups {
    {grant_ready grant_valid grant_data[*]}
    {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}
    {bist_start bist_done bist_fail[*] init_done idle}
    {test_mode scan_en scan_in[*]}
    {rst now[*]}
    {job_done job_done_tag[*] job_done_dispatched job_evict job_evict_tag[*]}
}
set east_groups {
    {job_valid job_data[*]}
    {scan_out[*]}
    {res_valid[*] res_data[*]}
    {fb_valid fb_data[*] fb_ready}
}

# ports of a group in the order given, buses from bit 0 up
proc group_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lmap port [get_ports $pattern] { get_name $port }]
        lappend names {*}[lsort -dictionary $found]
    }
    return $names
}
set west [concat {*}[lmap group $west_groups { group_ports $group }]]
set east [concat {*}[lmap group $east_groups { group_ports $group }]]

# A pin goes on a pin-layer track; each half of the edge is shared out
# evenly between its pins.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set offset [expr {[$layer getOffsetX] / double($dbu)}]
proc on_track {x} {
    global pitch offset
    expr {$offset + round(($x - $offset) / $pitch) * $pitch}
}
set centre [on_track [expr {$die_width / 2}]]
set right_end [expr {$die_width - $pin_end_margin}]
set west_step [expr {($centre - $pin_end_margin) / [llength $west]}]
set east_step [expr {($right_end - $centre) / [llength $east]}]
if {$west_step < 2 * $pitch || $east_step < 2 * $pitch} {
    error "pins: $pin_layer has too few tracks on the south edge"
}

place_pin -pin_name clk -layer $pin_layer -location [list $centre 0] -force_to_die_boundary
set x [expr {$pin_end_margin + $west_step / 2}]
foreach name $west {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] 0] -force_to_die_boundary
    set x [expr {$x + $west_step}]
}
set x [expr {$centre + $east_step / 2}]
foreach name $east {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] 0] -force_to_die_boundary
    set x [expr {$x + $east_step}]
}

# every signal port must have been placed by the groups above
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced { }]"
}

save_stage 3_pins
