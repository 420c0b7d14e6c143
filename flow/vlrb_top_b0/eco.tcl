source [file join [file dirname [info script]] .. vlrb_top setup.tcl]
source [file join [file dirname [info script]] .. route_lib.tcl]
source [file join [file dirname [info script]] .. vlrb_top b0_changes.tcl]
source [file join [file dirname [info script]] lib.tcl]
source [flow_env B0_HOOKS]

read_platform {slow fast}

# A0 FINAL DATABASE
# The stage reads A0's final database and writes only into its own build folder.
set start_db [flow_files B0_START]
set start_sha256 [lindex [exec sha256sum $start_db] 0]
read_db $start_db
set ::clock_tree_built 1
set_wire_values
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_repair_effort $area_per_period

set block [db_block]
set reports $build_dir/reports
set rules $platform_dir/rcx_patterns.rules
set route_options [list -bottom_routing_layer M2 -top_routing_layer $top_layer]
set fillers {}
foreach flavor {R L SL} { lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor }

# FROZEN CELLS
set clock_cells [clock_network_cells $block]
set registers {}
foreach inst [$block getInsts] {
    if {[instance_kind $inst $clock_cells] in {register block}} { dict set registers [$inst getName] 1 }
}
write_instances $build_dir/instances_a0.tsv $clock_cells
puts "b0: [dict size $clock_cells] clock cells and [dict size $registers] registers and blocks held"

# A0 WITH THE B0 BUDGETS
# Timing takes an extraction only through a SPEF that is written and read again
# for each corner, as the final stage does.
proc measure {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_corner_parasitics $spef {slow fast}
    read_constraints $::sdc_func
    read_corner_parasitics $spef {slow fast}
}
measure $rules $reports/a0.spef
port_figures $reports/a0.txt
report_lane3_paths $reports/a0.lane3_paths.txt

# SHORTER PORT CHAINS
# A0's hold repair left chains of up to seven buffers on the port paths, each
# 28 to 47 ps at the slow corner. The B0 budgets take 70 ps more on the link
# inputs and lane outputs, so each failing link and lane 0 to 2 end loses just
# enough of its hold buffers to meet the setup aim, while its hold slack stays
# above the hold aim.
# Flat timing counts the port budgets from the mean clock arrival over the flops
# of both levels, which lies about 10 ps before the top's own mean (541.0 against
# 550.8 ps at the slow corner on run G of the B0 record), so an output reads
# that much worse there and an input that much better. The lane outputs get that
# offset on top of each aim.
set setup_aim 5.0
set hold_aim 15.0
set flat_offset 10.0
set lane_aim [expr {$setup_aim + $flat_offset}]

# Lane 3's new route, 300 um and more along the north channel and down the
# east edge, read 14 ps slower in an OpenROAD extraction with the kit's rules
# than in this stage's own on run H (lane3_data[448]: -2.0 against +12.2 ps),
# so lane 3 keeps 15 ps more in hand.
set lane3_gap 15.0
set link_ports [ports_matching {rsp?_valid rsp?_tag* rsp?_data*}]
set lane_ports [ports_matching {lane0_* lane1_* lane2_*}]
proc merge_cuts {a b} {
    set ports [dict merge [dict get $a ports] [dict get $b ports]]
    return [dict create cells [concat [dict get $a cells] [dict get $b cells]] ports $ports]
}
set removed [merge_cuts [shorten_chains $link_ports 1 hold* $setup_aim $hold_aim] \
    [shorten_chains $lane_ports 1 hold* $lane_aim $hold_aim]]
set shortened [dict keys [dict get $removed ports]]
set removed [dict get $removed cells]
puts "b0: [llength $removed] hold buffers to come out of [llength $shortened] link and lane 0 to 2 chains"

