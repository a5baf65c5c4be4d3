set margin 100
set_input_delay -clock clk -max [expr {$clock_period / 2 - $margin}] [get_ports {rst data_in[*]}]
set_input_delay -clock clk -min -50 [get_ports {rst data_in[*]}]
set_output_delay -clock clk 600 [get_ports data_out*]
# a later delay on two bits replaces the one above
set_input_delay -clock clk -max 300 [get_ports {data_in[3] data_in[2]}]
