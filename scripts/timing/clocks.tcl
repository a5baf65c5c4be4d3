# Clock figures of one level, in picoseconds. A latency is the arrival of
# the rising edge at a clock pin, midway between the early and the late
# arrival, as the port budgets count it.

proc clock_pin_latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
    if {abs($early) > 1e20 || abs($late) > 1e20} { return "" }
    expr {($early + $late) / 2.0}
}

proc is_memory {instance} { string match fake* [get_property $instance ref_name] }

proc data_inputs {} {
    lmap port [all_inputs] { expr {[get_property $port is_clock] ? [continue] : $port} }
}

# {instance name: clock pin} of the rising-edge registers of a clock whose
# names match include and not exclude, memories and clock gates left out
proc register_clock_pins {clock include exclude} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set instance [get_property $pin instance]
        set name [get_full_name $instance]
        if {![string match $include $name] || [string match $exclude $name]} continue
        if {[is_memory $instance] || [string match ICG* [get_property $instance ref_name]]} continue
        dict set pins $name $pin
    }
    return $pins
}

proc latency_summary {latencies} {
    set count [llength $latencies]
    if {!$count} { return "count 0" }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / $count}]
    format "count %d min %.1f mean %.1f max %.1f skew %.1f" $count $low $mean $high [expr {$high - $low}]
}

# instances of the registers at one end (startpoint or endpoint) of the
# worst paths to each endpoint that the search reaches
proc path_registers {search side {per_endpoint 1}} {
    if {![llength [lindex $search 1]]} { return {} }
    set ends [find_timing_paths {*}$search -path_delay max -group_path_count 1000000 -endpoint_path_count $per_endpoint]
    set found {}
    foreach end $ends {
        set pin [get_property $end $side]
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [get_property $pin instance]] 1
    }
    dict keys $found
}

# Registers and port registers of one level. The searches find the paths
# from the level's inputs and to its outputs: from and to the ports for a
# level timed alone, through the pins for a partition copy in place.
proc write_clock_figures {file level clock include exclude into out_of} {
    set registers [register_clock_pins $clock $include $exclude]
    set latency {}
    dict for {name pin} $registers {
        set value [clock_pin_latency $pin]
        if {$value ne ""} { dict set latency $name $value }
    }
    puts $file "clock $level $clock registers [latency_summary [dict values $latency]]"
    if {![dict size $latency]} return
    set mean [expr {[tcl::mathop::+ {*}[dict values $latency]] / [dict size $latency]}]

    set port_latency {}
    set worst_distance 0.0
    set worst_register none
    foreach name [concat [path_registers $into endpoint] [path_registers $out_of startpoint]] {
        if {![dict exists $latency $name] || [dict exists $port_latency $name]} continue
        set value [dict get $latency $name]
        dict set port_latency $name $value
        if {abs($value - $mean) >= $worst_distance} {
            set worst_distance [expr {abs($value - $mean)}]
            set worst_register $name
        }
    }
    puts $file "clock $level $clock ports [latency_summary [dict values $port_latency]]"
    puts $file [format "clock %s %s port_distance %.1f register_mean %.1f worst %s" \
        $level $clock $worst_distance $mean $worst_register]
}

# Each memory's clock pins against the registers that launch into it and
# capture from it. A memory input has few endpoints, so up to 50 paths to
# each are followed to find its launching registers.
proc write_memory_clocks {file level} {
    set latency {}
    dict for {name pin} [register_clock_pins clk * ""] {
        set value [clock_pin_latency $pin]
        if {$value ne ""} { dict set latency $name $value }
    }
    foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
        set name [get_full_name $memory]
        set clock_pins {}
        set data_pins {}
        foreach pin [get_pins -of_objects $memory -filter "direction == input"] {
            if {[get_property $pin is_clock]} { lappend clock_pins $pin } else { lappend data_pins $pin }
        }
        foreach pin $clock_pins {
            set value [clock_pin_latency $pin]
            puts $file [format "memory_pin %s %s %s" $level [get_full_name $pin] [expr {$value eq "" ? "none" : [format %.1f $value]}]]
        }
        foreach {side search end count} [list launch [list -to $data_pins] startpoint 50 capture [list -from $clock_pins] endpoint 1] {
            set values {}
            foreach register [path_registers $search $end $count] {
                if {[dict exists $latency $register]} { lappend values [dict get $latency $register] }
            }
            puts $file "memory_registers $level $name $side [latency_summary $values]"
        }
    }
}
