set b0_change_limit_pct [flow_env B0_CHANGE_LIMIT_PCT]

# CLOCK NETWORK
# Cells reached from the clock ports through buffers, inverters and clock gates,
# as a dict keyed by name.
proc clock_network_cells {block} {
    set cells {}
    set seen {}
    set pending {}
    foreach port {clk pclk} { lappend pending [[$block findBTerm $port] getNet] }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]]} continue
            dict set cells [$inst getName] 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $cells
}

# INSTANCE LISTS
# The same kinds and columns as the B0 trial, for the change count.
proc instance_kind {inst clock_cells} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $clock_cells [$inst getName]]} { return clock }
    if {[$master isBlock]} { return block }
    if {[regexp {^(FILLER|DECAP)} $name]} { return filler }
    if {[regexp {^TAPCELL} $name]} { return tap }
    if {[regexp {DFF|^SDF|^DHL|^DLL} $name]} { return register }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    return logic
}

proc write_instances {file clock_cells} {
    set channel [open $file w]
    foreach inst [[db_block] getInsts] {
        set kind [instance_kind $inst $clock_cells]
        if {$kind eq "filler"} continue
        lassign [$inst getLocation] x y
        puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] $kind] \t]
    }
    close $channel
}

# PORT CHAINS
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Rough slow-corner delay of a hold buffer with a short load, in ps, from A0's
# paths. Such a buffer takes about 0.45 of that at the fast corner.
proc buffer_gain {inst} {
    if {[regexp {^(BUFx[3-9]|BUFx1[0-9]|HB)} [[$inst getMaster] getName]]} { return 40.0 }
    return 28.0
}

# The buffers and inverters that stand between a port and the first other cell,
# port side first, with the names of the nets between them. An input's chain
# stops where a net fans out.
proc port_chain {port} {
    set bterm [[db_block] findBTerm $port]
    set net [$bterm getNet]
    set cells {}
    set nets {}
    if {[$bterm getIoType] eq "OUTPUT"} {
        while {$net ne "NULL"} {
            lappend nets [$net getName]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} break
            set inst [$driver getInst]
            lappend cells $inst
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
            }
        }
        return [list $cells $nets]
    }
    while {$net ne "NULL"} {
        lappend nets [$net getName]
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} break
        set inst [[lindex $loads 0] getInst]
        lappend cells $inst
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
    }
    return [list $cells $nets]
}

# Takes hold buffers out of the chains of the ports that miss the setup aim, the
# slowest first, while the hold slack stays above the hold aim. Only buffers from
# the chain's place first on whose names match the pattern count, at most most
# of them a chain (0 for no bound), and with keep the strongest one stays.
# Returns a dict of the cells to remove and of the ports whose chains lose some.
proc shorten_chains {ports first pattern setup_aim hold_aim {most 0} {keep 0}} {
    set cells {}
    set shortened {}
    foreach port $ports {
        set pin [get_ports $port]
        set setup [get_property $pin slack_max]
        if {$setup >= $setup_aim} continue
        set hold [get_property $pin slack_min]
        set candidates {}
        foreach inst [lrange [lindex [port_chain $port] 0] $first end] {
            if {![string match $pattern [$inst getName]] || ![is_buffer $inst]} continue
            lappend candidates [list $inst [buffer_gain $inst]]
        }
        set candidates [lsort -real -decreasing -index 1 $candidates]
        if {$keep} { set candidates [lrange $candidates 1 end] }
        set taken 0
        foreach candidate $candidates {
            lassign $candidate inst gain
            set loss [expr {$gain * 0.45}]
            if {$setup >= $setup_aim || $hold - $loss < $hold_aim || ($most && $taken >= $most)} break
            set setup [expr {$setup + $gain}]
            set hold [expr {$hold - $loss}]
            lappend cells [$inst getName]
            dict lappend shortened $port [$inst getName]
            incr taken
        }
    }
    return [dict create cells $cells ports $shortened]
}

# remove_buffers with no instance strips every buffer of the design, so it is
# called only with a full list.
proc remove_chain_buffers {names} {
    if {![llength $names]} return
    set cells [get_cells $names]
    if {[llength $cells] != [llength $names]} {
        error "b0: found [llength $cells] of the [llength $names] buffers to remove"
    }
    remove_buffers $cells
}

proc clear_chain_wires {ports} {
    foreach port $ports {
        foreach name [lindex [port_chain $port] 1] {
            set wire [[[db_block] findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}

# The pin that drives a cell's input.
proc input_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getFirstOutput] }
    }
    error "b0: [$inst getName] has no driven input"
}

# HELD DESIGN
# Every cell and net outside the free dicts becomes dont_touch, and every placed
# cell among them locked. Returns what was changed, for release_design.
proc hold_design {free_cells free_nets} {
    set cells {}
    set locked {}
    set nets {}
    foreach inst [[db_block] getInsts] {
        if {[dict exists $free_cells [$inst getName]]} continue
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend cells $inst
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach net [[db_block] getNets] {
        if {[dict exists $free_nets [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend nets $net
    }
    return [list $cells $locked $nets]
}

proc release_design {held} {
    lassign $held cells locked nets
    foreach inst $cells { $inst setDoNotTouch 0 }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach net $nets { $net setDoNotTouch 0 }
}

# FIGURES
proc worst_slack_of {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} { error "b0: no timed path $args" }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc failing_ends {args} {
    return [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max 0 {*}$args]]
}

# Slow-corner setup and fast-corner hold of the B0 ports, into a report of
# name and value lines.
proc port_figures {file} {
    set lane3_data [get_ports {lane3_data* lane3_tag* lane3_last}]
    set lanes [get_ports {lane0_* lane1_* lane2_*}]
    set links [get_ports {rsp?_valid rsp?_tag* rsp?_data*}]
    set channel [open $file w]
    puts $channel "setup_wns_ps [format %.1f [worst_slack -max -corner slow]]"
    puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]"
    puts $channel "hold_wns_ps [format %.1f [worst_slack -min -corner fast]]"
    puts $channel "lane3_data_wns_ps [worst_slack_of max -to $lane3_data]"
    puts $channel "lane3_data_failing [failing_ends -to $lane3_data]"
    puts $channel "lane3_valid_slack_ps [worst_slack_of max -to [get_ports lane3_valid]]"
    puts $channel "lane3_hold_wns_ps [worst_slack_of min -to [get_ports lane3_*]]"
    puts $channel "lane0_2_wns_ps [worst_slack_of max -to $lanes]"
    puts $channel "lane0_2_failing [failing_ends -to $lanes]"
    puts $channel "links_wns_ps [worst_slack_of max -from $links]"
    puts $channel "links_failing [failing_ends -from $links]"
    puts $channel "links_hold_wns_ps [worst_slack_of min -from $links]"
    close $channel
    puts [exec cat $file]
}

proc report_lane3_paths {file} {
    report_checks -path_delay max -scenes slow -to [get_ports lane3_valid] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $file
    report_checks -path_delay max -scenes slow -to [get_ports {lane3_data* lane3_tag* lane3_last}] \
        -group_path_count 3 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes fast -to [get_ports lane3_*] -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 >> $file
}
