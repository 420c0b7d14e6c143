source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

read_platform {slow fast}
open_stage route
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage final
write_verilog $build_dir/final.v

# EXTRACTED TIMING
# The kit has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners final {slow fast}
