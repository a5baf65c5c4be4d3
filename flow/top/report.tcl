source flow/top/settings.tcl

# One mode per session at the slow corner. Until the tree is built the
# clock is ideal with the latencies planned for it, and the uncertainty
# stands in for its skew.
set mode $::env(MODE)
open_stage 7_detail_place SS constraints/harq_top/$mode.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set out $reports/7_$mode.txt
report_worst_slack -max -digits 1 > $out
report_tns -max -digits 1 >> $out
report_worst_slack -min -digits 1 >> $out
report_design_area >> $out
report_check_types -max_slew -max_capacitance -max_fanout >> $out
report_checks -path_delay max -group_path_count 30 -format end >> $out
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $out
