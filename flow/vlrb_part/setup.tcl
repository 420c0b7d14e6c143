source [file join [file dirname [info script]] .. lib.tcl]

set design vlrb_part
set sdc_func [flow_env SDC_FUNC]

# FLOORPLAN
set utilization 0.62                 ;# cells and macros over the core
set macro_master fakeram7_64x256
set macro_halo 2.0                   ;# row keep-out on the logic side of each macro
set edge_margin 4.032                ;# core edge to macro stack, a multiple of the M4 pitch
set macro_gap 0.096                  ;# between stacked macros, for M4 spacing at their corner pins
set site asap7sc7p5t
set row_height 0.27

# PINS
set pin_layer M5
set pin_depth 0.5
set north_band 10.0                  ;# M6 band kept free for the top's wiring
set top_layer M6

# SCAN
set scan_chain_count 32
set scan_in_ports [bus_bits scan_in 0 [expr {$scan_chain_count - 1}]]
set scan_out_ports [bus_bits scan_out 0 [expr {$scan_chain_count - 1}]]

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set place_density 0.62
set lane_band 15.0                   ;# lane output register within this of the north edge
set setup_margin 0
set area_per_period 20
set hold_margin 5                    ;# ps, since hold inside a block reads a few ps worse in flat timing

# ROUTING
# The route stage reads the port budgets again on each new set of parasitics. The
# clock tree stage keeps them as read before the wires, since reading them on
# placement estimates there moved its repair enough to leave one M6 track of
# overflow at the pin edge of the west SRAM column.
set budgets_on_wires {route}
# The kit's flat cut of 0.25 left 149 tracks of overflow, most at the SRAM pin
# edges and on M3 in the middle band. M3 has no supply straps and carries most
# of the band's vertical wiring, so it keeps all its tracks, and the other layers
# lose a tenth.
set route_adjustments {M2 0.10 M3 0.0 M4-M6 0.10}
# The repair on extracted wires keeps a few ps in hand, because the nets that it
# changes are routed again and the hold buffers go in after it. With no margin it
# stopped 0.1 ps short on an SRAM write data pin and ended 0.6 ps short.
set route_setup_margin 3
