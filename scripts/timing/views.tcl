source scripts/timing/session.tcl

# the level's final netlist and parasitics, partitions by their views
set level $::env(LEVEL)
foreach name {NETLIST SPEF SDC} { require_file $::env($name) }
read_corner_libraries
if {$level eq "harq_top"} {
    set part_view $::env(PART_VIEWS)/harq_part_$corner.lib
    require_file $part_view
    read_liberty $part_view
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# The view's own constraints, less its port delays, drivers and loads, which
# the view's writer sets aside as well. Exceptions are kept back until the
# values are taken, so that every path is timed as a plain check against
# its clock's latency, as the view's arcs are.
set held {}
set set_aside {set_input_delay set_output_delay set_driving_cell set_load}
set kept_back {set_false_path set_max_delay set_min_delay set_multicycle_path}
foreach command [concat $set_aside $kept_back] {
    rename ::$command ::sdc_$command
}
foreach command $set_aside {
    proc ::$command {args} {}
}
foreach command $kept_back {
    proc ::$command {args} "lappend ::held \[linsert \$args 0 $command\]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach command [concat $set_aside $kept_back] {
    rename ::$command {}
    rename ::sdc_$command ::$command
}
set_propagated_clock [all_clocks]

set report [open $reports/views_${level}_$corner.txt w]
puts $report "corner $corner"
puts $report "level $level"
write_annotation $report

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set sources {}
foreach clock [all_clocks] {
    lappend sources {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}
set data_inputs {}
foreach port [lsort -dictionary [lmap port [all_inputs] { get_name $port }]] {
    puts $report "port $port input"
    if {$port ni $sources} { lappend data_inputs $port }
}
set outputs [lsort -dictionary [lmap port [all_outputs] { get_name $port }]]
foreach port $outputs {
    puts $report "port $port output"
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} { return none }
    get_name $clock
}

# Worst value of one kind of arc at one port and edge, by clock, from path
# ends in ps: setup and hold margins at an input (clock latency taken off
# the data delay, library check added), clock to output at an output.
proc port_values {kind port edge clock} {
    set side [expr {$kind in {setup late} ? "max" : "min"}]
    set direction [expr {$kind in {setup hold} ? "from" : "to"}]
    set ends [find_timing_paths -${edge}_$direction [get_ports $port] -path_delay $side \
        -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    foreach end $ends {
        if {[clock_name [$end source_clk]] ne $clock || [clock_name [$end target_clk]] ne $clock} continue
        switch $kind {
            setup { set value [expr {[$end data_arrival_time] - [$end target_clk_delay] + [$end margin]}] }
            hold { set value [expr {[$end target_clk_delay] - [$end data_arrival_time] + [$end margin]}] }
            default {
                if {[get_property [get_property $end startpoint] is_port]} continue
                set value [$end data_arrival_time]
            }
        }
        set value [expr {$value * 1e12}]
        if {$worst eq "" || ($kind eq "early" ? $value < $worst : $value > $worst)} { set worst $value }
    }
    return $worst
}

# Each condition sets the slew at every input, the clocks' included, and
# the load on every output beyond its own wire. Bare is the views' first
# table entry. Light and loaded stand for a short and a long wire at the
# level above, the latter with the constraints' 10 fF.
set conditions {bare {0 0} light {20 3} loaded {40 10}}
foreach {condition setting} $conditions {
    puts $report "condition $condition [join $setting]"
}

proc write_values {kinds ports} {
    global conditions clocks report
    foreach {condition setting} $conditions {
        lassign $setting slew load
        set_input_transition $slew [all_inputs]
        set_load $load [all_outputs]
        foreach clock $clocks {
            if {"setup" in $kinds} {
                set_input_delay 0 -clock $clock $ports
            } else {
                set_output_delay 0 -clock $clock $ports
            }
            foreach port $ports {
                foreach kind $kinds {
                    foreach edge {rise fall} {
                        set value [port_values $kind $port $edge $clock]
                        if {$value ne ""} {
                            puts $report [format "value %s %s %s %s %s %.2f" $condition $kind $port $edge $clock $value]
                        }
                    }
                }
            }
        }
    }
}

# The views' checks carry the constraints' derates, and their delays carry
# none, since the level above derates a block's delays as its own.
write_values {setup hold} $data_inputs
unset_timing_derate
write_values {late early} $outputs

# Which arcs the constraints time at all, with the exceptions in place.
foreach command $held {
    {*}$command
}
set_input_transition 0 [all_inputs]
set_load 0 [all_outputs]
foreach clock $clocks {
    set_input_delay 0 -clock $clock $data_inputs
    set_output_delay 0 -clock $clock $outputs
    foreach {kind side direction} {setup max from hold min from late max to early min to} {
        foreach port [expr {$direction eq "from" ? $data_inputs : $outputs}] {
            foreach end [find_timing_paths -$direction [get_ports $port] -path_delay $side \
                    -group_path_count 20 -endpoint_path_count 1] {
                if {[clock_name [$end source_clk]] ne $clock || [clock_name [$end target_clk]] ne $clock} continue
                if {$direction eq "to" && [get_property [get_property $end startpoint] is_port]} continue
                puts $report "timed $kind $port $clock"
                break
            }
        }
    }
}
puts $report "end"
close $report
