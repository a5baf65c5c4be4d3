# Detailed routing goes on from its own wires while violations are left, up
# to three more calls. A large ECO on the locked partition left 366 of them
# after one call, whose count was still falling.
rename detailed_route detailed_route_once

proc detailed_route {args} {
    detailed_route_once {*}$args
    set at [lsearch -exact $args -output_drc]
    if {$at < 0} {
        return
    }
    set report [lindex $args [expr {$at + 1}]]
    for {set call 2} {$call <= 4} {incr call} {
        set handle [open $report]
        set left [regexp -all -line {^violation type:} [read $handle]]
        close $handle
        puts "detailed routing: $left violations left after call [expr {$call - 1}]"
        if {$left == 0} {
            return
        }
        detailed_route_once {*}$args
    }
}
