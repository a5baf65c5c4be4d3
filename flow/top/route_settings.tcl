source flow/top/settings.tcl

# arrival at a pin, midway between early and late
proc arrival {pin {corner SS}} {
    if {$corner in [lmap scene [sta::scenes] { $scene name }]} {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    } else {
        with_output_to_variable text { report_arrival -digits 3 $pin }
    }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "cts: no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

# The partition's own insertion delay at a corner, midway between its
# earliest and latest register, as its view gives it at the pin's slew.
proc insertion {corner slew} {
    global abstract
    set file [open $abstract/harq_part_$corner.lib]
    set text [read $file]
    close $file
    set found {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
        set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"}]
        if {![regexp $pattern $text -> template values]} {
            error "cts: the partition view has no $type"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\) \{[^\}]*index_1\("([^"]+)"}]
        regexp $pattern $text -> index
        set slews [split $index ,]
        set times [split $values ,]
        set i 0
        while {$i < [llength $slews] - 2 && [lindex $slews $i+1] < $slew} { incr i }
        lassign [lrange $slews $i $i+1] s0 s1
        lassign [lrange $times $i $i+1] t0 t1
        lappend found [expr {$t0 + ($t1 - $t0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    expr {([lindex $found 0] + [lindex $found 1]) / 2}
}

# The offset of each partition's registers behind the top's at one corner:
# the arrival at its clk pin and its own insertion delay, against the mean
# of the top's registers.
proc partition_offsets {corner out} {
    global clock_offset
    set mean [mean_clock_arrival clk $corner]
    puts $out [format "%s top register mean latency %.1f" $corner $mean]
    foreach pin [lsort -dictionary [lmap pin [get_pins u_part*/clk] { get_full_name $pin }]] {
        set slew [get_property [get_pins $pin] slew_max_rise]
        set at [arrival $pin $corner]
        set inside [insertion $corner $slew]
        puts $out [format "%s %s pin %.1f insertion %.1f offset %.1f" $corner $pin $at $inside \
            [expr {$at + $inside - $mean}]]
    }
}

# A net is on the free part of the clk tree if only buffers stand between
# it and the port.
proc ungated {net} {
    set block [ord::get_db_block]
    set root [[$block findBTerm clk] getNet]
    while {$net ne $root} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Buffers of the free tree, with the arrival and place of each, that a
# partition's feed can tap. The feeds themselves are left out.
proc clock_taps {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set taps {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match *_clkbuf* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![ungated $net]} continue
        lassign [$inst getLocation] x y
        lappend taps [list $net [arrival [$inst getName]/Y] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    return $taps
}

# Taps within reach, nearest first by the arrival that they are guessed to
# give at the pin, with 20 ps for the feed buffer and 0.25 ps/um of wire.
proc nearest_taps {taps goal x y count {reach 0}} {
    global feed_reach
    if {$reach == 0} { set reach $feed_reach }
    set ranked {}
    foreach tap $taps {
        lassign $tap net at tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $reach} continue
        set guess [expr {$at + 20.0 + 0.25 * $distance}]
        lappend ranked [list [expr {abs($guess - $goal)}] $net]
    }
    if {![llength $ranked]} { error "no clock tree buffer within $reach um of $x $y" }
    lmap entry [lrange [lsort -real -index 0 $ranked] 0 $count-1] { lindex $entry 1 }
}

# routing stages
set route_threads 8
set route_adjustment_low 0.45
set route_adjustment_high 0.25
set congestion_iterations 100
set route_drc_iterations 64
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set extraction_rules $kit/rcx_patterns.rules
# The routed repair aims 30 ps above zero setup slack. With 10 ps, the
# east inputs ended 15 to 20 ps from a miss in top-route-10, and sign-off's
# slack differs from the flow's by about 5 ps.
set eco_setup_margin 30
# Hold aims 12 ps above zero. The repair's session read the scan inputs'
# hold at FF 8 ps better than the final report, one corner a session,
# after the feeds' trials had rerouted taps of the tree.
set eco_hold_margin 12

# Times the open stage on extracted wires at each corner and mode loaded.
# The extraction reaches the timer only by a SPEF, read back here, or the
# timer goes on with its estimates.
proc report_routed {stage} {
    global reports extraction_rules results
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results/${stage}.spef
    read_spef $results/${stage}.spef
    set out $reports/${stage}.txt
    report_worst_slack -max -digits 1 > $out
    report_tns -max -digits 1 >> $out
    report_worst_slack -min -digits 1 >> $out
    report_tns -min -digits 1 >> $out
    report_design_area >> $out
    report_check_types -max_slew -max_capacitance -max_fanout >> $out
    report_checks -path_delay max -group_path_count 20 -format end >> $out
    report_checks -path_delay min -group_path_count 20 -format end >> $out
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $out
}
