source flow/part/settings.tcl

# One corner per session: with several loaded, the fast view would get the
# slow clock-to-output.
set corner $::env(CORNER)
open_stage 8_detail_place $corner constraints/harq_part/abstract.sdc
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $results/abstract
write_timing_model -library_name ${design}_$corner $results/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
