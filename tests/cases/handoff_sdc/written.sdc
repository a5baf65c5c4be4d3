###############################################################################
# Created by write_sdc
###############################################################################
current_design harq_top
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name clk -period 1250.0000 [get_ports {clk}]
set_clock_uncertainty -setup 35.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_job_disp.job_data[154]$_DFF_P_/CLK}] [get_ports {grant_valid}]
set_input_delay 562.5000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_job_disp.job_data[154]$_DFF_P_/CLK}] [get_ports {grant_valid}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {clk}]\
    -to [get_clocks {reg_clk}] 1250.0000
set_false_path -hold\
    -from [list [get_ports {reg_rst_n}]\
           [get_ports {rst_n}]]
