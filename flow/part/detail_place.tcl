source flow/part/settings.tcl
open_stage 7_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers

# Every output gets a buffer at its pin that can drive the strip's long
# wires. The port registers drive their pins through an INVx1, whose
# timing view at the top came out 270 ps late where its wire is short.
# Inputs get one too, so that the top's wire ends on a single known pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# limits of slew, load and fan-out after stitching, then legal sites
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# every cell now sits on the rails
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 8_detail_place
