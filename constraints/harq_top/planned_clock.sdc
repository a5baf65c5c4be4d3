# Placement only, until the top's clock tree is built. The clock stays
# ideal, and the tree is stood in for by the latencies that it is planned
# to have at the slow corner. Sign-off times the built tree and never reads
# this file.
set top_insertion 300
set partition_insertion 219
set clock_offset 150

# The top's own registers are balanced among themselves, those of the
# register port too, because in shift the tester drives both clocks in step
# and the paths between them are timed.
set_clock_latency $top_insertion [get_clocks {clk reg_clk}]

# Each partition's clk pin is fed early by its own insertion delay less the
# offset that its port budgets carry, at 231 ps, so that its registers run
# 150 ps behind the top's. An ideal latency on a block's clock pin is taken
# as that of the registers inside, and the timer takes the view's own tree
# off it, so the pin is given the registers' latency.
set partition_feed [expr {$top_insertion - ($partition_insertion - $clock_offset)}]
set_clock_latency [expr {$partition_feed + $partition_insertion}] [get_pins u_part*/clk]
