# -----------------------------------------------------------------------------
# pnr_hooks.tcl : layout options of laypnr beyond OpenROAD's
# -----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc tree_skew_options {skew} {
    list -max_skew $skew
}

# Repair on extracted wires with laypnr's repair_routed_timing, which
# routes and extracts again after each round and undoes the rounds that
# leave timing worse. The plain loop of OpenROAD's commands repaired on
# estimates for the changed nets, and each round ended about 0.3 ns worse.
proc routed_repair {rounds setup_margin hold_margin electrical_margin rules bottom top} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $electrical_margin -cap_margin $electrical_margin] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
