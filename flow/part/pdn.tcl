source flow/part/settings.tcl
open_stage 3_pins

# supplies of cells and memories
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the
# partition's supply pins, on which the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The memories' own supply pins run on M4. Each memory draws 3 mW through
# them, so M5 straps stand over it at a fifth of the core's pitch: with the
# core's straps alone the job queue dropped 1.13% of the supply, over the
# partition's 1% share.
set memory_strap_pitch [expr {$strap_pitch / 5}]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories \
    -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch $memory_strap_pitch -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# The rails end on the die's sides, where the grid made pins of them too.
# The pins are made again from the M6 straps alone, so that the top joins
# the partition only there.
foreach net {VDD VSS} {
    set bterm [lindex [[[ord::get_db_block] findNet $net] getBTerms] 0]
    set straps {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] eq "M6"} {
                lappend straps [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach strap $straps { odb::dbBox_create $bpin {*}$strap }
    $bpin setPlacementStatus FIRM
}

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 4_pdn
