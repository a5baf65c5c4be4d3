source flow/top/route_settings.tcl

# One mode at one corner per session, as sign-off times them. Until the
# tree is built the clock is ideal with the latencies planned for it, and
# the uncertainty stands in for its skew. From the tree on the clocks
# propagate and the budgets count from them.
set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_detail_place"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set number [lindex [split $stage _] 0]
set built [expr {![string is integer $number] || $number >= 8}]
if {$built} { set ::clock_tree_built 1 }
open_stage $stage $corner constraints/harq_top/$mode.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set out [expr {$built ? "$reports/${number}_${mode}_$corner.txt" : "$reports/${number}_$mode.txt"}]
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_design_area >> $out
report_check_types -max_slew -max_capacitance -max_fanout >> $out
report_checks -path_delay max -group_path_count 30 -format end >> $out
report_checks -path_delay min -group_path_count 30 -format end >> $out
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out
if {$built} {
    report_clock_latency -digits 1 >> $out
    report_clock_skew -setup -digits 1 >> $out
    report_clock_skew -hold -digits 1 >> $out
}

# where the partitions' registers stand behind the top's
if {$built && $mode eq "func"} {
    set file [open $reports/${number}_partition_clock_$corner.txt w]
    partition_offsets $corner $file
    close $file
}
