source flow/part/settings.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# memories by their masters
set placed_memory {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set placed_memory [$master getName] $inst
    }
}
proc size {inst} {
    global dbu
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# The router reaches a memory's M4 pins only where they sit on M4 tracks,
# so each memory goes down from its flush place to the first height at
# which they do, at most one track pitch (48 nm).
proc on_track_below {inst bottom} {
    global dbu block
    set layer [[ord::get_db_tech] findLayer M4]
    set grid [$block findTrackGrid $layer]
    set origin [lindex [$grid getGridY] 0]
    set pitch [expr {[lindex [$grid getGridY] 1] - $origin}]
    set offset ""
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M4"} {
                    set offset [expr {([$box yMin] + [$box yMax]) / 2}]
                    break
                }
            }
            if {$offset ne ""} break
        }
        if {$offset ne ""} break
    }
    if {$offset eq ""} { error "macros: [$inst getName] has no M4 pin" }
    set wanted [expr {round($bottom * $dbu)}]
    set steps [expr {int(floor(double($wanted + $offset - $origin) / $pitch))}]
    expr {($origin + $steps * $pitch - $offset) / double($dbu)}
}

# The fakeram pins lie on the west edge of the unturned macro. The
# descriptor bank stands in the north-west corner mirrored, its pins facing
# east, and the result bank in the north-east corner, its pins facing west,
# so that both face the descriptor read-modify-write logic between them.
set desc [dict get $placed_memory fakeram_256x64]
lassign [size $desc] width height
set desc_bottom [on_track_below $desc [expr {$core_top - $height}]]
place_macro -macro_name [$desc getName] -location [list 0 $desc_bottom] -orientation MY -exact

set result [dict get $placed_memory fakeram7_256x32]
lassign [size $result] width height
set result_bottom [on_track_below $result [expr {$core_top - $height}]]
place_macro -macro_name [$result getName] -location [list [expr {$core_right - $width}] $result_bottom] -orientation R0 -exact

# the job queue stands under the result bank, against the east edge
set queue [dict get $placed_memory fakeregfile_64x64]
lassign [size $queue] width height
set queue_bottom [on_track_below $queue [expr {$result_bottom - $height}]]
place_macro -macro_name [$queue getName] -location [list [expr {$core_right - $width}] $queue_bottom] -orientation R0 -exact

foreach inst [dict values $placed_memory] {
    $inst setPlacementStatus FIRM
}

# Rows are cut with a keep-out round each macro, and every remaining row
# piece gets taps.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Each memory must lie in the core, off the others, on the manufacturing
# grid, and turned only about the vertical axis, which keeps its M4 pins
# and rails horizontal.
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [dict values $placed_memory] {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macros: $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        error "macros: $name is turned [$inst getOrient]"
    }
    foreach {other rect} $boxes {
        lassign $rect x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
            error "macros: $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts "macro $name [$inst getOrient] ([expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}])"
}

save_stage 2_macros
