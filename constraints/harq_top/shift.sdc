set scan_period 10000

# scan clocks, both from the tester at 100 MHz
create_clock -name clk -period $scan_period [get_ports clk]
create_clock -name reg_clk -period $scan_period [get_ports reg_clk]
set_clock_uncertainty -setup 280 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

source [file join [file dirname [info script]] common.sdc]

# scan shift selects the chains and disables the memories
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_io [at_mean_arrival clk]
set register_io [at_mean_arrival reg_clk]

# The tester drives every pin in step with the scan clocks, the resets
# included, so each gets half a scan period.
set shift_budget [expr {0.50 * $scan_period}]
port_budget $core_io $shift_budget \
    [get_ports {rst_n grant_valid grant_data* occ_valid occ_data* llr_in* job*_ready res*_valid res*_data* fb_ready scan_en scan_in* test_mode}] \
    [get_ports {grant_ready occ_ready llr_out* job*_valid job*_data* fb_valid fb_data* scan_out*}]
port_budget $register_io $shift_budget \
    [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}] [get_ports {reg_ack reg_rdata*}]
