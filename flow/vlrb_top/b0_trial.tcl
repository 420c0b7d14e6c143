source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] b0_changes.tcl]
source [file join [file dirname [info script]] .. vlrb_top_b0 lib.tcl]

read_platform slow

# A0 STAGE
# The trial reads a copy of the A0 database, since the A0 flow may write the
# stage again while the trial runs. Everything the trial makes goes to its own
# build folder.
set stage [flow_env B0_TRIAL_FROM]
set start_db [flow_env B0_TRIAL_START]
set limit_pct [flow_env B0_CHANGE_LIMIT_PCT]
if {![file readable $start_db]} { error "b0_trial: cannot read the A0 stage $start_db" }
set start_copy $::build_dir/a0_$stage.odb
if {[file normalize $start_db] ne [file normalize $start_copy]} {
    file copy -force $start_db $start_copy
}
set start_sha256 [lindex [exec sha256sum $start_copy] 0]
read_db $start_copy
if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}
read_constraints $sdc_func
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
set_top_layers

# The route's own adjustments, since the ECO will be routed with them.
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}

set block [db_block]
set reports $::build_dir/reports
set die [$block getDieArea]
set die_east [microns [$die xMax]]
set die_north [microns [$die yMax]]
set part3 [[$block findInst u_part3] getBBox]
set part3_west [microns [$part3 xMin]]
set part3_east [microns [$part3 xMax]]
set part_south [microns [$part3 yMin]]
set north [microns [$part3 yMax]]
set north_band 10.0                  ;# M6 left to the top along each partition's north edge

# CLOCK NETWORK
# Cells reached from the clock ports through buffers, inverters and clock gates.
# They and their nets stay as they are.
set clock_cells {}
set clock_nets {}
set pending {}
foreach port {clk pclk} { lappend pending [[$block findBTerm $port] getNet] }
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
    }
}

# INSTANCE LISTS
# Fillers are left out, since every change of placement takes and gives them.
write_instances $::build_dir/instances_a0_$stage.tsv $clock_cells
set fillers [llength [insts_of_master FILLER*]]
remove_fillers

