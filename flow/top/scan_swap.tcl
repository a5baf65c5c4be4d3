source flow/top/settings.tcl
open_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Synchronizer stages stay off the chains. They are the meta and q
# registers of each sync_2ff wrapper.
set synchronizers {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)\.meta\$} [$inst getName] -> path]} {
        lappend synchronizers [$inst getName]
        foreach other [$block getInsts] {
            if {[string match "$path.q\$*" [$other getName]]} { lappend synchronizers [$other getName] }
        }
    }
}
set list [open $results/synchronizers.txt w]
puts $list [join [lsort $synchronizers] \n]
close $list

# Each other DFFHQN becomes the SDFH of its drive and threshold under the
# same name. The twin has more pins, so the instance is made anew.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $synchronizers} continue
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour]} {
        lappend flops $inst $drive $flavour
    }
}
foreach {inst drive flavour} $flops {
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
    }
    [$twin findITerm SE] connect $scan_en
}
puts "scan: [expr {[llength $flops] / 3}] flops made scan flops, [llength $synchronizers] synchronizer stages kept"

# clock gates take scan_en as their test enable
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] ne $scan_en} {
        $test disconnect
        $test connect $scan_en
        incr gates
    }
}
puts "scan: $gates more clock gates take scan_en"

# tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            odb::dbInst_destroy $inst
        } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

# no other flop may be left without a scan twin
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst getName] in $synchronizers} continue
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        error "scan: [$inst getName] ($master) has no scan twin"
    }
}

global_connect
save_stage 4_scan_swap
