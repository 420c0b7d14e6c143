source [file join [file dirname [info script]] setup.tcl]

read_platform slow

open_stage floorplan
read_constraints $sdc_func
set_top_layers

# FIRST PLACEMENT AND SCAN CHAINS
# The top's own chains are stitched by location on a wire-length placement.
global_placement -skip_io -density 0.45
source flow/scan_stitch.tcl

# GLOBAL PLACEMENT
# Timing-driven placement runs twice. The first keeps every group in its region
# and changes no cell, because a new buffer joins the group of its driver and is
# held in its box however far its loads are. The second runs from that placement
# with only the crossbar slices and lane 3's synchronizer held. The slices' new
# buffers drive fill pins close by, and without its region the synchronizer is
# drawn back towards the A0 pin of lane3_valid.
proc drop_group {group} {
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}

# CROSSBAR BAND
# The band of crossbar slices under the partitions carries every link broadcast
# across the strip, and global routing overflows on M2 there first.
set band_west 1e9
set band_south 1e9
set band_east 0
set band_north 0
foreach group [[db_block] getGroups] {
    if {![string match xbar* [$group getName]]} continue
    foreach box [[$group getRegion] getBoundaries] {
        set band_west [expr {min($band_west, [$box xMin])}]
        set band_south [expr {min($band_south, [$box yMin])}]
        set band_east [expr {max($band_east, [$box xMax])}]
        set band_north [expr {max($band_north, [$box yMax])}]
    }
}

# Each M5 strap drops a via stack to every rail, and their M3 and M4 pads take
# M4 tracks at the strap's gcells, so that horizontal wires in the band turn to
# M2 there. Cells are kept out from under the straps in the band, flops and
# their M2 pins above all, except where a tap column stands, which a hard
# blockage may not cover. They hold while the cells are placed.
set band_taps {}
foreach inst [insts_of_master TAPCELL*] {
    set box [$inst getBBox]
    if {[$box yMax] <= $band_south || [$box yMin] >= $band_north} continue
    lappend band_taps [list [$box xMin] [$box xMax]]
}
# Only the straps that cross the band count, not those of the tag SRAMs' own
# grids on the south edge.
set m5 [[ord::get_db_tech] findLayer M5]
set band_straps {}
foreach net [[db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
            if {[$box yMax] <= $band_south || [$box yMin] >= $band_north} continue
            set spacing [$m5 getSpacing [expr {min([$box getDX], [$box getDY])}] [expr {max([$box getDX], [$box getDY])}]]
            lappend band_straps [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
        }
    }
}
set strap_blockages {}
foreach interval [lsort -unique $band_straps] {
    lassign $interval low high
    if {$low < $band_west || $high > $band_east} continue
    set clear 1
    foreach tap $band_taps {
        if {[lindex $tap 1] > $low && [lindex $tap 0] < $high} { set clear 0; break }
    }
    if {$clear} {
        lappend strap_blockages [create_blockage -region \
            [list [microns $low] [microns $band_south] [microns $high] [microns $band_north]]]
    }
}

# The band's scan flops take M2 tracks with their M2 pins and obstructions: a
# gcell under one flop keeps about 10 of 15 M2 tracks, under two about 6. The
# band's density is therefore held to 30% while the timing-driven passes place
# the flops, so that they do not pile up under the fill pins. The limit is
# lifted again before legalization, since the band's taps cannot lie under it.
set band_limit [create_blockage -max_density 30 -region [list [microns $band_west] [microns $band_south] \
    [microns $band_east] [microns $band_north]]]

global_placement -timing_driven -routability_driven -density 0.45 -incremental \
    -keep_resize_below_overflow 0
foreach group [[db_block] getGroups] {
    if {![string match xbar* [$group getName]] && [$group getName] ne "lane3_valid"} { drop_group $group }
}
global_placement -timing_driven -routability_driven -density 0.45 -incremental
foreach group [[db_block] getGroups] { drop_group $group }
odb::dbBlockage_destroy $band_limit

# STATUS GATHERING
# A cell with inputs on several partitions' status pins (the stall OR) can be
# left in the empty north channel, because the strip under the partitions is
# full. Its wires then climb the partitions' height twice on the way to the
# APB counters. Such a cell is moved straight down to just under the
# partitions, where the status pins are, before the repair sees it.
set part_south 1e12
set part_insts {}
foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_part* [$inst getName]]} {
        lappend part_insts $inst
        set part_south [expr {min($part_south, [[$inst getBBox] yMin])}]
    }
}
set moved 0
foreach inst $part_insts {
    foreach iterm [$inst getITerms] {
        if {![string match stat_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[[$cell getMaster] isBlock]} continue
            lassign [$cell getLocation] x y
            if {$y < $part_south} continue
            $cell setLocation $x [expr {$part_south - [dbu 2.0]}]
            incr moved
        }
    }
}
puts "place: $moved status cells moved under the partitions"

# PORT BUFFERS
# Each port gets a buffer of its own, placed next to its pin. The scan enable and
# test mode stand under case analysis, which the command passes over.
buffer_ports
foreach port {scan_en test_mode} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${port}_port_buffer \
        -net_name ${port}_port
}

# A link pin under a skid macro would get its buffer at the foot of the nearest
# pin channel, and every such wire would then run twice through the channel.
# Each buffer goes straight up instead, to just above the exits of the pin
# channels, spread over three rows.
set macros {}
foreach inst [[db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] == 0} { lappend macros [$inst getBBox] }
}
set lifted 0
foreach bterm [[db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach box $macros {
            if {$x < [$box xMin] || $x >= [$box xMax] || $y >= [$box yMax]} continue
            $inst setLocation $x [expr {[$box yMax] + [dbu 4.0] + ($lifted % 3) * [dbu 0.81]}]
            incr lifted
            break
        }
    }
}
puts "place: $lifted port buffers moved above the skid macros"

# REPAIR
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# The strap blockages are lifted once the cells are placed, so that the fillers
# close the rows under the straps. Left in, they cut the rows' n-wells into
# pieces of 5.4 um, most of them with no tap.
foreach blockage $strap_blockages { odb::dbBlockage_destroy $blockage }

estimate_parasitics -placement
report_stage place
save_stage place
