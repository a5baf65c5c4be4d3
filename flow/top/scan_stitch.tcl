source flow/top/settings.tcl
open_stage 5_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Scan flops with their placed centres. Those of the register port clock
# are kept apart and start the chain nearest to them. A chain then ends on
# a core flop, so scan_out is timed in the core clock alone, and the shift
# from the port flops into the core flops gets its hold repair in shift.
set port_clock {}
foreach cell [all_registers -clock reg_clk -cells] {
    dict set port_clock [[sta::sta_to_db_inst $cell] getName] 1
}
set flops {}
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set entry [concat $inst [centre $inst]]
    if {[dict exists $port_clock [$inst getName]]} {
        lappend port_flops $entry
    } else {
        lappend flops $entry
    }
}
set total [expr {[llength $flops] + [llength $port_flops]}]
if {$total > $scan_chains * $scan_chain_limit} {
    error "scan stitch: $total flops exceed $scan_chains chains of $scan_chain_limit"
}

# Orders flops in bands across y, each band in the other x direction from
# the last, so that a chain snakes through its area.
proc snake {flops upward} {
    global scan_band
    set bands {}
    foreach flop $flops {
        dict lappend bands [expr {int(floor([lindex $flop 2] / $scan_band))}] $flop
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer -[expr {$upward ? "increasing" : "decreasing"}] [dict keys $bands]] {
        set row [lsort -real -index 1 [dict get $bands $band]]
        if {!$eastward} { set row [lreverse $row] }
        lappend order {*}$row
        set eastward [expr {!$eastward}]
    }
    return $order
}

# The strip is cut into stretches of equal flop count, one chain each from
# west to east, matching the scan pins under the partitions. A chain climbs
# the west half of its stretch and comes back down the east half, so that
# it starts and ends at the south edge.
set by_x [lsort -real -index 1 $flops]
set share [expr {double($total) / $scan_chains}]
set port_x 0.0
foreach flop $port_flops { set port_x [expr {$port_x + [lindex $flop 1] / [llength $port_flops]}] }
set west_of_port 0
foreach flop $by_x { if {[lindex $flop 1] < $port_x} { incr west_of_port } }
set port_chain [expr {min($scan_chains - 1, int($west_of_port / $share))}]

# the chain that takes the port flops takes that many fewer core flops
set stretches {}
set first 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set last [expr {int(round(($chain + 1) * $share)) - [llength $port_flops] * ($chain >= $port_chain) - 1}]
    lappend stretches [lrange $by_x $first $last]
    set first [expr {$last + 1}]
}
set chains {}
set chain 0
foreach stretch $stretches {
    set half [expr {[llength $stretch] / 2}]
    set order [concat [snake [lrange $stretch 0 $half-1] 1] [snake [lrange $stretch $half end] 0]]
    if {$chain == $port_chain} { set order [concat [snake $port_flops 1] $order] }
    lappend chains $order
    incr chain
}

# a flop's QN net, made if synthesis left the pin open
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

file mkdir $results/scan
set map [open $results/scan/chains.txt w]
set chain $scan_first_chain
foreach order $chains {
    if {[llength $order] > $scan_chain_limit} {
        error "scan stitch: chain $chain has [llength $order] flops"
    }
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $map "$chain $position [$inst getName]"
        incr position
    }

    # scan_out is driven low in the RTL; the chain's last QN takes over
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {![llength [$tied getBTerms]]} {
        foreach iterm [$tied getITerms] {
            if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {![llength [$tied getITerms]]} { odb::dbNet_destroy $tied }
    }
    puts "scan: chain $chain of [llength $order] flops"
    incr chain
}
close $map

# every endpoint timed, every input and output budgeted
check_setup -verbose > $reports/check_setup.txt
if {[file size $reports/check_setup.txt]} {
    error "scan stitch: check_setup is not clean, see $reports/check_setup.txt"
}

save_stage 6_scan_stitch
