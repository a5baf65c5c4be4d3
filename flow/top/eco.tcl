source flow/top/route_settings.tcl
source $::env(ROUTED_REPAIR)

# The last setup and hold misses are mended on the routed database, with
# extracted wires at both corners and scan shift's hold at FF. Each round
# reroutes only the nets that it touched.
set ::clock_tree_built 1
open_stage 10_detail_route {SS FF} constraints/harq_top/layout.sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers
report_routed 10_before_eco

# The routed clock moves the partitions' offsets by up to 20 ps from what
# the tree's estimates gave. Each feed that is off by more than the
# tolerance on extracted wires gets the buffer whose delay, by estimate,
# makes up the difference, and where no buffer does, another tap of the
# tree too. The feeds and the taps that they leave or join are then routed
# again and extracted, and a second round takes up what the estimate
# missed.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc feed_left {feed name net master error start} {
    set input [$feed findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    if {[$feed getMaster] ne $master} { $feed swapMaster $master }
    estimate_parasitics -placement
    expr {$error + [arrival $name] - $start}
}
set feed_rounds 2
for {set round 1} {$round <= $feed_rounds} {incr round} {
    if {$round > 1} {
        extract_parasitics -ext_model_file $extraction_rules
        write_spef $results/10_feeds.spef
        read_spef $results/10_feeds.spef
    }
    set mean [mean_clock_arrival clk SS]
    set errors {}
    foreach pin [get_pins u_part*/clk] {
        set name [get_full_name $pin]
        set slew [get_property $pin slew_max_rise]
        set error [expr {[arrival $name] + [insertion SS $slew] - $mean - $clock_offset}]
        if {abs($error) > $feed_tolerance} { dict set errors $name $error }
    }
    if {![dict size $errors]} break
    estimate_parasitics -placement
    set taps [clock_taps]
    set moved {}
    set left_taps {}
    dict for {name error} $errors {
        set iterm [$block findITerm $name]
        set feed ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set feed [$other getInst] }
        }
        unset_dont_touch [get_cells [$feed getName]]
        set start [arrival $name]
        set tap [[$feed findITerm A] getNet]
        set best [list $tap [$feed getMaster] $error]
        foreach cell $feed_cells {
            set left [feed_left $feed $name $tap [$db findMaster $cell] $error $start]
            if {abs($left) < abs([lindex $best 2])} { set best [list $tap [$feed getMaster] $left] }
        }
        if {abs([lindex $best 2]) > $feed_tolerance} {
            lassign [$feed getLocation] x y
            set goal [expr {$start - $error}]
            foreach net [nearest_taps $taps $goal [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 8 \
                    [expr {2 * $feed_reach}]] {
                foreach cell $feed_cells {
                    set left [feed_left $feed $name $net [$db findMaster $cell] $error $start]
                    if {abs($left) < abs([lindex $best 2])} { set best [list $net [$feed getMaster] $left] }
                }
            }
        }
        lassign $best net master left
        feed_left $feed $name $net $master $error $start
        if {$net ne $tap} { lappend left_taps $tap }
        set_dont_touch [get_cells [$feed getName]]
        lappend moved $feed
        puts [format "eco: round %d, %s fed by %s from %s, offset %.1f ps from its aim, %.1f by estimate" $round $name \
            [$master getName] [$net getName] $error $left]
    }
    global_route -start_incremental
    detailed_placement
    set nets $left_taps
    foreach feed $moved {
        foreach iterm [$feed getITerms] { lappend nets [$iterm getNet] }
    }
    foreach net [lsort -unique $nets] {
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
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
