source flow/top/settings.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# bits of a bus from 0 up
proc bits {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Spreads pins evenly over a stretch of one edge, on two layers in turn.
# place_pin snaps each to the nearest free track.
proc spread {names edge from to layers} {
    global die_width die_height
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set width [expr {$layer in {M6 M7} ? 0.032 : 0.024}]
        switch $edge {
            west  { set location [list 0 $along]; set size [list 0.5 $width] }
            east  { set location [list $die_width $along]; set size [list 0.5 $width] }
            south { set location [list $along 0]; set size [list $width 0.5] }
            north { set location [list $along $die_height]; set size [list $width 0.5] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set horizontal {M4 M6}
set vertical {M5 M7}
set strip_high [expr {$strip_height - $edge_end}]
set above_strip [expr {$strip_height + $edge_end}]
set edge_high [expr {$die_height - $edge_end}]

# West: the llr bus enters straight into the strip, and grants and
# occupancy releases take the edge above it.
spread [concat llr_in_valid [bits llr_in\[*\]]] west $edge_end $strip_high $horizontal
spread [concat grant_valid grant_ready [bits grant_data*] occ_valid occ_ready [bits occ_data*]] \
    west $above_strip $edge_high $horizontal

# East: the llr bus leaves the strip straight, and each decoder's jobs and
# results share one band of the edge above it, decoder 0 lowest.
spread [concat llr_out_valid [bits llr_out\[*\]]] east $edge_end $strip_high $horizontal
set band [expr {($edge_high - $above_strip) / 4}]
for {set k 0} {$k < 4} {incr k} {
    set low [expr {$above_strip + $k * $band}]
    spread [concat job${k}_valid job${k}_ready [bits job${k}_data*] res${k}_valid [bits res${k}_data*]] \
        east $low [expr {$low + $band - $edge_end}] $horizontal
}

# partitions west to east, and the centre channel between the two halves
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }}} $partitions]
set half [expr {[llength $partitions] / 2}]
set centre [expr {([[[lindex $partitions $half-1] getBBox] xMax] + [[[lindex $partitions $half] getBBox] xMin]) / 2.0 / $dbu}]

# north: feedback right above the centre channel, where its output register stands
set fb_pins [concat fb_valid fb_ready [bits fb_data*]]
set fb_span [expr {$north_pin_pitch * ([llength $fb_pins] - 1)}]
spread $fb_pins north [expr {$centre - $fb_span / 2}] [expr {$centre + $fb_span / 2}] $vertical

# South: each partition's seven chains and one top chain stand under the
# partition's own scan pins. The clock enters at the centre, with the
# resets, test controls and register port beside it.
set south {}
set index 0
foreach inst $partitions {
    set names {}
    set sum 0.0
    set found 0
    for {set i 0} {$i < 7} {incr i} {
        foreach {port pin} [list scan_in\[[expr {7 * $index + $i}]\] scan_in\[$i\] scan_out\[[expr {7 * $index + $i}]\] scan_out\[$i\]] {
            lappend names $port
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            set box [$iterm getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            incr found
        }
    }
    lappend names scan_in\[[expr {$scan_first_chain + $index}]\] scan_out\[[expr {$scan_first_chain + $index}]\]
    set box [$inst getBBox]
    set middle [expr {$found ? $sum / $found : ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set x [expr {$middle - $pin_pitch * ([llength $names] - 1) / 2}]
    foreach name $names {
        lappend south [list $x $name]
        set x [expr {$x + $pin_pitch}]
    }
    incr index
}
lappend south [list $centre clk]
set x $centre
foreach name {rst_n test_mode scan_en} {
    set x [expr {$x - $pin_pitch}]
    lappend south [list $x $name]
}
set x $centre
foreach name [concat reg_clk reg_rst_n reg_req reg_write [bits reg_addr*] [bits reg_wdata*] reg_ack [bits reg_rdata*]] {
    set x [expr {$x + $pin_pitch}]
    lappend south [list $x $name]
}

# Where groups meet, pins are pushed apart to the pin pitch, away from the
# clock, which keeps the centre.
set south [lsort -real -index 0 $south]
set clock_at [lsearch -index 1 $south clk]
for {set i [expr {$clock_at + 1}]} {$i < [llength $south]} {incr i} {
    set previous [lindex $south $i-1 0]
    if {[lindex $south $i 0] < $previous + $pin_pitch} { lset south $i 0 [expr {$previous + $pin_pitch}] }
}
for {set i [expr {$clock_at - 1}]} {$i >= 0} {incr i -1} {
    set next [lindex $south $i+1 0]
    if {[lindex $south $i 0] > $next - $pin_pitch} { lset south $i 0 [expr {$next - $pin_pitch}] }
}
foreach pin $south {
    lassign $pin x name
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.5} -force_to_die_boundary
}

# every signal port must have found a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pins: no place for [join $unplaced { }]"
}

save_stage 2_pins
