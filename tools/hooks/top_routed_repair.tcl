# laypnr's repair of the top on the routed database: extract, repair,
# reroute the touched nets on M2 to M7 and extract again, undoing a round
# that ends worse. Every net is extracted exactly, since the quick reading
# of the others put the register port's clock chain 70 ps off.
proc routed_repair {setup_margin hold_margin rules} {
    repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] \
        -repair_args {-skip_pin_swap} \
        -route_args {-bottom_routing_layer M2 -top_routing_layer M7}
}
