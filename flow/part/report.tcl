source flow/part/settings.tcl

# One mode at one corner per session, as sign-off times them, with the
# clock tree propagated and the budgets counted from it.
set mode $::env(MODE)
set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage 9_cts $corner constraints/harq_part/$mode.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set out $reports/9_${mode}_$corner.txt
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_tns -min -digits 1 >> $out
report_design_area >> $out
report_check_types -max_slew -max_capacitance -max_fanout >> $out
report_checks -path_delay max -group_path_count 30 -format end >> $out
report_checks -path_delay min -group_path_count 30 -format end >> $out
report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out
report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $out

# latency of the tree, at the register pins and from their mean
if {$mode eq "func"} {
    set out $reports/9_clock_$corner.txt
    set mean [mean_clock_arrival clk]
    set file [open $out w]
    puts $file [format "clk %s mean register latency %.1f" $corner $mean]
    close $file
    report_clock_latency -clock clk -digits 1 >> $out
    report_clock_skew -setup -clock clk -digits 1 >> $out
    report_clock_skew -hold -clock clk -digits 1 >> $out
}
