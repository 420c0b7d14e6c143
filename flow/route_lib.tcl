# CLOCK ARRIVALS
# The clock arrival at each register clock pin at one corner, midway between its
# early and late arrival, as a dict of pin name and time. Clock gates and the
# APB clock's registers are left out, and macros are given only when kind is macros.
proc clock_arrivals {corner {kind registers}} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        if {[$master isBlock] != ($kind eq "macros")} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            if {[regexp {\(pclk \^\) r } $text]} continue
            error "route_lib: no rising arrival of clk at [get_full_name $pin] at the $corner corner"
        }
        dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    return $found
}

proc arrival_summary {arrivals} {
    set times [dict values $arrivals]
    if {![llength $times]} { error "route_lib: no clock arrival to summarize" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set sorted [lsort -real $times]
    return [list [llength $times] $mean [lindex $sorted 0] [lindex $sorted end]]
}

# TIMING REPORT
# Setup and hold at every corner of the session, the clock arrivals at the
# registers and the SRAMs, and the figures given as name and value pairs, into
# reports/STAGE.txt; the worst paths of each corner into STAGE.CORNER.paths.txt.
proc report_corners {stage corners {figures {}}} {
    set file $::build_dir/reports/$stage.txt
    set channel [open $file w]
    foreach corner $corners {
        puts $channel "${corner}_setup_wns_ps [format %.1f [worst_slack -max -corner $corner]]"
        puts $channel "${corner}_setup_tns_ps [format %.1f [total_negative_slack -max -corner $corner]]"
        puts $channel "${corner}_hold_wns_ps [format %.1f [worst_slack -min -corner $corner]]"
        puts $channel "${corner}_hold_tns_ps [format %.1f [total_negative_slack -min -corner $corner]]"
        if {[clock_is_built]} {
            lassign [arrival_summary [clock_arrivals $corner]] count mean low high
            puts $channel "${corner}_clock_registers $count"
            puts $channel "${corner}_clock_mean_ps [format %.1f $mean]"
            puts $channel "${corner}_clock_min_ps [format %.1f $low]"
            puts $channel "${corner}_clock_max_ps [format %.1f $high]"
            puts $channel "${corner}_clock_spread_ps [format %.1f [expr {$high - $low}]]"
            lassign [arrival_summary [clock_arrivals $corner macros]] count mean low high
            puts $channel "${corner}_sram_clock_min_ps [format %.1f $low]"
            puts $channel "${corner}_sram_clock_max_ps [format %.1f $high]"
        }
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $::build_dir/reports/$stage.$corner.paths.txt
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 >> $::build_dir/reports/$stage.$corner.paths.txt
    }
    puts $channel "instances [llength [[db_block] getInsts]]"
    puts $channel "utilization_pct [format %.1f [utilization]]"
    puts $channel "slvt_pct [format %.1f [slvt_share]]"
    foreach {name value} $figures { puts $channel "$name $value" }
    close $channel
    puts [exec cat $file]
    if {[clock_is_built]} {
        foreach corner $corners { report_clock_skew -corner $corner -digits 1 }
    }
}

proc read_corner_parasitics {spef corners} {
    foreach corner $corners { read_spef -corner $corner $spef }
}

proc clock_is_built {} {
    return [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
}

proc read_file {file} {
    if {![file readable $file]} { error "route_lib: cannot read $file" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# MACRO CLOCK PINS
# Takes the clock pins of the given instances off the named clock net and returns
# them, so that the tree builder does not balance them as a tree of their own.
proc detach_clock_pins {insts net_name} {
    set clock_net [[db_block] findNet $net_name]
    set pins {}
    foreach inst $insts {
        set pin [$inst findITerm clk]
        if {[$pin getNet] ne $clock_net} { error "route_lib: [$inst getName] is not clocked by $net_name" }
        lappend pins $pin
        $pin disconnect
    }
    return $pins
}

# Leaf buffers of the tree below a net that drive registers with no clock gate
# between them and the net.
proc tree_leaves {net} {
    set leaves {}
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        if {[[$inst getMaster] isBlock]} continue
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

# Each detached pin gets a buffer of its own on the input net of the nearest
# leaf buffer below the root net that no clock gate feeds, placed beside the pin
# on the logic side of its macro, so that the macro is clocked with the flops
# beside it.
proc hang_on_register_tree {pins root_net buffer_master clock_buffers} {
    set leaves [tree_leaves [[db_block] findNet $root_net]]
    puts "route_lib: [llength $leaves] leaf buffers without a clock gate below $root_net"
    set die [[db_block] getDieArea]
    set master [[ord::get_db] findMaster $buffer_master]
    foreach pin $pins {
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
        if {$nearest eq ""} { error "route_lib: no leaf buffer below $root_net" }
        if {[[$nearest getMaster] getName] ni $clock_buffers} {
            error "route_lib: the leaf [$nearest getName] is no buffer of the tree"
        }

        set macro [[$pin getInst] getName]
        set suffix [regsub -all {[^A-Za-z0-9]+} $macro _]
        set buffer [odb::dbInst_create [db_block] $master macro_clock_buffer_$suffix]
        set net [odb::dbNet_create [db_block] macro_clock_$suffix]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net

        set macro_box [[$pin getInst] getBBox]
        set side [expr {$pin_x < [$macro_box xCenter] ? -1 : 1}]
        $buffer setLocation [expr {$pin_x + $side * [dbu 1.0]}] $pin_y
        $buffer setPlacementStatus PLACED
        puts [format "route_lib: %s on the input of %s, %.1f um away" $macro [$nearest getName] [microns $best]]
    }
}

# PORT REGISTERS
# Registers on port paths must be clocked within 5% of the period of the mean
# arrival. The tree and the routes put a few of them on early leaves (the lane
# port reset synchronizers came 51 ps early after routing), so each one that is
# early by more than the window gets a buffer of its own on its clock pin, and a
# caller repeats this a round at a time. Late ones are only counted. Returns the
# number of buffers added.
proc port_register_pins {} {
    set clock_pin_of_cell {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        dict set clock_pin_of_cell [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set found {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        set cell [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
        if {[dict exists $clock_pin_of_cell $cell]} {
            set pin [dict get $clock_pin_of_cell $cell]
            dict set found [get_full_name $pin] $pin
        }
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max \
                     -group_path_count 1000000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
        set start [get_property $end startpoint]
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $clock_pin_of_cell $cell]} {
            set pin [dict get $clock_pin_of_cell $cell]
            dict set found [get_full_name $pin] $pin
        }
    }
    return $found
}

proc balance_port_registers {corner window buffer_cell round} {
    set pins [port_register_pins]
    set arrivals [clock_arrivals $corner]
    lassign [arrival_summary $arrivals] count mean
    set early {}
    set late 0
    dict for {name pin} $pins {
        if {![dict exists $arrivals $name]} continue
        set offset [expr {[dict get $arrivals $name] - $mean}]
        if {$offset < -$window} { lappend early $name }
        if {$offset > $window} { incr late }
    }
    puts [format "route_lib: round %d, %d registers on port paths, mean %.1f ps, %d early and %d late by over %.0f ps" \
        $round [dict size $pins] $mean [llength $early] $late $window]
    foreach name $early {
        set pin [dict get $pins $name]
        set label port_clock_[regsub -all {[^A-Za-z0-9]+} [get_full_name [get_cells -of_objects $pin]] _]_$round
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -buffer_name $label -net_name $label
        [[sta::sta_to_db_pin $pin] getNet] setSigType CLOCK
    }
    return [llength $early]
}

# CLOCK TREE STAGE
# Port budgets count from the registers' mean clock arrival, which the
# constraints find once the tree is built. Timing is then repaired at both
# corners, and the stage saved.
# The port budgets count from a register that the constraints pick by its clock
# arrival, which moves once wires are estimated or extracted. The stages that a
# level lists in budgets_on_wires read the constraints again each time.
proc constrain_on_wires {stage} {
    if {[info exists ::budgets_on_wires] && $stage in $::budgets_on_wires} { read_constraints $::sdc_func }
}

proc finish_clock_tree_stage {} {
    set ::clock_tree_built 1
    read_constraints $::sdc_func
    estimate_parasitics -placement
    constrain_on_wires cts
    report_corners cts_unrepaired {slow fast}

    set_repair_effort $::area_per_period
    repair_timing -setup_margin $::setup_margin -hold_margin $::hold_margin

    detailed_placement
    check_placement
    estimate_parasitics -placement
    report_corners cts {slow fast}
    save_stage cts
}
