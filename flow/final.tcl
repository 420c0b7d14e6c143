source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

read_platform {slow fast}
open_stage [flow_env FINAL_FROM]
set ::clock_tree_built 1
set_wire_values

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The constraints pick the register that the port budgets count from by its
# clock arrival, so they are read once the wires are, as the sign-off does.
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef {slow fast}
read_constraints $sdc_func
read_corner_parasitics $build_dir/final.spef {slow fast}
report_corners final {slow fast}
