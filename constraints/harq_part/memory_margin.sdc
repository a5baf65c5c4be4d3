# The specification asks for 60 ps of setup slack on every path into a
# memory. The layout times those paths with 60 ps more uncertainty at the
# memories' clock pins, so that repair keeps that margin. Paths out of the
# memories keep over 250 ps and need no such help. Sign-off's own
# constraints leave this out, and the project's memory path check measures
# the slack that remains.
set memory_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "direction == input"] {
    if {[string match *clk [get_full_name $pin]]} {
        lappend memory_clock_pins $pin
    }
}
set_clock_uncertainty -setup [expr {35 + 60}] $memory_clock_pins
