source flow/top/settings.tcl
open_stage 2_pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
global_connect

# The M5 straps over the north margin reach the mesh only down the
# channels, so one M8 pair must cross that margin. The M8 pitch is the one
# near the mesh pitch that centres a pair on it.
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set part_top 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set part_top [expr {max($part_top, [[$inst getBBox] yMax] / double($dbu))}]
    }
}
set north_middle [expr {($part_top + $core_high) / 2}]
set reach [expr {$north_middle - $core_low - $mesh_offset - $mesh_width / 2}]
set pairs [expr {round($reach / $mesh_pitch - 0.25)}]
set m8_pitch [expr {round($reach / ($pairs + 0.25) / 0.004) * 0.004}]

# standard cells: rails, M5 straps close enough that every channel holds a
# pair, and the mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
    -pitch $m8_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to the 1.6 um mesh leaves an M6 pad as tall as its via
# array, and M6 may be at most 0.64 um tall (M6.W.2). Eight rows of cuts
# give a 0.614 um pad.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.08 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 straps land on their M6 supply pins and meet the mesh.
# The cut pitches are set because the generated via arrays break the V6,
# V7 and V8 spacing rules.
define_pdn_grid -name partition -macro -cells harq_part -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] \
    -pitch $strap_pitch -offset 1.35
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.08

pdngen

# the bumps come in at sign-off, so the grid is checked for shapes and cells
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

puts [format "mesh: M8 pitch %.3f um, M9 pitch %.3f um" $m8_pitch $mesh_pitch]
save_stage 3_pdn
