source flow/top/route_settings.tcl

# Setup is repaired at the slow corner and hold at the fast one, so both
# are loaded, with scan shift for its hold. The planned latencies are left
# out, since the tree replaces them.
set ::clock_tree_built 0
open_stage 7_detail_place {SS FF} constraints/harq_top/layout.sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The partitions' clock pins are taken off the clock while the tree is
# built. As sinks they would be balanced against the top's registers,
# which would undo the offset that their port budgets carry.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
        [$inst findITerm clk] disconnect
    }
}
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# A clock of ten registers or fewer can be left without a tree, its sinks
# straight on the port.
foreach port {clk reg_clk} {
    set net [[$block findBTerm $port] getNet]
    set sinks [llength [$net getITerms]]
    if {$sinks > 1 || ![string match clkbuf* [[[lindex [$net getITerms] 0] getInst] getName]]} {
        insert_buffer -net $port -buffer_cell $clock_buffer -buffer_name ${port}_root -net_name ${port}_root
        puts "cts: $port had $sinks sinks on its port, now behind ${port}_root"
    }
}

# Budgets now count from the register nearest the mean clock arrival, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_modes constraints/harq_top/layout.sdc
estimate_parasitics -placement

# During scan shift the tester drives clk and reg_clk in step, and the
# paths between them are timed. The register port's short tree is delayed
# at its root until its registers meet the core registers' mean, which
# spares the hold buffers that every crossing would need otherwise. The
# core tree is 0.70 times as fast at FF as at SS, which only the clock
# buffer comes near, so the chain is of clock buffers and stops where the
# larger of the two corners' gaps is least.
set port_box [[lindex [[$block findBTerm reg_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set top_mean [dict create SS [mean_clock_arrival clk SS] FF [mean_clock_arrival clk FF]]
proc port_gap {} {
    global top_mean
    lmap corner {SS FF} { expr {[dict get $top_mean $corner] - [mean_clock_arrival reg_clk $corner]} }
}
proc worst {gaps} { tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }] }
set chain {}
set gaps [port_gap]
while {[lindex $gaps 0] > $feed_tolerance} {
    set delay [insert_buffer -net reg_clk -buffer_cell $clock_buffer -buffer_name reg_clk_delay \
        -net_name reg_clk_delay -location [list $port_x [expr {1.0 + 0.27 * [llength $chain]}]]]
    estimate_parasitics -placement
    set next [port_gap]
    if {[worst $next] > [worst $gaps]} {
        remove_buffers [get_name $delay]
        estimate_parasitics -placement
        break
    }
    lappend chain $delay
    set gaps $next
    if {[llength $chain] > 40} { error "cts: reg_clk still [format %.1f [lindex $gaps 0]] ps early" }
}
if {[llength $chain]} { set_dont_touch $chain }
puts [format "cts: reg_clk delayed by %d cells, %.1f ps (SS) and %.1f ps (FF) before the core mean" \
    [llength $chain] {*}$gaps]

set taps [clock_taps]

# Each partition's clk pin is fed by a buffer of its own just south of the
# pin. The buffers are made legal first, since the feeds are timed from
# where they stand.
set feeds {}
foreach partition $partitions {
    set name [$partition getName]
    set pin [$partition findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMin] / double($dbu) - 1.0}]
    set target [expr {[dict get $top_mean SS] + $clock_offset - [insertion SS 20.0]}]
    $pin connect [lindex [nearest_taps $taps $target $x $y 1] 0]
    set feed [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] \
        -location [list $x $y] -buffer_name ${name}_clkbuf -net_name ${name}_clk]
    lappend feeds [list $name [sta::sta_to_db_inst $feed] $x $y $target]
}
detailed_placement
estimate_parasitics -placement
set mean [mean_clock_arrival clk SS]

# Each feed is set by its tap on the tree and the drive of its buffer, so
# that the partition's registers stand the planned offset behind the
# top's. Feeds share taps, so a second pass sets the first ones again.
proc feed_error {name feed net master} {
    global mean clock_offset
    set input [$feed findITerm A]
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
    if {[$feed getMaster] ne $master} { $feed swapMaster $master }
    estimate_parasitics -placement
    set slew [get_property [get_pins $name/clk] slew_max_rise]
    expr {[arrival $name/clk] + [insertion SS $slew] - $mean - $clock_offset}
}
set db [ord::get_db]
for {set pass 0} {$pass < 2} {incr pass} {
    foreach entry $feeds {
        lassign $entry name feed x y target
        set master [$feed getMaster]
        set net [[$feed findITerm A] getNet]
        if {abs([feed_error $name $feed $net $master]) <= $feed_tolerance} continue
        # The guess can miss by 20 ps where the taps near a pin are all
        # late, so a feed still off its aim tries more taps from further.
        set best ""
        foreach {count reach} [list 3 $feed_reach 8 [expr {2 * $feed_reach}]] {
            foreach net [nearest_taps $taps $target $x $y $count $reach] {
                foreach cell $feed_cells {
                    set master [$db findMaster $cell]
                    set error [feed_error $name $feed $net $master]
                    if {$best eq "" || abs($error) < abs([lindex $best 2])} { set best [list $net $master $error] }
                }
            }
            if {abs([lindex $best 2]) <= $feed_tolerance} break
        }
        lassign $best net master error
        feed_error $name $feed $net $master
        puts [format "cts: %s clk fed by %s from %s, offset %.1f ps from its aim" $name [$master getName] \
            [$net getName] $error]
    }
}
foreach entry $feeds {
    set_dont_touch [get_cells [[lindex $entry 1] getName]]
}

# Setup, then hold with a margin, then setup again, where hold padding on
# shared nets cost it.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

estimate_parasitics -placement
set out $reports/8_cts.txt
report_clock_latency -digits 1 > $out
report_clock_skew -setup -digits 1 >> $out
report_clock_skew -hold -digits 1 >> $out
report_worst_slack -max -digits 1 >> $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_design_area >> $out

# the offset of each partition's registers behind the top's
set out [open $reports/8_partition_clock.txt w]
partition_offsets SS $out
partition_offsets FF $out
close $out

save_stage 8_cts
