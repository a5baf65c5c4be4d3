# delays of the assembled hierarchy for the gate-level runs, at one corner
source scripts/timing/session.tcl

open_assembly

# every loaded net must carry its extracted parasitics
set annotation [open $reports/harq_top_$corner.annotation w]
write_annotation $annotation
close $annotation
set annotation [open $reports/harq_top_$corner.annotation]
set figures [read $annotation]
close $annotation
if {![regexp {figure unannotated_drivers (\d+)} $figures -> unannotated] || $unannotated != 0} {
    error "sdf: nets without parasitics at $corner: $figures"
}

# Arcs that the mode's constants switch off are written too, because scan
# shift runs with test_mode and scan_en high.
write_sdf -digits 2 -compute_unused_arcs $reports/harq_top_$corner.sdf
