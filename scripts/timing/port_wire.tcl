# growth of each data input's late net delay with the slew at its port,
# derated as the timer gives it
proc write_port_wire {path} {
    set slews {0 5 10 20 40 80 160 320}
    set sources {}
    foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
    set file [open $path w]
    set clocked {}
    foreach port [all_inputs] {
        if {$port in $sources} continue
        lappend clocked $port
    }
    foreach port $clocked {
        set sinks [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
        if {![llength $sinks]} continue
        foreach edge {rise fall} {
            set base ""
            set row {}
            foreach slew $slews {
                set_input_transition -$edge $slew $port
                set worst 0
                foreach sink $sinks {
                    set worst [expr {max($worst, [get_property $sink arrival_max_$edge])}]
                }
                if {$base eq ""} { set base $worst }
                lappend row $slew [format %.4f [expr {$worst - $base}]]
            }
            set_input_transition -$edge 0 $port
            puts $file "[get_name $port] $edge $row"
        }
    }
    close $file
}
