source flow/part/settings.tcl

# routing stages
set route_threads 8
set route_adjustment_low 0.45
set route_adjustment_high 0.25
set congestion_iterations 100

# Sign-off read hold 6 ps worse than the routed repair on the result lane
# inputs (-0.7 against +5.2 ps at FF), and the routed repair cannot pad
# them once the job queue's write enable, which it cannot mend, is the
# worst end. Hold is therefore padded with a wider margin on the global
# routes.
set route_hold_margin 20
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
set extraction_rules $kit/rcx_patterns.rules
set eco_setup_margin 10
set eco_hold_margin 15

# Times the open stage on extracted wires, at each corner loaded.
proc report_routed {stage} {
    global reports extraction_rules results
    # The extracted wires are timed from their SPEF, read back as OpenROAD
    # reads it, since the extraction alone leaves the timer on its estimates.
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $results/${stage}.spef
    read_spef $results/${stage}.spef

    # The budgets' reference register is picked from the clock arrivals at
    # the time the constraints are read, so they are read again on the
    # extracted wires, as sign-off reads them.
    read_constraints constraints/harq_part/layout.sdc
    set_propagated_clock [all_clocks]
    set out $reports/${stage}.txt
    report_worst_slack -max -digits 1 > $out
    report_tns -max -digits 1 >> $out
    report_worst_slack -min -digits 1 >> $out
    report_tns -min -digits 1 >> $out
    report_design_area >> $out
    report_check_types -max_slew -max_capacitance -max_fanout >> $out
    report_checks -path_delay max -group_path_count 20 -format end >> $out
    report_checks -path_delay min -group_path_count 20 -format end >> $out
    report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $out
}
