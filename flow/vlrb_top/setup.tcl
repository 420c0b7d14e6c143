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

# SCAN
# Bits 32q+31:32q of scan_in and scan_out pass straight to u_partq's own chains.
# The top stitches its own chains on the bits above them.
set part_chain_count 32
set scan_chain_count 32
set own_scan_first [expr {4 * $part_chain_count}]
set own_scan_last [expr {$own_scan_first + $scan_chain_count - 1}]
set scan_in_ports [bus_bits scan_in $own_scan_first $own_scan_last]
set scan_out_ports [bus_bits scan_out $own_scan_first $own_scan_last]
