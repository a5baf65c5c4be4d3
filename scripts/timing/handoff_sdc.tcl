source scripts/timing/session.tcl

# the level's final netlist and parasitics, partitions by their views
set level $::env(LEVEL)
set mode $::env(MODE)
foreach name {NETLIST SPEF SDC} { require_file $::env($name) }

read_corner_libraries
if {$level eq "harq_top"} {
    set part_view $::env(PART_VIEWS)/harq_part_$corner.lib
    require_file $part_view
    read_liberty $part_view
}
read_verilog $::env(NETLIST)
link_design $level

# The constraints are read as sign-off reads them, after the parasitics,
# so that the port budgets of the copies find the register nearest the
# mean clock arrival at this corner alone.
read_mode $::env(SDC) [list "" $::env(SPEF)]

# Once read, the constraints are written with every name and number
# resolved, the reference register of the port budgets included.
if {[info exists ::env(WRITE)]} {
    write_sdc -digits 4 $::env(WRITE)
}

set report [open $::env(FIGURES) w]
puts $report "level $level"
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "constraints $::env(SDC)"

# slack in ps, from the timer's seconds or from a path's own figure,
# which is in the session's unit
proc ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}
proc slack {end} {
    format %.2f [get_property $end slack]
}

# worst endpoints of the whole level
set worst_count 100
foreach {kind side} {setup max hold min} {
    puts $report "worst $kind [ps [sta::worst_slack_cmd $side]]"
    foreach end [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 \
            -sort_by_slack] {
        puts $report "path $kind [get_full_name [get_property $end endpoint]] [slack $end]"
    }
}

# The worst slack through each port, since the port budgets are what the
# two files may differ in. A port that no path times has none.
foreach port [lsort -dictionary [lmap port [concat [all_inputs] [all_outputs]] { get_name $port }]] {
    foreach {kind property} {setup slack_max hold slack_min} {
        set value [get_property [get_ports $port] $property]
        if {$value ne "" && abs($value) < 1e6} {
            puts $report "port $kind $port [format %.2f $value]"
        }
    }
}
puts $report "end"
close $report
