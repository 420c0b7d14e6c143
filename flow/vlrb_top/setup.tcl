source [file join [file dirname [info script]] .. lib.tcl]

set design vlrb_top
set sdc_func [flow_env SDC_FUNC]

# LAYERS
# Partitions own M1 to M6 over their area, so the top's wires cross them on M7 only.
set top_layer M7

proc set_top_layers {} {
    set_wire_values
    set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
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
set scan_chain_domains {0 pclk}     ;# the APB chain, timed against pclk

# CLOCK TREE
set port_window 12.0                 ;# ps either side of the mean for port registers
set port_buffer BUFx2_ASAP7_75t_SL   ;# delay on an early port register's clock pin

# REPAIR
set setup_margin 0
set area_per_period 20
set hold_margin 5                    ;# ps, for flat timing against the partitions' views
set eco_passes 6                     ;# repair passes on the routed database
set budgets_on_wires {cts route}    ;# stages that read the constraints again on new parasitics

# ROUTING
# Layers with supply straps keep a tenth of their tracks in hand. M3 and M4 carry
# no straps, only the via stacks down to the rails, so they keep all their tracks.
# A tenth on every layer left 3 tracks over on the horizontal layers in the
# crossbar band, just under the partitions, and a tenth on M2 left one or two
# there once the budgets were read on the wires, so M2 keeps a twentieth.
set route_adjustments {M2 0.05 M3-M4 0.0 M5-M7 0.10}
