set clock_period 1250
set register_period 5000

# core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register port clock
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 140 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

source [file join [file dirname [info script]] common.sdc]

# test_mode and scan_en stay low outside test
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# register port crossing
# reg_clk is asynchronous to clk. Requests and acknowledges pass two-flop
# synchronizers, and the address, write data and read data are held until
# the synchronized level qualifies them, so only the wire and logic delay is
# bounded, to one core cycle.
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# no hold relation exists between the two clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# asynchronous resets
# rst_n and reg_rst_n reach only their two-flop synchronizers. The zero
# input delays merely start the paths, which are bounded like a crossing
# rather than timed to a clock edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay $clock_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# a reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival clk]
set register_io [at_mean_arrival reg_clk]

# grant and occupancy release, west
port_budget $core_io [expr {0.45 * $clock_period}] \
    [get_ports {grant_valid grant_data* occ_valid occ_data*}] [get_ports {grant_ready occ_ready}]

# llr pass-through, west to east
port_budget $core_io [expr {0.50 * $clock_period}] [get_ports llr_in*] [get_ports llr_out*]

# decoder jobs and results, east
port_budget $core_io [expr {0.50 * $clock_period}] \
    [get_ports {job*_ready res*_valid res*_data*}] [get_ports {job*_valid job*_data*}]

# feedback, north
port_budget $core_io [expr {0.40 * $clock_period}] [get_ports fb_ready] [get_ports {fb_valid fb_data*}]

# register port, south
port_budget $register_io [expr {0.50 * $register_period}] \
    [get_ports {reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata*}]

# scan, south
port_budget $core_io [expr {0.50 * $clock_period}] [get_ports {scan_en scan_in*}] [get_ports scan_out*]
