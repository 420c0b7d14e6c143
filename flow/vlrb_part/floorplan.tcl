source [file join [file dirname [info script]] setup.tcl]

read_platform slow
read_verilog $build_dir/synth.v
link_design $design
read_constraints $sdc_func
set_wire_values

# SIZE
# The core holds the macros and the cells at the planned utilization. Flops count
# at the size of their scan twins, which replace them below.
set macros [insts_of_master $macro_master]
if {[llength $macros] != 8} { error "floorplan: expected 8 $macro_master, found [llength $macros]" }
set macro_master_db [[lindex $macros 0] getMaster]
set macro_width [microns [$macro_master_db getWidth]]
set macro_height [microns [$macro_master_db getHeight]]

set cell_area 0.0
set macro_area 0.0
foreach inst [[db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
        set twin [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$flavor]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}

set core_height [expr {4 * $macro_height + 3 * $macro_gap + 2 * $edge_margin}]
set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
set core_width [expr {($macro_area + $cell_area) / $utilization / $core_height}]
set site_width [microns [[[[ord::get_db] findMaster $tap_master] getSite] getWidth]]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um at %.0f%%" \
    $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Bank b is the pair in row b, counted from the south. The west column holds the
# low halves (u_lo) mirrored, the east column the high halves, so that every
# macro's pins face the middle band. Abutted macros put a corner pin 0.048 um
# from the obstruction of the macro below, under the M4 spacing of wide metal,
# so the stack keeps a small gap.
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {bank\\?\[(\d+)\\?\]\.u_(lo|hi)\.} $name -> bank half]} {
        error "floorplan: cannot tell the bank of $name"
    }
    set y [expr {$edge_margin + $bank * ($macro_height + $macro_gap)}]
    if {$half eq "lo"} {
        place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
    } else {
        place_macro -macro_name $name -location [list [expr {$core_width - $macro_width}] $y] -orientation R0 -exact
    }
    $inst setPlacementStatus FIRM
}

# ROUTING LAYERS
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer

# The top runs its lane buses east over the partition's north edge on M6.
set tech [ord::get_db_tech]
odb::dbObstruction_create [db_block] [$tech findLayer M6] \
    0 [dbu [expr {$core_height - $north_band}]] [dbu $core_width] [dbu $core_height]

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

# PINS
# South edge: fill data bits 255:0 under the west half and 511:256 under the east
# half, with the two ports interleaved bit by bit; clock, control and release pins
# in the middle, with the clock at the centre. North edge: lane data split the same
# way, with valid, last and tag in the middle.
proc fill_bits {from to} {
    set pins {}
    for {set bit $from} {$bit <= $to} {incr bit} {
        lappend pins "fill0_data\[$bit\]" "fill1_data\[$bit\]"
    }
    return $pins
}

proc lane_bits {from to} {
    set pins {}
    for {set bit $from} {$bit <= $to} {incr bit} { lappend pins "lane_data\[$bit\]" }
    return $pins
}

set middle [expr {$core_width / 2}]
set control_half 12.0
set west_control [sort_bits [ports_matching {fill0_valid fill0_ready fill0_tag* done0_* fill1_valid fill1_ready fill1_tag* done1_* rel_*}]]
set east_control [sort_bits [ports_matching {rst_n scan_en test_mode cfg_* stat_*}]]

# Scan chains are cut from upright stripes of the middle band, west to east (see
# the stitch), so each chain's pair of scan pins goes under its own stripe.
set scan_ins $scan_in_ports
set scan_outs $scan_out_ports
set band_west [expr {$macro_width + $macro_halo}]
set stripe [expr {($core_width - 2 * $band_west) / [llength $scan_ins]}]
set blocked [strap_intervals $pin_layer]
for {set chain 0} {$chain < [llength $scan_ins]} {incr chain} {
    set centre [expr {$band_west + ($chain + 0.5) * $stripe}]
    place_pin_row [list [lindex $scan_ins $chain] [lindex $scan_outs $chain]] south \
        [expr {$centre - 0.4}] [expr {$centre + 0.4}] $pin_layer $blocked $pin_depth
}
place_pin_row {clk} south [expr {$middle - 0.25}] [expr {$middle + 0.25}] $pin_layer [concat $blocked [pin_intervals $pin_layer]] $pin_depth

set blocked [concat [strap_intervals $pin_layer] [pin_intervals $pin_layer]]
place_pin_row [fill_bits 0 255] south $macro_halo [expr {$middle - $control_half}] $pin_layer $blocked $pin_depth
place_pin_row $west_control south [expr {$middle - $control_half}] [expr {$middle - 0.5}] $pin_layer $blocked $pin_depth
place_pin_row $east_control south [expr {$middle + 0.5}] [expr {$middle + $control_half}] $pin_layer $blocked $pin_depth
place_pin_row [fill_bits 256 511] south [expr {$middle + $control_half}] [expr {$core_width - $macro_halo}] $pin_layer $blocked $pin_depth

place_pin_row [lane_bits 0 255] north $macro_halo [expr {$middle - 3}] $pin_layer $blocked $pin_depth
place_pin_row [sort_bits [ports_matching {lane_valid lane_last lane_tag*}]] north [expr {$middle - 3}] [expr {$middle + 3}] $pin_layer $blocked $pin_depth
place_pin_row [lane_bits 256 511] north [expr {$middle + 3}] [expr {$core_width - $macro_halo}] $pin_layer $blocked $pin_depth

set unplaced {}
foreach bterm [[db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: $unplaced" }

# SCAN
source [file join [file dirname [info script]] .. scan_swap.tcl]

report_design_area
save_stage floorplan
