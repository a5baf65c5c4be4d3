# Each line holds a kind and its fields, separated by tabs. A command that
# no rule below knows stops the run, so that no constraint is left out
# unseen.

proc emit {args} {
    puts [join $args \t]
}

proc get_ports {args} {
    set found {}
    foreach arg $args {
        if {[string match -* $arg]} continue
        lappend found {*}$arg
    }
    return $found
}
# clocks are marked, since a clock and its port share a name
proc get_clocks {args} {
    lmap clock [get_ports {*}$args] { string cat @ $clock }
}

# inner objects play no part in port budgets
foreach query {get_pins get_cells get_nets get_lib_cells all_registers} {
    proc $query {args} { return {} }
}
proc all_inputs {args} { return {} }
proc all_outputs {args} { return {} }
proc get_full_name {object} { return $object }

foreach command {set_driving_cell set_load set_timing_derate set_false_path set_multicycle_path
                 set_propagated_clock set_max_transition set_max_fanout set_max_capacitance set_disable_timing
                 set_clock_groups set_input_transition set_clock_latency set_dont_touch} {
    proc $command {args} { return {} }
}

# Options that take a value, and those that stand alone.
proc split_options {words valued} {
    set options {}
    set rest {}
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in $valued} {
            dict set options $word [lindex $words [incr i]]
        } elseif {[string match -* $word] && ![string is double -strict $word]} {
            dict set options $word 1
        } else {
            lappend rest $word
        }
    }
    list $options $rest
}

proc create_clock {args} {
    lassign [split_options $args {-name -period -waveform}] options rest
    set sources [concat {*}$rest]
    set name [expr {[dict exists $options -name] ? [dict get $options -name] : [lindex $sources 0]}]
    emit clock $name [dict get $options -period] {*}$sources
}

proc set_clock_uncertainty {args} {
    lassign [split_options $args {}] options rest
    lassign $rest value clocks
    foreach edge {setup hold} {
        if {[dict exists $options -$edge] || (![dict exists $options -setup] && ![dict exists $options -hold])} {
            emit uncertainty $edge $value {*}[string map {@ {}} $clocks]
        }
    }
}

proc port_delay {kind words} {
    lassign [split_options $words {-clock -reference_pin}] options rest
    if {[llength $rest] != 2} {
        error "set_${kind}_delay $words: expected a delay and ports"
    }
    lassign $rest value ports
    if {![dict exists $options -clock]} {
        error "set_${kind}_delay $words: no clock"
    }
    set ends {}
    foreach end {max min} {
        if {[dict exists $options -$end]} { lappend ends $end }
    }
    if {![llength $ends]} { set ends {max min} }
    foreach end $ends {
        emit delay $kind $end [string map {@ {}} [dict get $options -clock]] $value {*}$ports
    }
}
proc set_input_delay {args} { port_delay input $args }
proc set_output_delay {args} { port_delay output $args }

proc set_case_analysis {value objects} {
    if {[llength $objects]} { emit case $value {*}$objects }
}

proc set_max_delay {args} {
    lassign [split_options $args {-from -to -through}] options rest
    set ports [lsearch -all -inline -not [dict get $options -from] @*]
    if {[llength $ports]} {
        emit max_delay [lindex $rest 0] {*}$ports
    }
}

# The sign-off's helper measures the mean clock arrival in a timer. Here
# the budgets count from the clock itself, which is what it gives before
# the tree is built.
rename source read_file
proc source {path} {
    if {[string match /opt/signoff/* $path]} {
        proc ::at_mean_arrival {clock} { list -clock $clock }
        return
    }
    uplevel #0 [list read_file $path]
}

set variables [lindex $argv 0]
foreach sdc [lrange $argv 1 end] {
    source $sdc
}
foreach name $variables {
    if {[info exists ::$name]} {
        emit variable $name [set ::$name]
    }
}
