# Options that only the place-and-route tool has. The flow scripts call these
# procs, so a change of tool changes this file alone.

# Repair may leave a path that misses by far and go on with the others, and may
# spend the given area (um2 per ns of slack gained).
proc set_repair_effort {area_per_period} {
    set_opt_config -close_reachable 1 -area_per_period $area_per_period
}

# Design repair that also buffers inputs held constant by case analysis.
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}

# The tree builder takes the clock latencies set on sink pins as wanted skew.
proc clock_tree_options {} {
    return {-latency_as_skew}
}

# Repair on extracted wires in rounds. Each round repairs, routes the changed nets
# and extracts again, and a round that gains too little is taken back.
proc repair_in_rounds {rules_file setup_margin hold_margin route_options} {
    repair_routed_timing -extract_args [list -ext_model_file $rules_file] \
        -setup_margin $setup_margin -hold_margin $hold_margin -all_gains -more_rounds \
        -route_args $route_options
}
