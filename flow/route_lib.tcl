# CLOCK ARRIVALS
# The clock arrival at each register clock pin at one corner, midway between its
# early and late arrival, as a dict of pin name and time. Clock gates are left
# out, and macros are given only when kind is macros.
proc clock_arrivals {corner {kind registers}} {
    set found {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        if {[$master isBlock] != ($kind eq "macros")} continue
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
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
