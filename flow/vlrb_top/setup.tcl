source flow/lib.tcl

# LIBRARIES
# The top is placed and repaired at the slow corner alone. Partition and SRAM
# views stand at the end of the Liberty list.
read_platform slow

# LAYERS
# Partitions own M1 to M6 over their area, so the top's wires cross them on M7 only.
proc set_top_layers {} {
    set_wire_values
    set_routing_layers -signal M2-M7 -clock M4-M7
}
