# ============================================================================
# pnr_hooks.tcl  --  router-specific steps of the layout flow
# ============================================================================

# Estimates foretell extraction from the rules, and keep them when the
# platform's RC script sets wire values.
proc pnr_wire_model {rules} {
    set_extraction_rules_file -flow $rules
}

# The skew bound keeps the tree builder from spending skew on data paths
proc pnr_cts_options {} {
    return {-max_skew 0.15}
}

# A full setup repair on global routes resizes the whole netlist and was
# taken back as worse. Only the cells of failing paths are changed.
proc pnr_global_route_setup_options {} {
    return {-few_cells}
}

# Repair on extracted wires, rerouting each round. The extraction here is
# nominal, so the margins cover the capacitance scales of 1.12 (slow) and
# 0.88 (fast) that the reports use.
proc pnr_routed_repair {rules route_args} {
    repair_routed_timing -rounds 5 -all_gains -setup_margin 0.30 -hold_margin 0.05 \
        -extract_args [list -ext_model_file $rules] -route_args $route_args
}

# Mends the markers left by the route and returns the count that remains
proc pnr_finish_route {} {
    return [finish_route]
}
