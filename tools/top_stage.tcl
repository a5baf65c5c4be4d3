# One stage of the top's layout under laypnr. The run ends on the checks
# that STAGE_CHECKS names, or on all of them when it names none.
if {[info exists ::env(STAGE_CHECKS)] && [llength $::env(STAGE_CHECKS)]} {
    check_run $::env(STAGE_CHECKS)
}
source $::env(STAGE_SCRIPT)
