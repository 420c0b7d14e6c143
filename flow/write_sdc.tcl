# Writes one mode's constraints of a level's final database as a plain SDC for
# the hand-off, with the port budgets' reference pins resolved on the extracted
# wires, so that the file stands without the scripts that the constraints source.
source [file join [file dirname [info script]] $::env(DESIGN) setup.tcl]

read_platform slow
open_stage final
set ::clock_tree_built 1
set_wire_values
read_spef $build_dir/final.spef
read_constraints [flow_env SDC_MODE_FILE]
set out [flow_env SDC_OUT]
file mkdir [file dirname $out]
write_sdc -digits 4 $out
puts "write_sdc: $out"
