source flow/top/route_settings.tcl
source scripts/timing/port_wire.tcl

# One corner per session: with several loaded, the fast view would get the
# slow clock-to-output. The clocks propagate through the top's own tree, so
# every arc carries its insertion delay.
set corner $::env(CORNER)
set ::clock_tree_built 1
open_stage final $corner constraints/harq_top/abstract.sdc
read_spef $results/final.spef

file mkdir $results/abstract
write_timing_model -library_name ${design}_$corner $results/abstract/${design}_$corner.raw.lib
# The model keeps each input net's late delay at its zero-slew value, so
# its growth with slew is measured here and added to the setup tables later.
write_port_wire $results/abstract/${design}_$corner.port_wire
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $results/abstract/$design.lef
}