remove_fillers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# OPEN THE B0 AREA
# A0 keeps whole rows, taps and rails in the upper east edge and the east end
# of the north channel, with hard blockages between the tap columns. They are
# lifted, and nothing is laid.
set die [$block getDieArea]
set part3 [[$block findInst u_part3] getBBox]
set part_south [microns [$part3 yMin]]
set die_east [microns [$die xMax]]
set die_north [microns [$die yMax]]
set lifted 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || ([$box xMin] < [$part3 xMax] && [$box yMin] < [$part3 yMax])} continue
    odb::dbBlockage_destroy $blockage
    incr lifted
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
    error "b0: $reaching rows reach the east edge and $short stop short of it, of $area_rows in the B0 area"
}
puts "b0: $lifted blockages lifted, $reaching rows in the B0 area"

# LANE 3 CHAINS
# Each chain runs from the port back to the first cell that is not a buffer or
# an inverter (u_part3's pin, or the gate on lane3_valid).
set lane3_ports {}
foreach name [ports_matching lane3_*] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} { error "b0: $name is not an output" }
    lappend lane3_ports [list $name [[lindex [$bterm getBPins] 0] getBBox]]
}
if {[llength $lane3_ports] != 522} { error "b0: [llength $lane3_ports] lane3_* ports, not 522" }
set lane3_chains {}
set lane3_buffers 0
set lane3_added {}
foreach entry $lane3_ports {
    set port [lindex $entry 0]
    set cells [lindex [port_chain $port] 0]
    if {![llength $cells]} { error "b0: $port has no port buffer" }
    incr lane3_buffers [llength $cells]
    # The route east needs two repeaters, so a chain of the port buffer alone
    # gets a second buffer ahead of it.
    if {[llength $cells] == 1} {
        set port_buffer [lindex $cells 0]
        lappend lane3_added [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R \
            -load_pins [get_pins [$port_buffer getName]/A] -buffer_name lane3_repeater]
        set cells [lindex [port_chain $port] 0]
    }
    dict set lane3_chains $port $cells
}
puts "b0: [llength $lane3_added] lane 3 chains of one buffer got a second"

# PIN MOVE
# Seen from the north the bus turns clockwise onto the east edge, so the
# westmost pin of the north edge becomes the northmost of the east edge and no
# two wires need cross. The pins keep the top's horizontal pin layer.
set pin_layer M4
set pin_margin 1.0
set order {}
foreach entry [lsort -integer -decreasing -index 1 [lmap entry $lane3_ports {
    list [lindex $entry 0] [[lindex $entry 1] xCenter]
}]] {
    lappend order [lindex $entry 0]
}
foreach name $order {
    foreach bpin [[$block findBTerm $name] getBPins] { odb::dbBPin_destroy $bpin }
}
place_pin_row $order east [expr {$part_south + $pin_margin}] [expr {$die_north - $pin_margin}] $pin_layer \
    [strap_intervals $pin_layer]

