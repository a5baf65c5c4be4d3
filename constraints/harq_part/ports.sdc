# Budgets count from the mean clock arrival at the partition's registers,
# which run clock_offset behind the top's boundary registers. Inputs gain the
# offset and outputs lose it, around an even split of the cycle.
set clock_offset 150
set input_budget [expr {$clock_period / 2 - $clock_offset}]
set output_budget [expr {$clock_period / 2 + $clock_offset}]

# Data from the top can change soon after the top's edge, which comes before
# the partition's, so the partition holds its inputs for a window. At the
# fast corner the offset is 72 to 95 ps (flat timing, run flat-2) and the
# top's quickest launch, a port buffer, takes about 15 ps, so the window is
# 80 ps. Held for 80 ps at the fast corner, an input is held for about three
# times as long at the slow one, which covers the 150 ps offset there.
# An output changes after the partition's edge and needs no hold delay.
set hold_window 80
proc port_budget {reference inputs outputs} {
    global input_budget output_budget hold_window
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $input_budget $inputs
        set_input_delay {*}$reference -min [expr {-$hold_window}] $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $output_budget $outputs
        set_output_delay {*}$reference -min 0 $outputs
    }
}

source /opt/signoff/sdc.tcl
set strip [at_mean_arrival clk]

# reset and time
port_budget $strip [get_ports {rst now[*]}] {}

# grant queue
port_budget $strip [get_ports {grant_valid grant_data[*]}] [get_ports grant_ready]

# job hand-over to the head buffer
port_budget $strip [get_ports {job_done job_done_tag[*] job_done_dispatched job_evict job_evict_tag[*]}] \
    [get_ports {job_valid job_data[*]}]

# result lanes
port_budget $strip [get_ports {res_valid[*] res_data[*]}] {}

# feedback
port_budget $strip [get_ports fb_ready] [get_ports {fb_valid fb_data[*]}]

# register access
port_budget $strip [get_ports {cfg_sel cfg_write cfg_addr[*] cfg_wdata[*]}] \
    [get_ports {cfg_ack cfg_rdata[*]}]

# memory BIST and status
port_budget $strip [get_ports bist_start] [get_ports {bist_done bist_fail[*] init_done idle}]

# test
port_budget $strip [get_ports {scan_en test_mode scan_in[*]}] [get_ports {scan_out[*]}]
