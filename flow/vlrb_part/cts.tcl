source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_lib.tcl]

read_platform {slow fast}
open_stage place
read_constraints $sdc_func
set_wire_values

# Clock trunks are routed on M4 to M6 and estimated with M5's resistance, 19
# ohm/um against the platform's 51.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs' clock pins are taken off before the tree is built, and fed from the
# register tree afterwards, so that the SRAMs are not balanced as a tree of their
# own apart from the flops around them.
set sram_clock_pins [detach_clock_pins [insts_of_master $macro_master] clk]

# CLOCK TREE
# Super-low-threshold buffers give a tree of about 240 ps at the slow corner,
# where the builder's own choice gave 375 ps. Leaves span at most 25 um, since
# the lane register lies in a band 15 um deep and 100 um wide, and wider leaves
# there gave 80 ps edges.
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_SL }
set_max_transition 45 -clock_path [get_clocks clk]

# Every output has 135 ps from the mean clock arrival to its pin, which the
# clock-to-output, the port buffer and the derates on a 240 ps tree nearly fill.
# The registers that drive outputs are therefore clocked 20 ps early, within the
# 34 ps by which a port register may stray from the mean.
set output_clock_pins [get_fanin -to [all_outputs] -startpoints_only]
set_clock_latency -20 $output_clock_pins
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_max_diameter 25 {*}[clock_tree_options]

# SRAMS ON THE REGISTER TREE
# A copy of the leaf buffer itself was too weak for the 25 fF clock pin (73 ps
# edges), so each SRAM gets a larger buffer of its own.
hang_on_register_tree $sram_clock_pins clk BUFx12f_ASAP7_75t_SL $clock_buffers
detailed_placement

# TIMING AFTER THE TREE, REPAIR
finish_clock_tree_stage
