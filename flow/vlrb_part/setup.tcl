source [file join [file dirname [info script]] .. lib.tcl]

set design vlrb_part
set sdc_func [flow_env SDC_FUNC]

# FLOORPLAN
set utilization 0.62                 ;# cells and macros over the core
set macro_master fakeram7_64x256
set macro_halo 2.0                   ;# row keep-out on the logic side of each macro
set edge_margin 4.032                ;# core edge to macro stack, a multiple of the M4 pitch
set site asap7sc7p5t
set row_height 0.27

# PINS
set pin_layer M5
set pin_depth 0.5
set north_band 10.0                  ;# M6 band kept free for the top's wiring
set top_layer M6

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# PLACEMENT
set place_density 0.62
set setup_margin 0
set area_per_period 20
