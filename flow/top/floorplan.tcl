source flow/top/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $part_lef] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $design
read_sdc constraints/harq_top/layout.sdc
read_sdc constraints/harq_top/planned_clock.sdc
source $kit/setRC.tcl

# partitions by their abstract, west to east in index order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getName] }
}
set partitions [lsort -dictionary $partitions]
set part_master [[$block findInst [lindex $partitions 0]] getMaster]
set part_width [expr {[$part_master getWidth] / double($dbu)}]
set part_height [expr {[$part_master getHeight] / double($dbu)}]

# Outline from the partition size. Partition origins keep to the common
# period of the M3, M5 and M7 tracks, so the top's vertical wires meet the
# partition pins on track, and the channels stay within their cap.
set part_pitch [expr {floor(($part_width + $channel_max) / $track_grid) * $track_grid}]
set channel [expr {$part_pitch - $part_width}]
set first_x [expr {ceil($margin_west / $track_grid) * $track_grid}]
set last_east [expr {$first_x + ([llength $partitions] - 1) * $part_pitch + $part_width}]
set die_width [expr {ceil(($last_east + $margin_east) / $track_grid) * $track_grid}]
set die_height [expr {ceil(($strip_height + $part_height + $margin_north) / $row_height) * $row_height}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $kit/openRoad/make_tracks.tcl

set outline [open $reports/outline.txt w]
puts $outline [format "die %.3f %.3f" $die_width $die_height]
puts $outline [format "partition %.3f %.3f" $part_width $part_height]
puts $outline [format "pitch %.3f" $part_pitch]
puts $outline [format "channel %.3f" $channel]
puts $outline [format "first_x %.3f" $first_x]
puts $outline [format "margins %.3f %.3f %.3f" $first_x [expr {$die_width - $last_east}] \
    [expr {$die_height - $strip_height - $part_height}]]
close $outline

# one row along the strip, pin edges south, u_part0 at the west
set index 0
foreach name $partitions {
    place_macro -macro_name $name -location [list [expr {$first_x + $index * $part_pitch}] $strip_height] \
        -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Channels take buffers only. The feedback output register stands at the
# north end of the centre channel, so that stretch is left open to it.
set part_top [expr {$strip_height + $part_height}]
set centre_channel [expr {[llength $partitions] / 2 - 1}]
for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
    set west [expr {$first_x + $i * $part_pitch + $part_width}]
    set top [expr {$i == $centre_channel ? $part_top - $feedback_height : $part_top}]
    create_blockage -region [list $west $strip_height [expr {$west + $channel}] $top] -soft
}

# rows round the partitions, and taps in every row piece
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 2.0

save_stage 1_floorplan
