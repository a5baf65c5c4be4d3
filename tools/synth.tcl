# gatesyn tools/synth.tcl top=T out=DIR sdc=FILE files="A B .." [reset="R .."] [blackbox="M .."] [ungated="P .."]
foreach word $argv {
    if {![regexp {^([a-z]+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    set opt($key) $value
}
foreach key {top out sdc files} {
    if {![info exists opt($key)]} { error "synth.tcl: $key= is missing" }
}
set top $opt(top)
set out $opt(out)
file mkdir $out

set kit $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# slow corner in three thresholds, regular first for the units
foreach vt {RVT LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_2[12]*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
flow_source $kit/setRC.tcl

# Every flop must have a scan twin (DFFHQN to SDFH), so DFFHQx4, the
# falling-edge, set-reset and latch cells are barred. The smallest drives
# are barred as in the kit's own flow, to keep pin density down.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# registers keep their names, values and polarity for the scan swap, the
# register-level checks and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates where they pay; scan_en reaches their test pins in layout
set gating_options [list -auto -cells ICGx1_ASAP7_75t_R]

# An ECO's new registers keep their enable multiplexers, so that the clock
# gates of the layout keep the registers that they drive.
if {[info exists opt(ungated)]} {
    lappend gating_options -except $opt(ungated)
}
set_clock_gating {*}$gating_options

if {[info exists opt(reset)]} {
    set_reset_inputs $opt(reset)
}

set rtl_options [list -top $top]
if {[info exists opt(blackbox)]} {
    foreach module $opt(blackbox) { lappend rtl_options -blackbox $module }
}
read_rtl {*}$rtl_options {*}$opt(files)
read_sdc -read_dir /opt/signoff $opt(sdc)

synthesize -stages $out/stages
write_netlist $out/$top.v
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# cell, flop, threshold and area counts for the run table
set cells [get_cells *]
set gates 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach cell $cells {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        # a black box, laid out on its own
        continue
    }
    if {[string match *_ASAP7_75t_* $master]} {
        incr gates
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_SL $master]} { incr slvt }
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
}
set summary [open $out/summary.txt w]
puts $summary "cells $gates"
set flops 0
foreach cell [all_registers -cells -edge_triggered] {
    if {[string match *_ASAP7_75t_* [get_property $cell ref_name]]} { incr flops }
}
puts $summary "flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary "slvt_pct [format %.1f [expr {$gates ? 100.0 * $slvt / $gates : 0}]]"
puts $summary "cell_area_um2 [format %.2f $cell_area]"
puts $summary "macro_area_um2 [format %.2f $macro_area]"
close $summary