# REPEATERS
# The route runs east along the north channel and south in the east channel.
# The port buffer and the next buffer of the chain become its repeaters. Of
# the rest, the strongest stays where A0 put it to drive the first leg, with
# the buffer nearest u_part3 (or the valid gate) when that one comes ahead of
# it, and the others come out. A first buffer that stands far from its driver
# moves beside it. The first leg is 30% of the route behind a BUFx4 or
# stronger and 22% behind a smaller one, and the repeaters share the rest.
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set east_leg [expr {$die_east - 4.0}]
set far_driver 20.0
set moved {}
foreach port $order {
    set cells [dict get $lane3_chains $port]
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set port_y [microns [$pin_box yCenter]]
    if {[llength $cells] < 2} { error "b0: $port has a chain of one buffer" }

    set rest [lrange $cells 2 end]
    set strongest -1
    set last [expr {[llength $rest] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        set inst [lindex $rest $index]
        if {![is_buffer $inst]} continue
        if {$strongest < 0 || [buffer_gain $inst] >= [buffer_gain [lindex $rest $strongest]]} { set strongest $index }
    }
    set kept {}
    for {set index 0} {$index <= $last} {incr index} {
        set inst [lindex $rest $index]
        if {![is_buffer $inst] || $index == $strongest || ($index == $last && $last > $strongest)} {
            lappend kept $inst
        } else {
            lappend removed [$inst getName]
        }
    }
    set leader [lindex $cells 1]
    if {[llength $kept]} { set leader [lindex $cells [lindex [lsort -integer [lmap inst $kept {lsearch $cells $inst}]] 0]] }
    set driver_box [[input_driver [lindex $cells end]] getBBox]
    lassign [$leader getLocation] source_x source_y
    if {[llength $kept] && abs($source_x - [$driver_box xCenter]) + abs($source_y - [$driver_box yCenter]) > [dbu $far_driver]} {
        set source_x [$driver_box xCenter]
        set source_y [expr {([$driver_box yCenter] / $row_height) * $row_height}]
        $leader setLocation $source_x $source_y
        lappend moved [$leader getName]
    }
    if {![llength $kept]} {
        set source_x [$driver_box xCenter]
        set source_y [$driver_box yCenter]
    }
    set source_x [microns $source_x]
    set source_y [microns $source_y]
    set along [expr {abs($east_leg - $source_x)}]
    set length [expr {$along + abs($source_y - $port_y)}]
    set first [expr {[is_buffer $leader] && [buffer_gain $leader] > 30 ? 0.30 : 0.22}]
    foreach repeater [lrange $cells 0 1] share [list [expr {(1.0 + $first) / 2}] $first] {
        set distance [expr {$length * $share}]
        if {$distance <= $along} {
            set x [expr {$source_x + $distance}]
            set y $source_y
        } else {
            set x $east_leg
            set y [expr {$source_y - ($distance - $along) * ($source_y > $port_y ? 1 : -1)}]
        }
        if {[is_buffer $repeater]} { $repeater swapMaster $repeater_master }
        $repeater setLocation [dbu $x] [expr {([dbu $y] / $row_height) * $row_height}]
        $repeater setPlacementStatus PLACED
        lappend moved [$repeater getName]
    }
}
puts "b0: [llength $moved] lane 3 buffers moved, [llength $removed] hold buffers to come out in all"

# REMOVAL
remove_chain_buffers $removed

# EDITED NETS
# Every net of a lane 3 chain and of a shortened chain loses its routed wire,
# so that the router takes it as new.
clear_chain_wires [concat $order $shortened]
set free_cells {}
set free_nets {}
foreach port [concat $order $link_ports $lane_ports] {
    lassign [port_chain $port] cells nets
    foreach inst $cells { dict set free_cells [$inst getName] 1 }
    foreach net $nets { dict set free_nets $net 1 }
}

# The valid gate and the inverter ahead of it may be sized, like any other
# logic cell. The synchronizer's registers and their clock stay as they are.
set valid_gate [[input_driver [lindex [dict get $lane3_chains lane3_valid] end]] getInst]
set valid_cells [dict create [$valid_gate getName] 1]
set valid_nets {}
foreach iterm [$valid_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
    dict set valid_cells [[$driver getInst] getName] 1
    dict set valid_nets [[$iterm getNet] getName] 1
}
set free_cells [dict merge $free_cells $valid_cells]
set free_nets [dict merge $free_nets $valid_nets]
foreach name [concat [dict keys $clock_cells] [dict keys $registers]] { dict unset free_cells $name }
puts "b0: [dict size $free_cells] cells and [dict size $free_nets] nets free for repair"

# HELD DESIGN
# Every other cell and net is held, and every other cell is locked through
# legalization, so that only the moved and new buffers find new places.
set held [hold_design $free_cells $free_nets]
detailed_placement
check_placement
global_route -end_incremental
detailed_route {*}$route_options

# MOVED
measure $rules $reports/moved.spef
port_figures $reports/moved.txt
report_lane3_paths $reports/moved.lane3_paths.txt

# SECOND CUT
# Ends that still miss on the extracted wires lose one more hold buffer where
# their hold slack allows, and lane 3 chains their last spare buffer near
# u_part3.
set second [merge_cuts [shorten_chains $link_ports 1 hold* $setup_aim $hold_aim 1] \
    [shorten_chains $lane_ports 1 hold* $lane_aim $hold_aim 1]]
set second_lane3 [shorten_chains $order 2 * [expr {$lane_aim + $lane3_gap}] $hold_aim 1 1]
set second_ports [concat [dict keys [dict get $second ports]] [dict keys [dict get $second_lane3 ports]]]
set second [concat [dict get $second cells] [dict get $second_lane3 cells]]
puts "b0: [llength $second] more buffers to come out of [llength $second_ports] chains"
if {[llength $second]} {
    global_route -start_incremental
    remove_chain_buffers $second
    clear_chain_wires $second_ports
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route {*}$route_options
    lappend removed {*}$second
    measure $rules $reports/cut.spef
    port_figures $reports/cut.txt
}

# REPAIR IN ROUNDS
# Repair on the extracted wires works on the chains of the ports that still miss
# alone, with every other cell held, and routes each round incrementally.
# The lane outputs are repaired first, to their aim with the flat offset, and the
# link inputs then to theirs, so that no link chain is changed for a margin that
# it does not need.
set eco_setup_margin 0
set eco_hold_margin 10
proc missing_ports {ports setup_margin} {
    set missing {}
    foreach port $ports {
        set pin [get_ports $port]
        if {[get_property $pin slack_max] < $setup_margin || [get_property $pin slack_min] < $::eco_hold_margin} {
            lappend missing $port
        }
    }
    return $missing
}
set repaired 0
foreach {ports margin} [list $order [expr {$eco_setup_margin + $flat_offset + $lane3_gap}] \
                             $lane_ports [expr {$eco_setup_margin + $flat_offset}] \
                             $link_ports $eco_setup_margin] {
    set missing [missing_ports $ports $margin]
    puts "b0: [llength $missing] ports miss their aim of $margin ps before repair"
    if {![llength $missing]} continue
    release_design $held
    set repair_cells {}
    set repair_nets {}
    foreach port $missing {
        lassign [port_chain $port] cells nets
        foreach inst $cells { dict set repair_cells [$inst getName] 1 }
        foreach net $nets { dict set repair_nets $net 1 }
    }
    if {"lane3_valid" in $missing} {
        foreach name [dict keys $valid_cells] { dict set repair_cells $name 1 }
        foreach name [dict keys $valid_nets] { dict set repair_nets $name 1 }
    }
    set held [hold_design $repair_cells $repair_nets]
    repair_held_in_rounds $rules $margin $eco_hold_margin $route_options
    incr repaired
}
if {$repaired} {
    measure $rules $reports/repaired.spef
    port_figures $reports/repaired.txt
}
release_design $held

# LANE 3 MARGIN
# Lane 3's two repeaters have moved anyway, so wherever the port has less than
# its aim and 2 ps in hand they take their SLVT twins, which changes no
# further instance.
set flat_margin [expr {$flat_offset + $lane3_gap + 2.0}]
set swapped {}
foreach port $order {
    if {[get_property [get_ports $port] slack_max] >= $flat_margin} continue
    foreach inst [lrange [lindex [port_chain $port] 0] 0 1] {
        set master [[$inst getMaster] getName]
        if {[lsearch -exact $moved [$inst getName]] < 0 || ![regexp {_(R|L)$} $master]} continue
        $inst swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} $master _SL]]
        lappend swapped [$inst getName]
    }
}
puts "b0: [llength $swapped] lane 3 repeaters swapped to SLVT"
if {[llength $swapped]} { measure $rules $reports/margin.spef }

