source scripts/timing/session.tcl

# The memory collars' BIST multiplexers are in the netlist, so the
# functional constraints time every memory path with them in place.
open_partition
set report [open $reports/macro_slack_$corner.txt w]
puts $report "corner $corner"
write_annotation $report

# a pin that a tie cell drives carries no path
proc is_tied {pin} {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [get_property $driver instance] ref_name]]} { return 1 }
    }
    return 0
}

# worst setup path into each input bus and out of each output bus
foreach memory [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
    set name [get_full_name $memory]
    set groups {}
    foreach pin [get_pins -of_objects $memory] {
        if {[get_property $pin is_clock]} continue
        regsub {\[\d+\]$} [get_property $pin name] "" bus
        dict lappend groups [list $bus [get_property $pin direction]] $pin
    }
    dict for {key pins} $groups {
        lassign $key bus direction
        set search [expr {$direction eq "input" ? "-to" : "-through"}]
        set ends [find_timing_paths $search $pins -path_delay max -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
        if {[llength $ends]} {
            set end [lindex $ends 0]
            puts $report [format "group %s %s %s %d %.1f %s %s" $name $bus $direction [llength $pins] \
                [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        } else {
            set tied [llength [lmap pin $pins { expr {[is_tied $pin] ? $pin : [continue]} }]]
            puts $report [format "group %s %s %s %d none tied %d" $name $bus $direction [llength $pins] $tied]
        }
    }
}
puts $report "end"
close $report
