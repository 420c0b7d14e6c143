source [file join [file dirname [info script]] setup.tcl]

read_platform slow
open_stage floorplan
read_constraints $sdc_func
set_wire_values

# SCAN ORDER
# A first placement by wire length alone gives the flops the places by which the
# chains are cut; the timed placement then starts from it.
global_placement -density $place_density
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# REPAIR
# Paths that miss by far must not stop the repair of the others, and area is
# cheap here (the middle band is a third full).
set_opt_config -close_reachable 1 -area_per_period $area_per_period
estimate_parasitics -placement
buffer_ports -inputs -outputs
# scan_en and test_mode are constant in the functional mode, so the repair is
# told to buffer them too; scan_en reaches every flop.
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place
save_stage place
