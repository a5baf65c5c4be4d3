source flow/part/settings.tcl

# Hold is repaired at the fast corner and setup at the slow one, so both
# are loaded.
open_stage 8_detail_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# The tree builder would give the memories a tree of their own, clocked
# far from the registers that they talk to. Their clock pins are taken off
# the clock before the tree is built and hung on the register tree after
# it.
set memory_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend memory_clocks $iterm
            $iterm disconnect
        }
    }
}

clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer -max_skew $clock_max_skew

# a net is on the free tree if no clock gate stands between it and the port
proc ungated {net} {
    global clock_net
    while {$net ne $clock_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return 0 }
    }
    return 1
}

# Each memory gets a buffer of its own at its clock pins, fed from the net
# that feeds the nearest leaf buffer of the free tree, so that it is clocked
# as the registers round it are. On a leaf net itself the 25 fF pins and the
# wire to them would make it late by 150 ps.
set leaf_buffers {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq $clock_net} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
            dict set leaf_buffers [$driver getName] $driver
        }
    }
}
if {![dict size $leaf_buffers]} {
    error "cts: the register tree has no ungated leaf"
}
set dbu [$block getDbUnitsPerMicron]
set pins_of {}
foreach iterm $memory_clocks {
    dict lappend pins_of [[$iterm getInst] getName] $iterm
}
dict for {name iterms} $pins_of {
    set memory [[lindex $iterms 0] getInst]
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach driver [dict values $leaf_buffers] {
        lassign [$driver getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $driver
            set nearest_distance $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $feed
    }

    # the buffer stands just outside the halo, in front of the pins
    set outline [$memory getBBox]
    set side [expr {abs($x - [$outline xMin]) < abs($x - [$outline xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$outline xMin] : [$outline xMax]}]
    set buffer_x [expr {$edge / double($dbu) + $side * ($macro_halo + 1.0)}]
    set pins [lmap iterm $iterms { string cat $name / [[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pins] \
        -location [list $buffer_x [expr {$y / double($dbu)}]] -buffer_name memory_clkbuf -net_name memory_clk
    puts "cts: $pins fed from [$feed getName] beside [$nearest getName]"
}

# Budgets now count from the register nearest the mean clock arrival, so
# the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_constraints constraints/harq_part/layout.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold with a margin for flat timing across both
# levels. Hold repair may use the delay cells, which the placement bars
# with the other small drives, because the inputs must hold for the clock
# offset of 150 ps at the fast corner too. The reset input fans out
# unregistered, so its padding lies on shared nets and can cost setup
# elsewhere. Setup is therefore repaired once more after hold.
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
set_dont_use $hold_cells
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_clock_skew > $reports/9_cts_skew.txt
report_worst_slack -max >> $reports/9_cts_skew.txt
report_worst_slack -min >> $reports/9_cts_skew.txt

save_stage 9_cts
