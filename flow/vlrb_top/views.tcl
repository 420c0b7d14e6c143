source [file join [file dirname [info script]] setup.tcl]

set corner [flow_env VIEW_CORNER]
read_platform $corner
open_stage final

# The views leave the port drivers to the chip (see the constraints), and
# carry the block's own insertion delay and extracted wires.
set ::env(VIEWS) 1
set ::clock_tree_built 1
read_constraints $sdc_func
set_wire_values
read_spef $build_dir/final.spef

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib

# ABSTRACT
# The chip routes over the block on no layer that the block uses, so every such
# layer is blocked over the die but for the pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
