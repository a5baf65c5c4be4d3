# The top's timing views are written from the functional constraints
# without the board side of the ports. A driving cell on a clock port is
# counted into every arc of a view, and the chip brings its own drivers and
# loads, so both commands are set aside while func.sdc is read.
rename set_driving_cell board_driving_cell
rename set_load board_load
proc set_driving_cell {args} {}
proc set_load {args} {}

source [file join [file dirname [info script]] func.sdc]

rename set_driving_cell {}
rename set_load {}
rename board_driving_cell set_driving_cell
rename board_load set_load
