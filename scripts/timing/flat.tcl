source scripts/timing/session.tcl
source scripts/timing/clocks.tcl

set copies [open_assembly]
set report [open $reports/flat_$corner.txt w]
set paths [open $reports/flat_${corner}_paths.txt w]
puts $report "corner $corner"
write_annotation $report

# The top's port budgets count from the register nearest the mean arrival
# of the top's own registers, as in the top's sign-off.
puts $report "figure reference_register_queries $::top_register_queries"
foreach {clock words} [list clk [expr {[info exists core_io] ? $core_io : ""}] \
        reg_clk [expr {[info exists register_io] ? $register_io : ""}]] {
    if {[llength $words] == 4} {
        set reference [lindex $words 3]
        puts $report [format "reference %s %s %.1f" $clock [get_full_name $reference] [clock_pin_latency $reference]]
    } else {
        puts $report "reference $clock none"
    }
}

# partition pins in place, the clock pin aside
set into_copies {}
set out_of_copies {}
foreach copy $copies {
    dict set into $copy {}
    dict set out_of $copy {}
    foreach pin [get_pins $copy/*] {
        if {[get_property $pin is_clock]} continue
        dict lappend [expr {[get_property $pin direction] eq "input" ? "into" : "out_of"}] $copy $pin
    }
    lappend into_copies {*}[dict get $into $copy]
    lappend out_of_copies {*}[dict get $out_of $copy]
}

# Worst paths overall, between registers, across the partition pins and
# at the top's ports. The groups that start at a register leave out the
# paths that end at a port, which the port groups take.
set registers [all_registers -clock_pins]
set checks [expr {$corner eq "SS" ? {setup max hold min} : {hold min}}]
set groups [list all {} internal [list -from $registers] \
    top_to_partition [list -from $registers -through $into_copies] \
    partition_to_top [list -from $registers -through $out_of_copies] \
    from_ports [list -from [data_inputs]] to_ports [list -to [all_outputs]]]
foreach {check delay} $checks {
    foreach {group search} $groups {
        set found [find_timing_paths {*}$search -path_delay $delay -sort_by_slack -group_path_count 1000 -endpoint_path_count 1]
        set ends {}
        foreach end $found {
            if {$group ni {all to_ports} && [get_property [get_property $end endpoint] is_port]} continue
            lappend ends $end
            if {[llength $ends] == 10} break
        }
        if {![llength $ends]} {
            puts $report "worst $check $group none"
            continue
        }
        puts $report [format "worst %s %s %.1f" $check $group [get_property [lindex $ends 0] slack]]
        foreach end $ends {
            puts $report [format "path %s %s %.1f %s %s" $check $group [get_property $end slack] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        puts $paths "==> $check $group"
        set worst [lindex $ends 0]
        with_output_to_variable text {
            report_checks -path_delay $delay -through [get_property $worst startpoint] -to [get_property $worst endpoint] -digits 1
        }
        puts $paths $text
    }
}
close $paths

# clock figures of the top's own registers and of each copy in place
foreach clock {clk reg_clk} {
    write_clock_figures $report harq_top $clock * u_part*/* [list -from [data_inputs]] [list -to [all_outputs]]
}
foreach copy $copies {
    write_clock_figures $report $copy clk $copy/* "" \
        [list -through [dict get $into $copy]] [list -through [dict get $out_of $copy]]
}
puts $report "end"
close $report