# LAST PICOSECONDS
# An end that repair leaves a few ps short of its aim takes the SLVT twin of the
# slowest buffer of its chain, which keeps the footprint and the wires, while its
# hold slack allows.
# Sign-off's extraction reads the link inputs about 2.5 ps slower than this
# stage's (rsp1_data[392] at -1.1 against +1.4 ps on the repair build), so they
# are held to the setup aim here.
set lane_ends [concat $order $lane_ports]
for {set round 1} {$round <= 3} {incr round} {
    set late 0
    foreach port [concat $lane_ends $link_ports] {
        set pin [get_ports $port]
        set aim [expr {$port in $order ? $flat_offset + $lane3_gap : $port in $lane_ends ? $flat_offset : $setup_aim}]
        if {[get_property $pin slack_max] >= $aim || [get_property $pin slack_min] < $eco_hold_margin + 5} continue
        set slowest ""
        foreach inst [lindex [port_chain $port] 0] {
            if {![is_buffer $inst] || ![regexp {_(R|L)$} [[$inst getMaster] getName]]} continue
            if {$slowest eq "" || [buffer_gain $inst] > [buffer_gain $slowest]} { set slowest $inst }
        }
        if {$slowest eq ""} continue
        $slowest swapMaster [[ord::get_db] findMaster [regsub {_(R|L)$} [[$slowest getMaster] getName] _SL]]
        lappend swapped [$slowest getName]
        incr late
    }
    if {!$late} break
    measure $rules $reports/swapped.spef
}
puts "b0: [llength $swapped] buffers swapped to SLVT"