# FIGURES
proc worst_slack_of {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { error "b0_trial: no timed path $args" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Global route, parasitics from its guides, and the figures of one state of the
# design, written to reports/NAME.txt.
proc trial_figures {name watched route_options} {
    global block reports part3_west part3_east part_south north north_band die_east die_north

    # The router copies the markers that the database already holds into its
    # report, so those of an earlier route are dropped first.
    set congestion_file $reports/$name.congestion.rpt
    file delete $congestion_file
    set old_markers [$block findMarkerCategory "Global route"]
    if {$old_markers ne "NULL"} { odb::dbMarkerCategory_destroy $old_markers }
    tee -variable route_log [list global_route {*}$route_options -congestion_report_file $congestion_file]
    write_guides $::build_dir/$name.guide
    estimate_parasitics -global_routing

    set report [open $reports/$name.txt w]

    # overflow by layer, from the router's final table
    set table [string range $route_log [string last "Final congestion report" $route_log] end]
    set layers 0
    foreach line [split $table \n] {
        if {[regexp {^(M\d+|Total)\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer \
            resource demand - - overflow]} {
            puts $report "overflow_$layer $overflow"
            incr layers
        }
    }
    if {$layers < 7} { error "b0_trial: no congestion table in the global route of $name" }

    # overflow by area, from the congestion report
    set areas [list \
        "east channel" [list $part3_east $part_south $die_east $north] \
        "north channel and band over u_part3" [list $part3_west [expr {$north - $north_band}] $die_east $die_north] \
        "north channel elsewhere" [list 0 $north $part3_west $die_north] \
        "south strip" [list 0 0 $die_east $part_south]]
    set by_area {}
    set worst {}
    if {[file exists $congestion_file]} {
        set channel [open $congestion_file]
        set text [read $channel]
        close $channel
        set entries [regexp -all -inline \
            {congestion:(\d+)\s*\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text]
        if {[llength $entries] / 6 != [regexp -all {violation type:} $text]} {
            error "b0_trial: cannot read every entry of $congestion_file"
        }
        foreach {- over x0 y0 x1 y1} $entries {
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            set where "partition band elsewhere"
            foreach {area box} $areas {
                lassign $box ax0 ay0 ax1 ay1
                if {$x >= $ax0 && $x < $ax1 && $y >= $ay0 && $y < $ay1} { set where $area; break }
            }
            dict incr by_area $where $over
            lappend worst [list $over [format "(%.1f, %.1f)" $x $y] $where]
        }
    }
    foreach area [list {*}[dict keys $areas] "partition band elsewhere"] {
        set over [expr {[dict exists $by_area $area] ? [dict get $by_area $area] : 0}]
        puts $report "overflow_area [string map {" " _} $area] $over"
    }
    foreach spot [lrange [lsort -integer -decreasing -index 0 $worst] 0 4] {
        puts $report "overflow_spot [lindex $spot 0] at [lindex $spot 1] in [lindex $spot 2]"
    }

    # the lane bus's cuts: along the north channel and the band over u_part3 at
    # the partition's east edge, and across the east channel under the north channel
    set guide_file $::build_dir/$name.guide
    set band_bottom [expr {$north - $north_band}]
    foreach {cut axis position low high layers} [list \
        north_channel x $part3_east $north $die_north {M2 M4 M6} \
        north_band x $part3_east $band_bottom $north {M6} \
        east_channel y $north $part3_east $die_east {M3 M5 M7}] {
        dict for {layer figures} [guide_cut $guide_file $axis [dbu $position] [dbu $low] [dbu $high] $layers $watched] {
            puts $report "cut_${cut}_$layer nets [dict get $figures nets] lane3 [dict get $figures watched] tracks [dict get $figures tracks]"
        }
    }

    # slack at the slow corner with the B0 budgets
    puts $report "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $report "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $report "lane3_wns_ps [worst_slack_of -to [get_ports lane3_*]]"
    puts $report "lane3_data_wns_ps [worst_slack_of -to [get_ports {lane3_data* lane3_tag* lane3_last}]]"
    puts $report "lane3_valid_slack_ps [worst_slack_of -to [get_ports lane3_valid]]"
    puts $report "lane0_2_wns_ps [worst_slack_of -to [get_ports {lane0_* lane1_* lane2_*}]]"
    puts $report "links_wns_ps [worst_slack_of -from [get_ports {rsp?_valid rsp?_tag* rsp?_data*}]]"
    puts $report "instances [llength [$block getInsts]]"
    close $report

    report_checks -path_delay max -to [get_ports lane3_*] -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.lane3_paths.txt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $reports/$name.paths.txt
}

# LANE 3 PORTS AND THEIR BUFFERS
# Each port's buffers are the buffers and inverters between it and the first
# cell or partition pin that is neither. The lane output register is in u_part3,
# and lane3_valid's reset gate stays where it is.
set lane_ports {}
foreach name [ports_matching lane3_*] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} { error "b0_trial: $name is not an output" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend lane_ports [list $name [$box xCenter]]
}
if {![llength $lane_ports]} { error "b0_trial: no lane3_* port" }

proc lane_chain {port} {
    set cells {}
    set nets {}
    set net [[[db_block] findBTerm $port] getNet]
    while {$net ne "NULL"} {
        lappend nets [$net getName]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} break
        lappend cells $inst
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return [list $cells $nets]
}

set lane_cells {}
set lane_nets {}
set port_buffers {}
foreach entry $lane_ports {
    set port [lindex $entry 0]
    lassign [lane_chain $port] cells nets
    if {![llength $cells]} { error "b0_trial: $port has no port buffer" }
    dict set port_buffers $port [lindex $cells 0]
    foreach inst $cells { dict set lane_cells [$inst getName] 1 }
    foreach net $nets { dict set lane_nets $net 1 }
}

set lane_buffers [dict size $lane_cells]

# B0 may also size the gate on lane3_valid and the inverter ahead of it. Its
# synchronizer registers and their clock stay as they are.
set valid_gate [[[$block findNet [lindex [lane_chain lane3_valid] 1 end]] getFirstOutput] getInst]
dict set lane_cells [$valid_gate getName] 1
foreach iterm [$valid_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
    dict set lane_cells [[$driver getInst] getName] 1
    dict set lane_nets [[$iterm getNet] getName] 1
}

# A0 AS IT STANDS, WITH THE B0 BUDGETS
trial_figures b0_trial_${stage}_a0 $lane_nets {-allow_congestion -verbose}

# From here the global route keeps every net that the trial does not touch.
global_route -start_incremental

# OPEN THE B0 AREA
# A0 has whole rows with their taps and rails in the upper east edge and the
# east end of the north channel, and hard placement blockages between the tap
# columns there. The trial lifts those blockages and adds no row or tap. It
# stops on an A0 stage whose rows there stop short of the east edge.
set area_west [$die xMax]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || ([$box xMin] < [$part3 xMax] && [$box yMin] < [$part3 yMax])} continue
    set area_west [expr {min($area_west, [$box xMin])}]
    odb::dbBlockage_destroy $blockage
}

set row_height 0
set reaching 0
set short 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_height [[$row getSite] getHeight]
    if {[$box yMin] < [$part3 yMin] || [$box xMax] <= [$part3 xMax]} continue
    if {[$box xMax] == [$die xMax]} { incr reaching } else { incr short }
}
set area_rows [expr {([$die yMax] - [$part3 yMin]) / $row_height}]
if {$reaching != $area_rows || $short > 0} {
    error "b0_trial: $reaching rows reach the east edge and $short stop short of it, of $area_rows in the B0 area"
}
set area_taps 0
foreach inst [insts_of_master TAPCELL*] {
    lassign [$inst getLocation] x y
    if {$y < [$part3 yMin]} continue
    if {$x >= [$part3 xMax] || ($y >= [$part3 yMax] && $x >= $area_west)} { incr area_taps }
}
puts "b0_trial: $reaching rows and $area_taps taps in the B0 area"

