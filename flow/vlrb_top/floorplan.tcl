source [file join [file dirname [info script]] setup.tcl]

read_platform slow

read_verilog [flow_files NETLIST]
link_design vlrb_top
read_constraints $sdc_func
set block [db_block]

# DIE
# Four partitions in a row along the north edge with 12 um channels, and the
# top's logic in a south strip. Partition corners sit on the M5 track pitch, so
# that their pins line up with the top's tracks.
proc snap {value grid} { return [expr {floor($value / $grid + 1e-6) * $grid}] }

set partition [[ord::get_db] findMaster vlrb_part]
set part_width [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]
set channel 12.0
# The strip's height is a whole number of rows, of M6 strap pitches (5.4 um) and
# of the router's gcells (0.57 um), so that the partitions' south edge, where
# every fill wire turns into a pin, falls on a gcell boundary. At 97.2 um that
# edge cut a row of gcells in half, and those half gcells overflowed.
set strip_height 102.6
set track 0.048

set west [snap $channel $track]
set step [snap [expr {$part_width + $channel}] $track]
set part_south [snap $strip_height 0.27]
set die_width [snap [expr {$west + 3 * $step + $part_width + $channel}] 0.054]
set die_height [snap [expr {$part_south + $part_height + $channel}] 0.27]
set north [expr {$part_south + $part_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site asap7sc7p5t
source $::platform_dir/openRoad/make_tracks.tcl
set_top_layers

# PARTITIONS
set part_box {}
for {set q 0} {$q < 4} {incr q} {
    set x [expr {$west + $q * $step}]
    place_macro -macro_name u_part$q -location [list $x $part_south] -orientation R0 -exact
    [$block findInst u_part$q] setPlacementStatus FIRM
    lappend part_box [list $x $part_south [expr {$x + $part_width}] $north]
}
lassign [lindex $part_box 0] part0_west - part0_east
lassign [lindex $part_box 1] part1_west - part1_east
lassign [lindex $part_box 2] part2_west - part2_east
lassign [lindex $part_box 3] part3_west - part3_east
set middle [expr {($part1_east + $part2_west) / 2}]
puts "floorplan: die $die_width x $die_height um, partitions $part_width x $part_height um at pitch $step um"

# SKID QUEUES
# Each link's macros stand in one row on the south edge, above the link's pins.
# West to east: the data macros of bits 255:0 of both banks facing each other
# across a pin channel, the two tag macros facing across a narrow one, and the
# data macros of bits 511:256 likewise, backs a micron apart. A bit's write
# data, both its read data and its output select thus meet in one channel.
# The tag macros stand in the row and not on top of it, since there they took
# the strip's horizontal tracks over 11 um more height right where the link's
# control logic sits. The two rows leave a gap in the middle of the strip for
# slot and release control, so that control sits clear of the pin channels.
proc skid_macro {link bank role} {
    set name "u_link$link.u_queue.g_bank\[$bank\].u_$role.u_macro"
    set inst [[db_block] findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no skid macro $name" }
    set master [[$inst getMaster] getName]
    if {![string match fakeram7_64x* $master]} { error "floorplan: $name is a $master" }
    return $inst
}

proc place_skid {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [microns [[$inst getMaster] getWidth]]
}

set back_gap 1.0
set tag_gap 4.0
set exit_height 4.0
set control_gap 50.0
set data_master [[skid_macro 0 0 data_lo] getMaster]
set data_width [microns [$data_master getWidth]]
set skid_top [microns [$data_master getHeight]]
set tag_master [[skid_macro 0 0 tag] getMaster]
set tag_width [microns [$tag_master getWidth]]
set tag_height [microns [$tag_master getHeight]]
set pin_gap [snap [expr {($step - 4 * $data_width - $back_gap) / 2}] $track]
set row_width [expr {4 * $data_width + 2 * $pin_gap + 2 * $tag_width + $tag_gap + 2 * $back_gap}]

set skid_pin_channels {}
set skid_rows {}
for {set link 0} {$link < 2} {incr link} {
    if {$link == 0} {
        set x [snap [expr {$middle - $control_gap / 2 - $row_width}] $track]
    } else {
        set x [snap [expr {$middle + $control_gap / 2}] $track]
    }
    dict set skid_rows $link west $x
    foreach {role gap} [list data_lo $pin_gap tag $tag_gap data_hi $pin_gap] {
        set height [microns [[[skid_macro $link 0 $role] getMaster] getHeight]]
        set x [expr {$x + [place_skid [skid_macro $link 0 $role] $x 0 MY]}]
        lappend skid_pin_channels [list $x 0 [expr {$x + $gap}] [expr {$height + $exit_height}]]
        dict set skid_rows $link $role [expr {$x + $gap / 2}]
        set x [expr {$x + $gap}]
        set x [expr {$x + [place_skid [skid_macro $link 1 $role] $x 0 R0]}]
        if {$role ne "data_hi"} { set x [expr {$x + $back_gap}] }
    }
    dict set skid_rows $link east $x
    puts [format "floorplan: link %d skid row from x %.3f to %.3f um" $link [dict get $skid_rows $link west] $x]
}

# KEEP-OUT FOR B0
# The upper east edge and the east end of the north channel stay free of pins
# and logic cells, for the B0 lane bus of u_part3. The east end starts past the
# partition's own lane pins.
set lane3_east 0.0
foreach iterm [[$block findInst u_part3] getITerms] {
    if {![string match lane_* [[$iterm getMTerm] getName]]} continue
    set lane3_east [expr {max($lane3_east, [microns [[$iterm getBBox] xMax]])}]
}
set keep_west [expr {$lane3_east + 2.0}]
set keep_free [list \
    [list $part3_east $part_south $die_width $die_height] \
    [list $keep_west $north $die_width $die_height]]

# CHANNELS
# The channels between and beside the partitions carry routing and port or
# repeater buffers only, and the pin channels between skid macros, with a few
# microns above them, stay clear for the macros' wires. Soft blockages keep
# logic out and let buffers in.
create_blockage -soft -region [list 0 $part_south $part0_west $north]
for {set q 0} {$q < 3} {incr q} {
    lassign [lindex $part_box $q] - - east
    lassign [lindex $part_box [expr {$q + 1}]] west
    create_blockage -soft -region [list $east $part_south $west $north]
}
foreach box $skid_pin_channels { create_blockage -soft -region $box }

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

# The rows of the keep-out stay whole, with their taps and rails, so that B0
# needs only buffers there. Hard blockages fill the keep-out between the tap
# columns, because a tap under a hard blockage fails the placement check. A
# column is two sites wide, too narrow for any logic cell in the rows without a
# tap.
proc tap_columns {box} {
    lassign $box x0 y0 x1 y1
    set spans {}
    foreach inst [insts_of_master TAPCELL*] {
        set bounds [$inst getBBox]
        if {[$bounds yMax] <= [dbu $y0] || [$bounds yMin] >= [dbu $y1]} continue
        if {[$bounds xMax] <= [dbu $x0] || [$bounds xMin] >= [dbu $x1]} continue
        lappend spans [list [microns [$bounds xMin]] [microns [$bounds xMax]]]
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

set keep_taps 0
foreach box $keep_free {
    lassign $box x0 y0 x1 y1
    set west $x0
    foreach column [tap_columns $box] {
        lassign $column low high
        if {$low > $west} { create_blockage -region [list $west $y0 $low $y1] }
        set west [expr {max($west, $high)}]
    }
    if {$west < $x1} { create_blockage -region [list $west $y0 $x1 $y1] }
}
foreach inst [insts_of_master TAPCELL*] {
    lassign [$inst getLocation] x y
    foreach box $keep_free {
        lassign $box x0 y0 x1 y1
        if {$x >= [dbu $x0] && $y >= [dbu $y0]} { incr keep_taps; break }
    }
}
puts "floorplan: $keep_taps taps in the B0 keep-out"

# POWER
source flow/vlrb_top/pdn.tcl

# PINS
# Each pin stands straight above or below what it feeds, on a track that no
# supply strap of its layer reaches.
proc bits {patterns} { return [sort_bits [ports_matching $patterns]] }

proc scan_pairs {ins outs} {
    set pins {}
    foreach in $ins out $outs { lappend pins $in $out }
    return $pins
}

proc part_scan {q} {
    set first [expr {$q * $::part_chain_count}]
    set last [expr {$first + $::part_chain_count - 1}]
    return [scan_pairs [bus_bits scan_in $first $last] [bus_bits scan_out $first $last]]
}

set own_half [expr {$scan_chain_count / 2}]
set own_scan_west [scan_pairs [lrange $scan_in_ports 0 [expr {$own_half - 1}]] \
    [lrange $scan_out_ports 0 [expr {$own_half - 1}]]]
set own_scan_east [scan_pairs [lrange $scan_in_ports $own_half end] [lrange $scan_out_ports $own_half end]]

set m5_straps [strap_intervals M5]
set m4_straps [strap_intervals M4]

# Lane bus bits take the free M5 track nearest to the partition's own lane pin,
# so that each wire runs straight up through the north channel.
set north_tracks {}
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
    set x [microns $x]
    set clear 1
    foreach interval $m5_straps {
        lassign $interval low high
        if {$x + 0.012 > $low && $x - 0.012 < $high} { set clear 0; break }
    }
    if {$clear} { dict set north_tracks [expr {round($x / $track)}] $x }
}
for {set q 0} {$q < 4} {incr q} {
    set part [$block findInst u_part$q]
    foreach port [bits [list lane${q}_valid lane${q}_last lane${q}_tag* lane${q}_data*]] {
        regsub "^lane$q" $port lane inner
        set iterm [$part findITerm $inner]
        if {$iterm eq "NULL"} { error "floorplan: u_part$q has no pin $inner" }
        set wanted [expr {round([microns [[$iterm getBBox] xCenter]] / $track)}]
        for {set offset 0} {$offset < 200} {incr offset} {
            if {[dict exists $north_tracks [expr {$wanted + $offset}]]} { set key [expr {$wanted + $offset}]; break }
            if {[dict exists $north_tracks [expr {$wanted - $offset}]]} { set key [expr {$wanted - $offset}]; break }
        }
        set x [dict get $north_tracks $key]
        dict unset north_tracks $key
        place_pin -pin_name $port -layer M5 -pin_size {0.024 0.5} -location [list $x [expr {$die_height - 0.25}]]
    }
}

# clock and reset at the southwest corner, where the clock spine arrives
place_pin_row {clk rst_n} south 1.0 [expr {$part0_west - 1.0}] M5 $m5_straps

# response links under their partitions, and each partition's scan chains under
# it; the top's own chains share the south edge under u_part0 and u_part3. The
# link pins keep out from under the pin channels, which the macros' own wires fill.
set under_rows $m5_straps
foreach box $skid_pin_channels {
    lassign $box x0 - x1
    lappend under_rows [list $x0 $x1]
}
place_pin_row [concat [part_scan 0] $own_scan_west] south $part0_west $part0_east M5 $m5_straps
place_pin_row [concat [bits {rsp0_valid rsp0_tag* rsp0_data* rsp0_credit}] [part_scan 1]] \
    south $part1_west $part1_east M5 $under_rows
place_pin_row [concat [bits {rsp1_valid rsp1_tag* rsp1_data* rsp1_credit}] [part_scan 2]] \
    south $part2_west $part2_east M5 $under_rows
place_pin_row [concat [part_scan 3] $own_scan_east] south $part3_west $part3_east M5 $m5_straps

# scan enable and test mode in the middle, where their buffer trees start
place_pin_row {scan_en test_mode} south [expr {$middle - 3}] [expr {$middle + 3}] M5 $m5_straps

# dispatch, lane ready and APB on the west edge of the strip, APB lowest
place_pin_row [bits {pclk presetn apb_*}] west 6.0 [expr {$part_south / 2}] M4 $m4_straps
place_pin_row [bits {disp_* lane_ready}] west [expr {$part_south / 2 + 4}] [expr {$part_south - 6}] M4 $m4_straps

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "floorplan: ports without a pin: [lrange $unplaced 0 9]" }

# SCAN
# Scan flops replace the plain ones before the regions take their members.
source flow/scan_swap.tcl

# REGIONS
# Each half of a link's data path stands over the pin channel of its own macros,
# and the link's control between the two halves. Each partition's crossbar
# registers stand just under it, every slice of them under the fill pins that
# it drives. Release and slot control fill the gap between the skid rows, and
# the APB registers sit at the west end. Synthesis keeps hierarchical names on
# registers only, so each group starts from its registers and then takes in the
# logic that connects mostly to it. Without that the placer keeps the logic out
# of the regions and spreads it into the channels. A region takes only cells
# that no earlier one took, and with a bit range only registers whose last bus
# index lies in it.
proc guide_region {name boxes patterns {bits {}}} {
    set block [db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType SUGGESTED
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        if {[llength $bits]} {
            if {![regexp {\[(\d+)\][^\[]*$} $inst_name -> bit]} continue
            lassign $bits low high
            if {$bit < $low || $bit > $high} continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} { $group addInst $inst; incr count; break }
        }
    }
    if {$count == 0} { error "floorplan: region $name matches no cell" }
}

proc grow_groups {passes fanout_limit} {
    set block [db_block]
    for {set pass 0} {$pass < $passes} {incr pass} {
        set added 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set terms [$net getITerms]
                if {[llength $terms] > $fanout_limit} continue
                foreach other $terms {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL"} { dict incr votes [$group getName] }
                }
            }
            if {![dict size $votes]} continue
            set ranked [lsort -integer -decreasing -stride 2 -index 1 $votes]
            set total [tcl::mathop::+ {*}[dict values $votes]]
            if {2 * [lindex $ranked 1] < $total} continue
            [$block findGroup [lindex $ranked 0]] addInst $inst
            incr added
        }
        if {$added == 0} break
    }
}

set xbar_depth 25.0
set xbar_floor [expr {$part_south - $xbar_depth}]

# links
set half_width 50.0
for {set link 0} {$link < 2} {incr link} {
    set lo [dict get $skid_rows $link data_lo]
    set hi [dict get $skid_rows $link data_hi]
    set lo_east [expr {$lo + $half_width / 2}]
    set hi_west [expr {$hi - $half_width / 2}]
    set stages [list "u_link$link.in_data*" "u_link$link.hold_data*" "u_link$link.out_data*"]
    guide_region link${link}_lo [list [list [expr {$lo - $half_width / 2}] $skid_top $lo_east $xbar_floor]] \
        $stages {0 255}
    guide_region link${link}_hi [list [list $hi_west $skid_top [expr {$hi + $half_width / 2}] $xbar_floor]] \
        $stages {256 511}
    guide_region link$link [list [list $lo_east $skid_top $hi_west $xbar_floor]] [list "u_link$link.*"]
}

# crossbar, 32 bits a slice; fill_valid is packed partition by link
set slice_bits 32
set slice_margin 2.0
for {set q 0} {$q < 4} {incr q} {
    lassign [lindex $part_box $q] west - east
    set part [$block findInst u_part$q]
    for {set low 0} {$low < 512} {incr low $slice_bits} {
        set high [expr {$low + $slice_bits - 1}]
        set pins {}
        foreach port {fill0_data fill1_data} {
            foreach bit [list $low $high] {
                set box [[$part findITerm "$port\[$bit\]"] getBBox]
                lappend pins [microns [$box xMin]] [microns [$box xMax]]
            }
        }
        set slice_west [expr {max($west, [tcl::mathfunc::min {*}$pins] - $slice_margin)}]
        set slice_east [expr {min($east, [tcl::mathfunc::max {*}$pins] + $slice_margin)}]
        guide_region xbar${q}_[expr {$low / $slice_bits}] \
            [list [list $slice_west $xbar_floor $slice_east $part_south]] \
            [list "u_xbar.g_link\\\[*\\\].g_part\\\[$q\\\].data*"] [list $low $high]
    }
    set valid_low [expr {2 * $q}]
    set valid_high [expr {2 * $q + 1}]
    guide_region xbar$q [list [list $west $xbar_floor $east $part_south]] [list \
        "u_xbar.g_link\\\[*\\\].g_part\\\[$q\\\].*" \
        "u_xbar.fill_valid\\\[$valid_low\\\]*" "u_xbar.fill_valid\\\[$valid_high\\\]*"]
}

# lane ready's first register by its pin, the one that retimes it in control
set pin_box [[lindex [[$block findBTerm lane_ready] getBPins] 0] getBBox]
set pin_y [microns [$pin_box yMin]]
guide_region lane_ready [list [list 0 [expr {$pin_y - 4}] 10 [expr {$pin_y + 4}]]] \
    {u_release_ctrl.lane_ready_pin*}

# Control stays below the band in which the broadcasts run to the crossbar.
set control_top 55.2
guide_region control [list [list [dict get $skid_rows 0 east] 0 [dict get $skid_rows 1 west] $control_top]] \
    {u_slot_ctrl.* u_release_ctrl.*}
guide_region apb [list [list 0 0 [expr {$part0_west + 40}] $xbar_floor]] {u_apb_regs.* u_apb_reset.*}

grow_groups 12 24

# Lane 3's reset synchronizer and its gate on lane3_valid stand at the east end
# of the north channel, where the B0 pin of lane3_valid is near. The region is
# made after the others have grown and is not grown itself, since through the
# tie cell that every port synchronizer shares it would take them all.
set valid_gate [[[$block findBTerm lane3_valid] getNet] getFirstOutput]
if {$valid_gate eq "NULL"} { error "floorplan: lane3_valid has no driver" }
set valid_gate [$valid_gate getInst]
set sync_members [list $valid_gate]
foreach inst [$block getInsts] {
    if {[string match {g_lane_port?3?.u_reset.*} [string map {\\ {}} [$inst getName]]]} { lappend sync_members $inst }
}
foreach inst [lrange $sync_members 1 end] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set next [$load getInst]
            if {[string match INV* [[$next getMaster] getName]] && $next ni $sync_members} { lappend sync_members $next }
        }
    }
}
if {[llength $sync_members] != 5} { error "floorplan: lane 3's synchronizer and gate are [llength $sync_members] cells, not 5" }
set sync_east [expr {$keep_west - 4.0}]
set region [odb::dbRegion_create $block lane3_valid]
$region setRegionType SUGGESTED
odb::dbBox_create $region [dbu [expr {$sync_east - 12.0}]] [dbu [expr {$north + 2.0}]] [dbu $sync_east] [dbu $die_height]
set group [odb::dbGroup_create $region lane3_valid]
foreach inst $sync_members {
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    $group addInst $inst
}
foreach group [$block getGroups] {
    set area 0.0
    foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set room [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
    puts [format "floorplan: region %-8s %6d cells, %7.0f um2, %3.0f%% of its box" \
        [$group getName] [llength [$group getInsts]] $area [expr {100 * $area / $room}]]
}

save_stage floorplan
report_design_area