# FILL AND CHECKS
remove_fillers
filler_placement $fillers
global_connect
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set limit_violations [regexp -all {VIOLATED} $limits]
read_constraints $sdc_func
set drc_report $reports/final_drc.rpt
drt::check_drc -output_file $drc_report
set violations [regexp -all {violation type:} [read_file $drc_report]]
set opens [check_wiring]
set antenna_violations [check_antennas -report_file $reports/final_antennas.txt]
check_placement
if {$opens > 0} { error "b0: $opens wiring faults after the ECO" }

# CHANGES
# Counted from both databases' instance lists, fillers out, taps, moved and
# resized cells in. The clock network is traced again to find any new clock cell.
write_instances $build_dir/instances_b0.tsv $clock_cells
set changes [count_changes [read_instances $build_dir/instances_a0.tsv] [read_instances $build_dir/instances_b0.tsv]]
set within [judge_changes $changes $b0_change_limit_pct $reports/changes.txt]
set clock_cells_b0 [clock_network_cells $block]
set clock_cells_added 0
dict for {name -} $clock_cells_b0 {
    if {![dict exists $clock_cells $name]} { incr clock_cells_added }
}

# FINAL DATABASE
save_stage final
write_verilog $build_dir/final.v

# EXTRACTED TIMING
measure $rules $build_dir/final.spef
port_figures $reports/b0.txt
report_lane3_paths $reports/final.lane3_paths.txt
set figures [list start $start_db start_sha256 $start_sha256 lane3_buffers_a0 $lane3_buffers \
    lane3_buffers_moved [llength $moved] hold_buffers_removed [llength $removed] buffers_swapped [llength $swapped] \
    antenna_violations $antenna_violations drc_violations $violations \
    limit_violations_without_case_analysis $limit_violations clock_cells_added $clock_cells_added]
foreach line [split [string trim [read_file $reports/b0.txt]] \n] { lappend figures {*}$line }
lappend figures changed_instances [dict get $changes changed] change_limit_pct $b0_change_limit_pct
foreach line [split [string trim [read_file $reports/changes.txt]] \n] {
    lappend figures changes_[lindex $line 0] [lrange $line 1 end]
}
report_corners final {slow fast} $figures
foreach line [split [string trim [read_file $reports/changes.txt]] \n] {
    puts "b0: $line"
}
if {!$within || $clock_cells_added > 0 || [dict get $changes clock_changed] > 0 || [dict get $changes registers_added] > 0} {
    error "b0: the ECO breaks the frozen rules, see $reports/changes.txt"
}
