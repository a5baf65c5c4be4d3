# timing sessions from netlists and extracted parasitics
set kit $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports

set_thread_count 4

proc require_file {path} {
    if {![file readable $path]} { error "timing: cannot read $path" }
}

# kit Liberty of the corner in the three thresholds, memories last
proc read_corner_libraries {} {
    global kit memories corner
    foreach vt {RVT LVT SLVT} {
        foreach family {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $kit/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2\[12\]*.lib*]
            if {[llength $found] != 1} { error "timing: no single $family $vt library at $corner" }
            read_liberty [lindex $found 0]
        }
    }
    foreach memory $memories {
        require_file $kit/lib/NLDM/$memory.lib
        read_liberty $kit/lib/NLDM/$memory.lib
    }
}

# The port budgets count from the register nearest the mean clock arrival,
# which is found while the constraints are read, so the parasitics are read
# first. They are read once more after the constraints, because a load that
# the constraints set is timed wrongly until then.
proc read_mode {sdc parasitics} {
    require_file $sdc
    read_parasitics $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_parasitics $parasitics
}

# {instance file ...}, the design's own file under an empty instance name
proc read_parasitics {parasitics} {
    foreach {instance file} $parasitics {
        if {$instance eq ""} { read_spef $file } else { read_spef -path $instance $file }
    }
}

proc open_partition {} {
    set netlist $::env(PART_NETLIST)
    set parasitics $::env(PART_SPEF)
    require_file $netlist
    require_file $parasitics
    read_corner_libraries
    read_verilog $netlist
    link_design harq_part
    read_mode constraints/harq_part/func.sdc [list "" $parasitics]
}

# The top's netlist holds the partition as a module of the same name, and
# each copy takes the partition's parasitics under its own instance.
proc open_assembly {} {
    foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF} { require_file $::env($name) }
    read_corner_libraries
    read_verilog $::env(PART_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design harq_top
    set copies [lsort [lmap cell [get_cells -filter "ref_name == harq_part" *] { get_full_name $cell }]]
    if {[llength $copies] != 8} { error "timing: found [llength $copies] partition copies, not 8" }
    set parasitics [list "" $::env(TOP_SPEF)]
    foreach copy $copies { lappend parasitics $copy $::env(PART_SPEF) }
    top_registers_only $copies
    read_mode constraints/harq_top/func.sdc $parasitics
    return $copies
}

# The top's sign-off times the partitions as blocks, so its port budgets
# count from the mean arrival at the top's own registers. Flat, the
# constraints' helper would count the copies' registers too and move the
# reference about 150 ps late. The helper looks up all_registers in its own
# namespace first, so a filter there leaves the copies out of its count and
# of nothing else.
proc top_registers_only {copies} {
    set ::top_copies $copies
    set ::top_register_queries 0
    namespace eval ::clock_arrival {}
    proc ::clock_arrival::all_registers {args} {
        incr ::top_register_queries
        set pins {}
        foreach pin [::all_registers {*}$args] {
            set name [get_full_name $pin]
            set inside 0
            foreach copy $::top_copies {
                if {[string match $copy/* $name]} { set inside 1; break }
            }
            if {!$inside} { lappend pins $pin }
        }
        return $pins
    }
}

# Annotation of the loaded nets, as the file's first lines. A driver whose
# net has no load, such as an unused full-adder output, is counted apart,
# because extraction writes no net for it.
proc write_annotation {file} {
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    set lines [split $text "\n"]
    set first [lsearch -regexp $lines {^Found \d+ unannotated drivers}]
    set last [lsearch -regexp $lines {^Found \d+ partially unannotated drivers}]
    if {$first < 0 || $last < $first} { error "timing: unreadable annotation report: $text" }
    regexp {(\d+)} [lindex $lines $first] -> listed
    regexp {(\d+)} [lindex $lines $last] -> partial

    set loaded 0
    set unloaded 0
    foreach name [lrange $lines $first+1 $last-1] {
        set name [string trim $name]
        if {$name eq ""} continue
        set driver [get_pins -quiet $name]
        if {![llength $driver]} { set driver [get_ports $name] }
        set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
        if {[llength $loads]} { incr loaded } else { incr unloaded }
    }
    if {$loaded + $unloaded != $listed} { error "timing: read [expr {$loaded + $unloaded}] of $listed unannotated drivers" }
    puts $file "figure unannotated_drivers $loaded"
    puts $file "figure unannotated_unloaded_drivers $unloaded"
    puts $file "figure partially_annotated_drivers $partial"
}
