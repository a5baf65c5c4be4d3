source flow/top/route_settings.tcl
source $::env(ROUTED_REPAIR)

# The last setup and hold misses are mended on the routed database, with
# extracted wires at both corners and scan shift's hold at FF. Each round
# reroutes only the nets that it touched.
set ::clock_tree_built 1
open_stage 10_detail_route {SS FF} constraints/harq_top/layout.sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers
report_routed 10_before_eco

# The routed clock moves the partitions' offsets by up to 25 ps from what
# the placement estimates give, since rerouting a tap of the tree moves
# every feed on it. Each feed that is off by more than the tolerance on
# extracted wires therefore tries the settings (tap and buffer) that its
# estimate ranks best, each routed and extracted, and keeps the one that
# leaves the worst feed of all eight nearest its aim. Routing a setting
# again gives the same wires, so the kept setting is measured again once.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc feed_driver {name} {
    set block [ord::get_db_block]
    foreach iterm [[[$block findITerm $name] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco: $name has no feed buffer"
}

# offset of each partition's registers from its aim, on extracted wires
proc feed_offsets {} {
    global extraction_rules results clock_offset
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results/10_feeds.spef
    read_spef $results/10_feeds.spef
    set mean [mean_clock_arrival clk SS]
    set offsets {}
    foreach pin [lsort -dictionary [lmap pin [get_pins u_part*/clk] { get_full_name $pin }]] {
        set slew [get_property [get_pins $pin] slew_max_rise]
        dict set offsets $pin [expr {[arrival $pin] + [insertion SS $slew] - $mean - $clock_offset}]
    }
    return $offsets
}

proc worst_offset {offsets} {
    tcl::mathfunc::max {*}[lmap {pin offset} $offsets { expr {abs($offset)} }]
}

# Connects a feed to a tap with a buffer at a place and routes again the
# nets whose pins changed: the feed's own, and the taps that it leaves and
# joins.
proc set_feed {feed net master x y} {
    global db route_threads reports
    set input [$feed findITerm A]
    set old [$input getNet]
    unset_dont_touch [get_cells [$feed getName]]
    if {$old ne $net} {
        $input disconnect
        $input connect $net
    }
    if {[[$feed getMaster] getName] ne $master} { $feed swapMaster [$db findMaster $master] }
    if {[$feed getLocation] ne [list $x $y]} {
        $feed setLocation $x $y
        $feed setPlacementStatus PLACED
    }
    set_dont_touch [get_cells [$feed getName]]
    route_feed $feed [list $old $net]
}

proc route_feed {feed nets} {
    global route_threads reports
    global_route -start_incremental
    detailed_placement
    foreach iterm [$feed getITerms] { lappend nets [$iterm getNet] }
    foreach each [lsort -unique $nets] {
        if {$each eq "NULL" || [$each getSigType] ne "SIGNAL"} continue
        set wire [$each getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    set_thread_count $route_threads
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/10_eco_drc.rpt -verbose 0
    set_thread_count 4
}

# A second buffer beside the feed, between its tap and its input, for a
# feed that every tap leaves early.
proc add_series {feed master} {
    global db
    set block [ord::get_db_block]
    set input [$feed findITerm A]
    set tap [$input getNet]
    unset_dont_touch [get_cells [$feed getName]]
    set series [odb::dbInst_create $block [$db findMaster $master] "[$feed getName]_series"]
    set net [odb::dbNet_create $block "[$feed getName]_series_clk"]
    $net setSigType SIGNAL
    [$series findITerm A] connect $tap
    $input disconnect
    $input connect $net
    [$series findITerm Y] connect $net
    lassign [$feed getLocation] x y
    $series setLocation $x $y
    $series setPlacementStatus PLACED
    global_connect
    set_dont_touch [get_cells [list [$feed getName] [$series getName]]]
    route_feed $feed [list $tap]
}

proc drop_series {feed} {
    set block [ord::get_db_block]
    set series [$block findInst "[$feed getName]_series"]
    unset_dont_touch [get_cells [list [$feed getName] [$series getName]]]
    set tap [[$series findITerm A] getNet]
    set net [[$feed findITerm A] getNet]
    set input [$feed findITerm A]
    $input disconnect
    odb::dbInst_destroy $series
    odb::dbNet_destroy $net
    $input connect $tap
    set_dont_touch [get_cells [$feed getName]]
    route_feed $feed [list $tap]
}

# The settings of a feed within reach, each with the change in arrival
# at the pin that it gives by estimate.
proc feed_settings {name feed offset} {
    global feed_cells feed_reach db dbu
    unset_dont_touch [get_cells [$feed getName]]
    estimate_parasitics -placement
    set start [arrival $name]
    set tap [[$feed findITerm A] getNet]
    set master [[$feed getMaster] getName]
    lassign [$feed getLocation] x y
    set ranked {}
    foreach net [lsort -unique [concat $tap [nearest_taps [clock_taps] [expr {$start - $offset}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] 8 \
            [expr {2 * $feed_reach}]]]] {
        foreach cell $feed_cells {
            if {$net eq $tap && $cell eq $master} continue
            set input [$feed findITerm A]
            if {[$input getNet] ne $net} {
                $input disconnect
                $input connect $net
            }
            if {[[$feed getMaster] getName] ne $cell} { $feed swapMaster [$db findMaster $cell] }
            estimate_parasitics -placement
            lappend ranked [list [expr {[arrival $name] - $start}] $net $cell]
        }
    }
    set input [$feed findITerm A]
    if {[$input getNet] ne $tap} {
        $input disconnect
        $input connect $tap
    }
    $feed swapMaster [$db findMaster $master]
    set_dont_touch [get_cells [$feed getName]]
    return $ranked
}

# Trials: the settings that the estimate ranks best with the feed where
# it stands, then the feed moved a third and two thirds of the way towards
# its own tap. Where none comes within the tolerance, the early setting
# nearest its aim is tried through a second buffer.
set feed_trials 6
set series_cells {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set offsets [feed_offsets]
puts [format "eco: feeds before, worst offset %.1f ps: %s" [worst_offset $offsets] \
    [join [lmap {pin offset} $offsets { format "%s %.1f" $pin $offset }] ", "]]
foreach {name offset} [lsort -stride 2 -index 1 -real -decreasing [concat {*}[lmap {pin offset} $offsets { list $pin [expr {abs($offset)}] }]]] {
    set offset [dict get $offsets $name]
    if {abs($offset) <= $feed_tolerance} continue
    set feed [feed_driver $name]
    set tap [[$feed findITerm A] getNet]
    set master [[$feed getMaster] getName]
    lassign [$feed getLocation] x y
    set best [list [worst_offset $offsets] $tap $master $x $y ""]
    set ranked [lmap setting [feed_settings $name $feed $offset] {
        lassign $setting change net cell
        list [expr {abs($offset + $change)}] $net $cell [expr {$offset + $change}]
    }]
    set trials [lmap setting [lrange [lsort -real -index 0 $ranked] 0 $feed_trials-1] {
        lassign $setting distance net cell guess
        list $net $cell $x $y [format "%.1f ps by estimate" $guess]
    }]
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} { lassign [[$iterm getInst] getLocation] tap_x tap_y }
    }
    foreach share {0.333 0.667} {
        lappend trials [list $tap $master [expr {round($x + $share * ($tap_x - $x))}] \
            [expr {round($y + $share * ($tap_y - $y))}] [format "moved %.0f%% towards its tap" [expr {100 * $share}]]]
    }
    set early {}
    foreach trial $trials {
        lassign $trial net cell trial_x trial_y how
        set_feed $feed $net $cell $trial_x $trial_y
        set measured [feed_offsets]
        puts [format "eco: %s trial %s from %s, %s, %.1f measured, worst feed %.1f" $name $cell [$net getName] $how \
            [dict get $measured $name] [worst_offset $measured]]
        if {[worst_offset $measured] < [lindex $best 0]} {
            set best [list [worst_offset $measured] $net $cell $trial_x $trial_y ""]
        }
        if {[dict get $measured $name] < -$feed_tolerance} {
            lappend early [list [expr {-[dict get $measured $name]}] $net $cell $trial_x $trial_y]
        }
    }

    # the latest of the early settings, through a second buffer
    if {[lindex $best 0] > $feed_tolerance && [llength $early]} {
        lassign [lindex [lsort -real -index 0 $early] 0] offset_early net cell trial_x trial_y
        foreach series_cell $series_cells {
            set_feed $feed $net $cell $trial_x $trial_y
            add_series $feed $series_cell
            set measured [feed_offsets]
            puts [format "eco: %s trial %s from %s through %s, %.1f measured, worst feed %.1f" $name $cell [$net getName] \
                $series_cell [dict get $measured $name] [worst_offset $measured]]
            if {[worst_offset $measured] < [lindex $best 0]} {
                set best [list [worst_offset $measured] $net $cell $trial_x $trial_y $series_cell]
            }
            drop_series $feed
        }
    }

    lassign $best worst net cell best_x best_y series_cell
    set_feed $feed $net $cell $best_x $best_y
    if {$series_cell ne ""} { add_series $feed $series_cell }
    set offsets [feed_offsets]
    lassign [$feed getLocation] x y
    puts [format "eco: %s kept %s from %s%s at %.1f %.1f um, offset %.1f ps, worst feed %.1f" $name $cell [$net getName] \
        [expr {$series_cell eq "" ? "" : " through $series_cell"}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [dict get $offsets $name] [worst_offset $offsets]]
}
puts [format "eco: feeds after, worst offset %.1f ps: %s" [worst_offset $offsets] \
    [join [lmap {pin offset} $offsets { format "%s %.1f" $pin $offset }] ", "]]

set_thread_count $route_threads
routed_repair $eco_setup_margin $eco_hold_margin $extraction_rules
set_thread_count 4

report_routed 10_eco
save_stage 10_eco
