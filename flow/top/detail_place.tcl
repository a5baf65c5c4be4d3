source flow/top/settings.tcl
open_stage 6_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# A buffer at every port, then limits of slew, load and fan-out, then setup
# with the ideal clock, then legal sites. Setup is repaired here because the
# partition-to-centre paths carry 300 um of wire ahead of the pick logic.
buffer_ports
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# every cell now sits on the rails
global_connect
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

save_stage 7_detail_place
