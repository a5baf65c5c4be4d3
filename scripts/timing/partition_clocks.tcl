source scripts/timing/session.tcl
source scripts/timing/clocks.tcl

open_partition
set report [open $reports/clocks_harq_part_$corner.txt w]
puts $report "corner $corner"
write_annotation $report
write_clock_figures $report harq_part clk * "" [list -from [data_inputs]] [list -to [all_outputs]]
write_memory_clocks $report harq_part
puts $report "end"
close $report
