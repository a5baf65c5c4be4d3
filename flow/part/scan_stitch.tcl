source flow/part/settings.tcl
open_stage 6_global_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops with the centres that global placement gave them
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set total [llength $flops]
if {$total > $scan_chains * $scan_chain_limit} {
    puts "Warning: scan: $total flops exceed $scan_chains chains of $scan_chain_limit"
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

# The partition is cut into upright strips of equal flop count, one chain
# each from west to east. A chain climbs the west half of its strip and
# comes back down the east half, so that it starts and ends near the pins.
set by_x [lsort -real -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_chains}]
    set last [expr {($chain + 1) * $total / $scan_chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    lappend chains [concat [snake [lrange $strip 0 $half-1] 1] [snake [lrange $strip $half end] 0]]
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
set chain 0
foreach order $chains {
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

estimate_parasitics -placement
report_worst_slack -max > $reports/7_scan_stitch_slack.txt
report_tns -max >> $reports/7_scan_stitch_slack.txt

save_stage 7_scan_stitch
