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

# Opens an earlier stage's database at one corner, with one mode's
# constraints, the clock latencies planned for the tree and the kit's wire
# values.
proc open_stage {stage {corner SS} {sdc constraints/harq_top/func.sdc}} {
    global tech_lef cell_lefs part_lef results kit
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $part_lef] { read_lef $lef }
    foreach lib [corner_libs $corner] { read_liberty $lib }
    read_db $results/$stage.odb
    read_sdc $sdc
    read_sdc constraints/harq_top/planned_clock.sdc
    source $kit/setRC.tcl
    set_thread_count 4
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

# placement
set place_density 0.45
set feedback_height 16.0
set llr_station_width 6.0

# scan
set scan_first_chain 56
set scan_chains 8
set scan_chain_limit 1000
set scan_band 5.4
