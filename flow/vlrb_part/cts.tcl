source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. route_lib.tcl]

read_platform {slow fast}
open_stage place
read_constraints $sdc_func
set_wire_values

# Clock trunks are routed on M4 to M6 and estimated with M5's resistance, 19
# ohm/um against the platform's 51.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The SRAMs' clock pins are taken off before the tree is built, and fed from the
# register tree afterwards, so that the SRAMs are not balanced as a tree of their
# own apart from the flops around them.
set clock_net [[db_block] findNet clk]
set sram_clock_pins {}
foreach inst [insts_of_master $macro_master] {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne $clock_net} { error "cts: [$inst getName] is not clocked by clk" }
    lappend sram_clock_pins $pin
    $pin disconnect
}

# CLOCK TREE
# Super-low-threshold buffers give a tree of about 240 ps at the slow corner,
# where the builder's own choice gave 375 ps. Leaves span at most 25 um, since
# the lane register lies in a band 15 um deep and 100 um wide, and wider leaves
# there gave 80 ps edges.
set clock_buffers {}
foreach size {2 3 4 4f 5 6f 8 10 12 12f 16f 24} { lappend clock_buffers BUFx${size}_ASAP7_75t_SL }
set_max_transition 45 -clock_path [get_clocks clk]

# Every output has 135 ps from the mean clock arrival to its pin, which the
# clock-to-output, the port buffer and the derates on a 240 ps tree nearly fill.
# The registers that drive outputs are therefore clocked 20 ps early, within the
# 34 ps by which a port register may stray from the mean.
set output_clock_pins [get_fanin -to [all_outputs] -startpoints_only]
set_clock_latency -20 $output_clock_pins
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_max_diameter 25 {*}[clock_tree_options]

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own on the input net of the nearest leaf buffer
# that no clock gate feeds, so that it is clocked with the flops beside it. A copy
# of the leaf itself was too weak for the 25 fF clock pin (73 ps edges).
set sram_clock_buffer BUFx12f_ASAP7_75t_SL

proc tree_leaves {net} {
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
            set drives_registers 1
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend leaves {*}[tree_leaves [$output getNet]]
            }
        }
    }
    if {$drives_registers} { lappend leaves [[$net getFirstOutput] getInst] }
    return $leaves
}

set leaves [tree_leaves $clock_net]
puts "cts: [llength $leaves] leaf buffers without a clock gate"
set die [[db_block] getDieArea]
set index 0
foreach pin $sram_clock_pins {
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {[[$nearest getMaster] getName] ni $clock_buffers} {
        error "cts: the leaf [$nearest getName] is no buffer of the tree"
    }

    set buffer [odb::dbInst_create [db_block] [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set net [odb::dbNet_create [db_block] sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # Beside the clock pin, on the logic side of the macro
    set side [expr {$pin_x < [$die xCenter] ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * [dbu 1.0]}] $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s on the input of %s, %.1f um away" [[$pin getInst] getName] [$nearest getName] [microns $best]]
    incr index
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the registers' mean clock arrival, which the constraints
# find once the tree is built.
set ::clock_tree_built 1
read_constraints $sdc_func
estimate_parasitics -placement
report_corners cts_unrepaired {slow fast}

# REPAIR
# Hold keeps 5 ps in hand at both corners, since the block's hold reads a few ps
# worse in flat timing at the top.
set hold_margin 5
set_repair_effort $area_per_period
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

report_corners cts {slow fast}
save_stage cts
