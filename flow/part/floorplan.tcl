source flow/part/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_verilog $results/synth/$design.v
link_design $design
read_constraints constraints/harq_part/layout.sdc
source $kit/setRC.tcl
set_thread_count 4

# outline frozen at RTL freeze; the core leaves a strip for the pins
source flow/part/outline.tcl
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $core_bottom $die_width $die_height]
source $kit/openRoad/make_tracks.tcl

save_stage 1_floorplan
