source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_lib.tcl]

read_platform {slow fast}
open_stage place
read_constraints $sdc_func
set_top_layers

# Clock trunks are routed on M4 to M7 and estimated with M5's resistance, 19
# ohm/um against the platform's 51.
set_wire_rc -clock -layer M5
set_max_transition 45 -clock_path [get_clocks clk]

set block [db_block]
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_SL }
set trunk_buffer BUFx16f_ASAP7_75t_SL
set trunk_step 65.0                  ;# um between trunk buffers

# SRAM CLOCK PINS
# As in the partition, the skid SRAMs are fed from the register tree once it is built.
set sram_clock_pins [detach_clock_pins [insts_of_master fakeram7_*] clk]

# TRUNK
# The clock enters at the southwest corner and runs east along the strip, above
# the skid macro rows, to the middle of the die. From there two equal branches
# reach the middle of each pair of partitions, so the west half is padded by the
# same wire and buffers as the east half. Each branch ends in a tap that drives
# its half's partition clock pins and register tree.
proc chain_buffers {input_net from to count prefix} {
    global block trunk_buffer
    lassign $from x0 y0
    lassign $to x1 y1
    set net $input_net
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
        set y [expr {$y0 + ($y1 - $y0) * $index / double($count)}]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] ${prefix}_buffer_$index]
        set output [odb::dbNet_create $block ${prefix}_$index]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        $buffer setLocation [dbu $x] [dbu $y]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    return $net
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [microns [$box xCenter]] [microns [$box yCenter]]]
}

set clock_net [$block findNet clk]
set clock_port [lindex [[$block findBTerm clk] getBPins] 0]
set port_box [lindex [$clock_port getBoxes] 0]
set port_xy [list [microns [$port_box xMin]] [microns [$port_box yMax]]]

set skid_top 0
foreach inst [insts_of_master fakeram7_64x256] {
    set skid_top [expr {max($skid_top, [microns [[$inst getBBox] yMax]])}]
}
set trunk_y [expr {$skid_top + 4.0}]

set partition_pins {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [insts_of_master vlrb_part]] {
    lappend partition_pins [$inst findITerm clk]
}
if {[llength $partition_pins] != 4} { error "cts: [llength $partition_pins] partitions, expected 4" }
set pin_x {}
foreach pin $partition_pins { lappend pin_x [lindex [pin_center $pin] 0] }
set strip_top [lindex [pin_center [lindex $partition_pins 0]] 1]
set middle_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2.0}]
set tap_y [expr {$strip_top - 12.0}]
set west_tap [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}] $tap_y]
set east_tap [list [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}] $tap_y]

# The sinks are split between the halves before the trunk takes the port's net.
set west_sinks {}
set east_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[lindex [pin_center $iterm] 0] < $middle_x} {
        lappend west_sinks $iterm
    } else {
        lappend east_sinks $iterm
    }
}
foreach iterm [concat $west_sinks $east_sinks] { $iterm disconnect }

set root [list $middle_x $trunk_y]
set trunk_length [expr {abs($middle_x - [lindex $port_xy 0]) + abs($trunk_y - [lindex $port_xy 1])}]
set trunk_count [expr {int(ceil($trunk_length / $trunk_step))}]
set corner [list [expr {[lindex $port_xy 0] + 2.0}] $trunk_y]
set trunk_net [chain_buffers $clock_net [list [lindex $port_xy 0] 2.0] $corner 1 clk_trunk_corner]
set trunk_net [chain_buffers $trunk_net $corner $root [expr {$trunk_count - 1}] clk_trunk]

set branch_length [expr {abs([lindex $west_tap 0] - $middle_x) + abs($tap_y - $trunk_y)}]
set branch_count [expr {int(ceil($branch_length / $trunk_step))}]
set west_net [chain_buffers $trunk_net $root $west_tap $branch_count clk_west]
set east_net [chain_buffers $trunk_net $root $east_tap $branch_count clk_east]
foreach iterm $west_sinks { $iterm connect $west_net }
foreach iterm $east_sinks { $iterm connect $east_net }
puts [format "cts: trunk of %d buffers to (%.1f, %.1f) um, branches of %d buffers, %d sinks west and %d east" \
    $trunk_count $middle_x $trunk_y $branch_count [llength $west_sinks] [llength $east_sinks]]
detailed_placement

# Trunk and branch wires are drawn at twice the width and spacing, which halves
# their resistance over some 700 um from the pin to the farthest partition.
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net [[db_block] getNets] {
    if {[regexp {^clk_(trunk|west|east)} [$net getName]] && $net ne $west_net && $net ne $east_net} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
assign_ndr -ndr clock_trunk -net clk

# TREES BELOW THE TAPS
# The trees behind the clock gates are built first, so that the taps' trees
# count their delay when they balance the gates against the registers. Each
# tap's tree also takes the partitions' insertion delay from their views, so
# the top's registers are clocked as late as the partitions' own registers. The
# APB clock gets a tree of its own from its port.
set gated_nets {}
foreach gate [insts_of_master ICG*] {
    lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
set tree_options [list -buf_list $clock_buffers -sink_clustering_max_diameter 25 {*}[clock_tree_options]]
clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
set tap_nets [list [$west_net getName] [$east_net getName] [[[$block findBTerm pclk] getNet] getName]]
clock_tree_synthesis -clk_nets $tap_nets -max_skew 40 {*}$tree_options

# SRAMS ON THE REGISTER TREE
hang_on_register_tree $sram_clock_pins clk BUFx12f_ASAP7_75t_SL $clock_buffers
detailed_placement

# PORT REGISTERS
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
    if {![balance_port_registers slow $port_window $port_buffer $round]} break
    detailed_placement
    estimate_parasitics -placement
}

# TIMING AFTER THE TREE, REPAIR
finish_clock_tree_stage
