set design harq_part
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports

# kit views
set kit $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour {R L SL} { string cat $kit/lef/asap7sc7p5t_28_ $flavour _1x_220121a.lef }]
set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set macro_lefs [lmap memory $memories { string cat $kit/lef/ $memory .lef }]

# Liberty of one corner (SS or FF) in the three thresholds, memories last
proc corner_libs {corner} {
    global kit memories
    set files {}
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            lappend files {*}[glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2[12]*.lib*]
        }
    }
    concat $files [lmap memory $memories { string cat $kit/lib/NLDM/ $memory .lib }]
}

# The smallest drives are barred to keep pin density down, as in the kit's
# own flow, and so is every flop without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Reads constraints in which every query must match something, so that a
# constraint on a renamed or missing object stops the flow.
proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { error "QUERY $args matches nothing" }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} { error $message }
}

# Opens the database of an earlier stage at one corner or several (SS
# first), with the layout's constraints and the kit's wire values. Clock
# wires are estimated on M5, where the tree is routed, instead of the kit's
# mean over all layers.
proc open_stage {stage {corners SS} {sdc constraints/harq_part/layout.sdc}} {
    global tech_lef cell_lefs macro_lefs results kit dont_use clock_wire_layer
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [corner_libs $corners] { read_liberty $lib }
    }
    read_db $results/$stage.odb
    read_constraints $sdc
    source $kit/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use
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
set target_utilization 0.54
set die_aspect 2.966
set pin_strip 2.16

# macros
set macro_halo 2.0

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# pins
set pin_layer M5
set pin_end_margin 2.0
set port_buffer BUFx4f_ASAP7_75t_R

# power grid
set strap_pitch 5.4

# routing
set signal_layers M2-M6
set clock_layers M4-M6
set clock_wire_layer M5

# placement
set place_density 0.71

# clock tree
set clock_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40
set hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# scan
set scan_chains 7
set scan_chain_limit 1000
set scan_band 1.35
