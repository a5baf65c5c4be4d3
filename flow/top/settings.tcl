set design harq_top
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# kit views and the partition abstract
set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $kit/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef }]
set abstract $::env(PART_ABSTRACT)
set part_lef $abstract/harq_part.lef

# Liberty of one corner (SS or FF) in the three thresholds, the partition last
proc corner_libs {corner} {
    global kit abstract
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2[12]*.lib*]
        }
    }
    lappend files $abstract/harq_part_$corner.lib
}

# Opens an earlier stage's database at one corner or several (SS first),
# with one mode's constraints and the kit's wire values. Clock wires are
# estimated on M5, where the tree is routed. Until the tree is built the
# clock is ideal, with the latencies planned for it; a stage that sets
# ::clock_tree_built reads no plan, and from 1 on the clocks propagate.
# With shift_hold, scan shift joins as a second mode at FF, where its hold
# paths between clk and reg_clk bind.
proc open_stage {stage {corners SS} {sdc constraints/harq_top/layout.sdc} {shift_hold 0}} {
    global tech_lef cell_lefs part_lef results kit clock_wire_layer
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $part_lef] { read_lef $lef }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [corner_libs $corners] { read_liberty $lib }
    }
    read_db $results/$stage.odb
    if {$shift_hold} {
        read_modes $sdc
        define_scene shift_FF -mode shift -liberty [corner_libs FF]
    } else {
        read_sdc $sdc
    }
    if {![info exists ::clock_tree_built]} {
        read_sdc constraints/harq_top/planned_clock.sdc
    } elseif {$::clock_tree_built && !$shift_hold} {
        set_propagated_clock [all_clocks]
    }
    source $kit/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_thread_count 4
}

# Reads the main mode's constraints and those of scan shift, each in a mode
# of its own name. The first mode named takes the place of the default one
# and drops its constraints, so this comes before any other read.
proc read_modes {sdc} {
    set mode [file rootname [file tail $sdc]]
    set_mode $mode
    read_sdc $sdc
    read_sdc -mode shift constraints/harq_top/shift.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach each [list $mode shift] {
            set_mode $each
            set_propagated_clock [all_clocks]
        }
        set_mode $mode
    }
}

proc save_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
    write_verilog $results/$stage.v
}

# floorplan
set site asap7sc7p5t
set row_height 0.27
set track_grid 0.576
set core_inset 1.08
set channel_max 12.0
set margin_west 20.0
set margin_east 20.0
set margin_north 8.0
# the strip keeps to 8.64 um, the common period of the rows and the M4 and M6 tracks
set strip_height 60.48
set macro_halo 1.08
set pin_band_height 6.48
set pin_band_density 30

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_pitch 0.576
set north_pin_pitch 0.384
set edge_end 1.5

# power grid
set strap_pitch 5.4
set mesh_width 1.6
set mesh_pitch 10.8
set mesh_offset 3.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set clock_wire_layer M5

# placement
set place_density 0.45
set feedback_height 16.0
set llr_station_width 6.0

# scan
set scan_first_chain 56
set scan_chains 8
set scan_chain_limit 1000
set scan_band 5.4

# Clock tree. Super-low threshold buffers and clusters of up to 64 sinks
# took the mean register latency at the slow corner from 410 to 300 ps.
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 40
set clock_cluster_size 64
set clock_cluster_diameter 80
set clock_offset 150
set feed_tolerance 5
set feed_reach 80
set feed_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set hold_margin 10
