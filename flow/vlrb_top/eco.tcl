source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_lib.tcl]

read_platform {slow fast}
open_stage route
set ::clock_tree_built 1
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_repair_effort $area_per_period

set rules $platform_dir/rcx_patterns.rules
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
set fillers {}
foreach flavor {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }

# The port budgets count from the register that the constraints pick by its
# clock arrival, so they are read again on each extraction.
proc extract_and_constrain {rules} {
    extract_parasitics -ext_model_file $rules
    read_constraints $::sdc_func
    far_crossbar_margin set
}

# FAR CROSSBAR ENDS
# The link broadcasts to the far partition (link 0 to u_part3, link 1 to u_part0)
# are long buffered wires, where this extraction and sign-off's differ by up to
# 33 ps an end, either way (run P5: the worst of their 1,040 ends read +40.2 ps
# here and +10.3 ps in sign-off). Repair takes 20 ps more setup uncertainty at
# their registers, and the reports leave it out.
set far_crossbar_margin 20.0
proc far_crossbar_margin {action} {
    set pins [get_pins -quiet {u_xbar.g_link\[0\].g_part\[3\].*/CLK u_xbar.g_link\[1\].g_part\[0\].*/CLK}]
    if {![llength $pins]} { error "eco: no far crossbar registers found" }
    if {$action eq "set"} {
        # The constraints' setup uncertainty is 3% of the period.
        set uncertainty [expr {0.03 * [get_property [get_clocks clk] period] + $::far_crossbar_margin}]
        set_clock_uncertainty -setup $uncertainty $pins
    } else {
        unset_clock_uncertainty -setup $pins
    }
}

# TEST PORT TREES
# Both modes hold scan_en and test_mode by case analysis, so repair sees no slew
# on the nets behind them, while the sign-off checks the slew of every net.
# Their limits are mended once with the case analysis lifted.
extract_and_constrain $rules
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
remove_fillers
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
detailed_route {*}$route_options
filler_placement $fillers
global_connect

# PORT REGISTERS ON THE WIRES
# The tree balances port registers on estimated wires, and routing moved a few
# of them by up to 30 ps, so they are balanced again on the extracted wires.
extract_and_constrain $rules
remove_fillers
global_route -start_incremental
for {set round 1} {$round <= 4} {incr round} {
    if {![balance_port_registers slow $port_window $port_buffer $round]} break
}
detailed_placement
global_route -end_incremental
detailed_route {*}$route_options
filler_placement $fillers
global_connect

# REPAIR IN ROUNDS
# The route stage's single repair leaves the link broadcasts to the far
# partitions behind chains of small buffers. Rounds on the routed database, each
# extracted again and kept only if it gains, rebuild these long nets. Passes of
# rounds follow while setup misses its margin. A first pass can trade the worst
# slack for the total, so from the second on a pass must also gain. Flat
# timing reads the ports about 16 ps worse than the top alone, since it counts
# their budgets from the mean arrival over both levels, so that much is kept in
# hand.
set eco_setup_margin 15
set eco_hold_margin 15
extract_and_constrain $rules
puts [format "eco: routed, setup WNS %.1f ps" [worst_slack -max -corner slow]]
set last_slack -1e9
for {set pass 1} {$pass <= $eco_passes} {incr pass} {
    repair_in_rounds $rules $eco_setup_margin $eco_hold_margin $route_options
    extract_and_constrain $rules
    set slack [worst_slack -max -corner slow]
    puts [format "eco: pass %d, setup WNS %.1f ps, hold WNS %.1f ps" $pass $slack [worst_slack -min -corner fast]]
    if {$slack >= $eco_setup_margin || $slack < $last_slack + 1.0} break
    set last_slack $slack
}

# CHECKS
far_crossbar_margin unset
unset_case_analysis $test_ports
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_violations [regexp -all {VIOLATED} $limits]
read_constraints $sdc_func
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
report_corners eco {slow fast} [list antenna_violations $antenna_violations drc_violations $violations \
    limit_violations_without_case_analysis $limit_violations]
