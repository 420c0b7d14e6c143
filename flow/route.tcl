source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

read_platform {slow fast}
open_stage cts
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_repair_effort $area_per_period

# GLOBAL ROUTE
# Any overflow stops the stage, since detailed routing would then fail.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set congestion_report $build_dir/reports/route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
if {[file exists $congestion_report]} {
    error "route: global route overflows, see $congestion_report"
}
estimate_parasitics -global_routing
constrain_on_wires route
report_corners groute {slow fast}

# ANTENNAS
# The kit has no diode cell and its technology LEF no antenna rules, so the
# check must find nothing.
set antenna_violations [check_antennas -report_file $build_dir/reports/route_antennas.txt]
if {$antenna_violations > 0} { error "route: $antenna_violations antenna violations after global route" }

# DETAILED ROUTE
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report
puts "route: [regexp -all {violation type:} [read_file $drc_report]] violations after the first detailed route"
write_db $build_dir/route_unrepaired.odb

# REPAIR ON EXTRACTED WIRES
# Global-route estimates put the SRAM paths 100 ps short where extraction finds
# 20, so timing is repaired once the wires are drawn, and the changed nets are
# routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/reports/route_unrepaired.spef
read_spef $build_dir/reports/route_unrepaired.spef
constrain_on_wires route
report_corners route_unrepaired {slow fast}
global_route -start_incremental
# test_mode is constant in the functional mode, so the repair is told to mend
# its slew to the clock gates too.
repair_design_with_case_ports
set route_margin [expr {[info exists route_setup_margin] ? $route_setup_margin : $setup_margin}]
repair_timing -setup_margin $route_margin -hold_margin $hold_margin

# Hold repair leaves some outputs whose path is only a flop and its port buffer
# (RSZ-0064). Each that still lies within the hold margin gets a buffer ahead of
# its port buffer. An SLVT buffer gives the few ps that are missing for about
# 20 ps of setup at the slow corner, where a regular one took up to 40.
set hold_buffer BUFx2_ASAP7_75t_SL
set mended 0
foreach port [all_outputs] {
    if {[get_property $port slack_min] >= $hold_margin} continue
    if {[get_property $port slack_max] < 30} {
        puts "route: [get_full_name $port] misses hold with no setup slack to spare"
        continue
    }
    set port_buffer [get_cells -of_objects [get_nets -of_objects $port]]
    insert_buffer -buffer_cell $hold_buffer -buffer_name hold_port -net_name hold_port_net \
        -load_pins [get_pins -of_objects $port_buffer -filter "direction == input"]
    incr mended
}
puts "route: $mended outputs given a hold buffer"
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set repair_overflow 0
if {[file exists $congestion_report]} {
    set repair_overflow [regexp -all {violation type:} [read_file $congestion_report]]
}
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report
set violations [regexp -all {violation type:} [read_file $drc_report]]
puts "route: $violations violations after detailed route"

# FILL
# Every gap in the rows gets a filler of its neighbours' threshold flavour, the
# one-site filler included, so that wells and implants run unbroken. Taps stay.
set fillers {}
foreach flavor {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }
filler_placement $fillers
global_connect
check_placement

save_stage route

# EXTRACTED TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
constrain_on_wires route
report_corners route {slow fast} [list antenna_violations $antenna_violations \
    repair_overflow_edges $repair_overflow drc_violations $violations]
