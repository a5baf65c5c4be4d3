# laypnr's repair on the routed database: extract, repair, reroute the
# touched nets and extract again, undoing a round that ends worse.
proc routed_repair {setup_margin hold_margin rules} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -repair_args {-skip_pin_swap} \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M6}
}
