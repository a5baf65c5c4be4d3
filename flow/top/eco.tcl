source flow/top/route_settings.tcl
source $::env(ROUTED_REPAIR)

# The last setup and hold misses are mended on the routed database, with
# extracted wires at both corners. Each round reroutes only the nets that
# it touched. Scan shift is timed in a session of its own on the final
# SPEF.
set ::clock_tree_built 1
open_stage 10_detail_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
report_routed 10_before_eco

# The routed clock moves the partitions' offsets by up to 13 ps from what
# the tree's estimates gave. Each feed that is off by more than the
# tolerance on extracted wires gets the buffer whose delay, by estimate,
# makes up the difference. The feeds are then routed again.
set block [ord::get_db_block]
set db [ord::get_db]
set mean [mean_clock_arrival clk SS]
set errors {}
foreach pin [get_pins u_part*/clk] {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max_rise]
    set error [expr {[arrival $name] + [insertion SS $slew] - $mean - $clock_offset}]
    if {abs($error) > $feed_tolerance} { dict set errors $name $error }
}
estimate_parasitics -placement
set moved {}
dict for {name error} $errors {
    set iterm [$block findITerm $name]
    set feed ""
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set feed [$other getInst] }
    }
    unset_dont_touch [get_cells [$feed getName]]
    set start [arrival $name]
    set best [list [$feed getMaster] $error]
    foreach cell $feed_cells {
        $feed swapMaster [$db findMaster $cell]
        estimate_parasitics -placement
        set left [expr {$error + [arrival $name] - $start}]
        if {abs($left) < abs([lindex $best 1])} { set best [list [$feed getMaster] $left] }
    }
    $feed swapMaster [lindex $best 0]
    set_dont_touch [get_cells [$feed getName]]
    lappend moved $feed
    puts [format "eco: %s fed by %s, offset %.1f ps from its aim, %.1f by estimate" $name \
        [[lindex $best 0] getName] $error [lindex $best 1]]
}
if {[llength $moved]} {
    global_route -start_incremental
    detailed_placement
    foreach feed $moved {
        foreach iterm [$feed getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/10_eco_drc.rpt -verbose 1
    set_thread_count 4
}

set_thread_count $route_threads
routed_repair $eco_setup_margin $eco_hold_margin $extraction_rules
set_thread_count 4

report_routed 10_eco
save_stage 10_eco
