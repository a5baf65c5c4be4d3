# laypnr's functional ECO on a routed database: the design takes on the
# patched netlist, keeping every cell and wire that still serves; the new
# cells are placed, repaired and globally routed.
proc functional_eco {netlist setup_margin rules} {
    update_layout -top harq_part -setup_margin $setup_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_pin_swap} \
        $netlist
}
