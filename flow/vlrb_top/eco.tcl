source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_lib.tcl]

read_platform {slow fast}
open_stage route
set ::clock_tree_built 1
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_repair_effort $area_per_period

# REPAIR IN ROUNDS
# The route stage's single repair leaves the link broadcasts to the far
# partitions behind chains of small buffers. Rounds on the routed database, each
# extracted again and kept only if it gains, rebuild these long nets. A pass ends
# when its rounds stop gaining, so passes follow while setup misses and the last
# one gained.

# PORT BUDGETS
# The port budgets count from a register clocked at the mean arrival, which the
# constraints pick from the timing at hand, so they are read again on each
# extraction.
proc extract_and_constrain {rules} {
    extract_parasitics -ext_model_file $rules
    read_constraints $::sdc_func
}

set rules $platform_dir/rcx_patterns.rules
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
extract_and_constrain $rules
set last_slack [worst_slack -max -corner slow]
puts [format "eco: routed, setup WNS %.1f ps" $last_slack]
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    repair_in_rounds $rules $setup_margin $hold_margin $route_options
    extract_and_constrain $rules
    set slack [worst_slack -max -corner slow]
    puts [format "eco: pass %d, setup WNS %.1f ps, hold WNS %.1f ps" $pass $slack [worst_slack -min -corner fast]]
    if {$slack >= 0 || $slack < $last_slack + 1.0} break
    set last_slack $slack
}

# CHECKS
set drc_report $build_dir/reports/eco_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all {violation type:} [read_file $drc_report]]
set opens [check_wiring]
set antenna_violations [check_antennas -report_file $build_dir/reports/eco_antennas.txt]
check_placement
if {$opens > 0} { error "eco: $opens wiring faults after repair" }
save_stage eco

# EXTRACTED TIMING
extract_parasitics -ext_model_file $rules
write_spef $build_dir/reports/eco.spef
read_corner_parasitics $build_dir/reports/eco.spef {slow fast}
read_constraints $sdc_func
read_corner_parasitics $build_dir/reports/eco.spef {slow fast}
report_corners eco {slow fast} [list antenna_violations $antenna_violations drc_violations $violations]
