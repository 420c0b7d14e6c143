# Options that only the place-and-route tool has, for the B0 ECO stage. The A0
# stages read tools/layout_hooks.tcl, which stays as it is.

# Repair on extracted wires in rounds, on the cells and nets that are not held.
# The finish of setup repair may change the clock tree, and gate cloning adds
# logic, so both are left out. Cell moves are left out too, since each moved
# cell counts as a change.
proc repair_held_in_rounds {rules_file setup_margin hold_margin route_options} {
    repair_routed_timing -extract_args [list -ext_model_file $rules_file] \
        -setup_margin $setup_margin -hold_margin $hold_margin -more_rounds \
        -repair_args {-skip_last_gasp -skip_gate_cloning -skip_cell_moves} -route_args $route_options
}