# PIN MOVE
# Seen from the north the bus turns clockwise onto the east edge, so the
# westmost pin of the north edge becomes the northmost of the east edge and no
# two wires need cross. The pins keep the top's horizontal pin layer and two
# free tracks each at least.
set pin_layer M4
set pin_margin 1.0
set pins_south [expr {$part_south + $pin_margin}]
set pins_north [expr {$die_north - $pin_margin}]
set order {}
foreach entry [lsort -integer -decreasing -index 1 $lane_ports] { lappend order [lindex $entry 0] }
foreach name $order {
    foreach bpin [[$block findBTerm $name] getBPins] { odb::dbBPin_destroy $bpin }
}
place_pin_row $order east $pins_south $pins_north $pin_layer [strap_intervals $pin_layer]

set pin_places {}
foreach name $order {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    lappend pin_places [microns [$box yCenter]]
}
set pin_places [lsort -real $pin_places]
set pin_pitch [expr {([lindex $pin_places end] - [lindex $pin_places 0]) / ([llength $pin_places] - 1)}]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridY]
set track_pitch [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
set edge_tracks 0
foreach track $tracks {
    if {$track >= [dbu $pins_south] && $track <= [dbu $pins_north]} { incr edge_tracks }
}
puts [format "b0_trial: %d pins on %s from y %.3f to %.3f um, pitch %.3f um" [llength $order] $pin_layer \
    [lindex $pin_places 0] [lindex $pin_places end] $pin_pitch]

# REBUFFERING
# The A0 wires of the lane 3 nets are taken out, so that repair sees them as
# unrouted, and each port buffer moves next to its new pin. Repair then works
# on the lane 3 buffers and nets and the valid gate alone, with every other
# cell and net held, so it can only size these and add data buffers. It keeps
# the buffers that A0 put in for hold, since the trial times the slow corner
# alone. The clock tree and the registers stay as they are.
dict for {name -} $lane_nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

set buffer_inset 1.0
dict for {name inst} $port_buffers {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x [expr {[$die xMax] - [dbu $buffer_inset] - [[$inst getMaster] getWidth]}]
    set y [expr {([$box yCenter] / $row_height) * $row_height}]
    $inst setLocation $x $y
}

set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $lane_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held_cells $inst
}
foreach net [$block getNets] {
    if {[dict exists $lane_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

# Repair closes the ends within reach, as the route does. On ideal clocks it
# takes some clock gate enables for far-missed ends that timing reports as met.
set_repair_effort $area_per_period
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
detailed_placement
check_placement

foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }

# The lane bus's nets now include those that repair made.
set lane_watched {}
foreach entry $lane_ports {
    foreach net [lindex [lane_chain [lindex $entry 0]] 1] { dict set lane_watched $net 1 }
}

# B0 TRIAL
trial_figures b0_trial_${stage}_moved $lane_watched {-end_incremental -allow_congestion -verbose}
write_instances $::build_dir/instances_trial_$stage.tsv $clock_cells
set within [judge_changes [count_changes [read_instances $::build_dir/instances_a0_$stage.tsv] \
    [read_instances $::build_dir/instances_trial_$stage.tsv]] $limit_pct $reports/b0_trial_${stage}_changes.txt]

# SUMMARY
set summary [open $reports/b0_trial_$stage.txt w]
puts $summary "stage $stage"
puts $summary "start $start_db"
puts $summary "start_sha256 $start_sha256"
puts $summary "constraints $sdc_func"
puts $summary "route_adjustments $route_adjustments"
puts $summary "clock_cells [dict size $clock_cells]"
puts $summary "lane3_ports [llength $order]"
puts $summary "lane3_port_buffers [dict size $port_buffers]"
puts $summary "lane3_buffers_a0 $lane_buffers"
puts $summary [format "pins %s y %.3f to %.3f um, pitch %.3f um, track %.3f um" $pin_layer \
    [lindex $pin_places 0] [lindex $pin_places end] $pin_pitch $track_pitch]
puts $summary "pins_room [expr {$edge_tracks / 2}] at two tracks a pin"
puts $summary "fillers_removed $fillers"
puts $summary "b0_area_rows $reaching"
puts $summary "b0_area_taps $area_taps"
foreach {label name} [list a0 b0_trial_${stage}_a0 moved b0_trial_${stage}_moved changes b0_trial_${stage}_changes] {
    set channel [open $reports/$name.txt]
    foreach line [split [string trimright [read $channel]] \n] { puts $summary "${label}_$line" }
    close $channel
}
close $summary

write_db $::build_dir/b0_trial_$stage.odb
write_def $::build_dir/b0_trial_$stage.def
if {!$within} { error "b0_trial: the trial changes more than $limit_pct% of the top's instances" }
