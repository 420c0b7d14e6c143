source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

set job [flow_env FLAT_JOB]

# FIGURE FILES
proc write_figures {file figures} {
    set channel [open $file.new w]
    foreach {name value} $figures { puts $channel "$name $value" }
    close $channel
    file rename -force $file.new $file
}

proc read_figures {file} {
    if {![file readable $file]} { return {} }
    set figures {}
    foreach line [split [read_file $file] \n] {
        if {[regexp {^(\S+)\s+(\S+)$} $line -> name value]} { dict set figures $name $value }
    }
    return $figures
}

proc figure {figures name} {
    if {[dict exists $figures $name]} { return [dict get $figures $name] }
    return missing
}

proc signed {value} {
    if {![string is double -strict $value]} { return $value }
    return [format %+.1f $value]
}

proc unsigned {value} {
    if {![string is double -strict $value]} { return $value }
    return [format %.1f $value]
}

# Columns padded to their widest cell, with rules above and below the header.
proc format_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set lines [lmap row [concat [list $header] $rows] {
        string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]
    }]
    set rule [string repeat - [tcl::mathfunc::max {*}[lmap line $lines {string length $line}]]]
    return [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n]\n
}

# TOP WIRES FROM A PLACED STAGE
# Before the top is routed its wires are estimated from the placement, in a
# session of the top's own with the partitions as abstracts, and written as
# SPEF for the flat sessions.
if {$job eq "wires"} {
    source [file join [file dirname [info script]] vlrb_top setup.tcl]
    read_platform slow
    read_db [flow_files FLAT_TOP_DATABASE]
    set_top_layers
    estimate_parasitics -placement -spef_file [flow_env FLAT_TOP_SPEF]
    exit
}

# FLAT TABLE
# The flat figures of every mode and corner against the top's own report. The
# flow times the top in functional mode only, so shift rows have no top figure.
if {$job eq "table"} {
    set top_report [flow_env FLAT_TOP_REPORT]
    set top_figures [read_figures $top_report]
    set rows {}
    set failures {}
    set worst [dict create setup "" hold ""]
    foreach mode [flow_env FLAT_MODES] {
        foreach corner [flow_env FLAT_CORNERS] {
            set file $build_dir/reports/timing.$mode.$corner.txt
            set figures [read_figures $file]
            set session_failures {}
            foreach {name limit} {unnamed_unconstrained_endpoints 0 stale_endpoint_patterns 0 unwired_loaded_drivers 0
                    partially_annotated_drivers 0} {
                if {![string is integer -strict [figure $figures $name]]} {
                    lappend session_failures "$mode $corner: no $name in $file"
                } elseif {[dict get $figures $name] > $limit} {
                    lappend session_failures "$mode $corner: $name [dict get $figures $name]"
                }
            }
            lappend failures {*}$session_failures

            foreach check {setup hold} {
                set row_failures $session_failures
                set wns [figure $figures ${check}_wns_ps]
                set tns [figure $figures ${check}_tns_ps]
                if {![string is double -strict $wns] || ![string is double -strict $tns]} {
                    lappend row_failures "$mode $corner $check: no ${check}_wns_ps or ${check}_tns_ps in $file"
                } else {
                    if {$wns < 0} { lappend row_failures "$mode $corner $check: WNS $wns ps" }
                    if {[dict get $worst $check] eq "" || $wns < [dict get $worst $check]} { dict set worst $check $wns }
                }

                # A stage timed at the slow corner alone writes its keys without the corner.
                set top_wns "not timed"
                set top_tns "not timed"
                if {$mode eq "func"} {
                    set prefix [expr {[dict exists $top_figures ${corner}_${check}_wns_ps] || $corner ne "slow" ? "${corner}_" : ""}]
                    set top_wns [figure $top_figures ${prefix}${check}_wns_ps]
                    set top_tns [figure $top_figures ${prefix}${check}_tns_ps]
                    if {![string is double -strict $top_wns] || ![string is double -strict $top_tns]} {
                        lappend row_failures "$mode $corner $check: no ${corner}_${check}_wns_ps or _tns_ps in $top_report"
                    }
                }
                set difference ""
                if {[string is double -strict $wns] && [string is double -strict $top_wns]} {
                    set difference [format %+.1f [expr {$wns - $top_wns}]]
                }
                lappend failures {*}[lrange $row_failures [llength $session_failures] end]
                lappend rows [list $mode $corner $check [signed $wns] [unsigned $tns] [signed $top_wns] [unsigned $top_tns] \
                    $difference "[figure $figures unconstrained_endpoints] ([figure $figures unnamed_unconstrained_endpoints])" \
                    [figure $figures unwired_loaded_drivers] [expr {[llength $row_failures] ? "FAIL" : "pass"}]]
            }
        }
    }

    set table "Flat timing of [flow_env DESIGN], top from its [flow_env FLAT_TOP_FROM] stage\n"
    append table [format_table {Mode Corner Check {WNS (ps)} {TNS (ps)} {Top WNS} {Top TNS} {Flat-top WNS} \
        Unconstrained Unwired Result} $rows]
    append table "Top figures from $top_report. Unconstrained counts endpoints without a timing check, and in\n"
    append table "parentheses those that [flow_env FLAT_NAMED_ENDPOINTS] does not name. Unwired counts drivers with\n"
    append table "loads and no parasitics.\n"
    foreach failure $failures { append table "FAIL $failure\n" }
    append table [expr {[llength $failures] ? "flat timing: FAIL, [llength $failures] failures\n" : "flat timing: pass\n"}]
    set channel [open $build_dir/flat_timing.txt w]
    puts -nonewline $channel $table
    close $channel

    set summary [list result [expr {[llength $failures] ? "fail" : "pass"}] top_stage [flow_env FLAT_TOP_FROM] \
        worst_setup_wns_ps [signed [dict get $worst setup]] worst_hold_wns_ps [signed [dict get $worst hold]] \
        failures [llength $failures]]
    foreach failure $failures { lappend summary failure $failure }
    write_figures $build_dir/flat_timing.summary $summary
    puts -nonewline $table
    exit
}

# FLAT DESIGN
# One corner a session, because with two the port budgets take one reference
# register for both corners and the clock latencies of the corners mix.
set corner [flow_env FLAT_CORNER]
set mode [flow_env FLAT_MODE]
define_corners $corner
read_platform $corner
read_verilog [flow_files FLAT_PART_NETLIST]
read_verilog [flow_files FLAT_TOP_NETLIST]
link_design -hier [flow_env DESIGN]

# PARASITICS
# They are read before the constraints, so that the port budgets take their
# reference register on the final wires.
read_spef [flow_files FLAT_TOP_SPEF]
foreach part [flow_env FLAT_PARTS] {
    read_spef -path $part [flow_files FLAT_PART_SPEF]
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "flat: cannot read the parasitic annotation report"
}
set channel [open $build_dir/reports/annotation.$mode.$corner.txt w]
puts -nonewline $channel $annotation
close $channel

# An unused output or port drives a net without loads, and a tie cell a
# constant, so neither needs wires. Any other driver without parasitics stands
# on a net that no file covered, and is counted apart.
regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listed
set unwired 0
foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} continue
        if {![llength [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]]} continue
        if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet -of_objects [get_ports $name]]
        if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} continue
    }
    if {[incr unwired] <= 20} { puts "flat: $name drives loads but has no parasitics" }
}

# CONSTRAINTS
# Only the top's constraints are read. The partitions' ports are inner pins of
# the flat design, and their clock is the top's.
set ::clock_tree_built [flow_env FLAT_CLOCK_TREE]
read_constraints [flow_env SDC_[string toupper $mode]]
set_wire_values

# SLACK
with_output_to_variable unconstrained_text { check_setup -verbose -unconstrained_endpoints }
set channel [open $build_dir/reports/unconstrained.$mode.$corner.txt w]
puts -nonewline $channel $unconstrained_text
close $channel
# The check prints nothing when every endpoint is constrained, but other
# warnings of the session may come with it.
if {![regexp {There (?:are|is) (\d+) unconstrained endpoints?\.\n((?:  \S+\n?)*)} $unconstrained_text -> \
        unconstrained listed]} {
    if {[regexp -nocase {unconstrained} $unconstrained_text]} {
        error "flat: cannot read the count of unconstrained endpoints"
    }
    set unconstrained 0
    set listed ""
}
set endpoints [regexp -all -inline {\S+} $listed]
if {[llength $endpoints] != $unconstrained} {
    error "flat: [llength $endpoints] unconstrained endpoints listed, $unconstrained counted"
}

# Endpoints that are unconstrained by design are named in a file of patterns,
# each with its mode and reason. Every other one counts against a limit of 0,
# and a pattern that names nothing in its mode is stale and counts too.
set named_file [flow_env FLAT_NAMED_ENDPOINTS]
set patterns {}
foreach line [split [read_file $named_file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(\S+)\s+(\S+)\s+\S} $line -> modes pattern]} {
        error "flat: cannot read the line '$line' of $named_file"
    }
    if {$mode in [split $modes ,]} { dict set patterns $pattern 0 }
}
set unnamed {}
foreach endpoint $endpoints {
    set found 0
    foreach pattern [dict keys $patterns] {
        if {[string match $pattern $endpoint]} {
            dict incr patterns $pattern
            set found 1
            break
        }
    }
    if {!$found} { lappend unnamed $endpoint }
}
set stale {}
dict for {pattern count} $patterns {
    if {!$count} { lappend stale $pattern }
}
set channel [open $build_dir/reports/unnamed.$mode.$corner.txt w]
foreach endpoint $unnamed { puts $channel "unnamed $endpoint" }
foreach pattern $stale { puts $channel "stale $pattern" }
close $channel
foreach endpoint [lrange $unnamed 0 19] { puts "flat: $endpoint is unconstrained and not named in $named_file" }

set figures [list \
    setup_wns_ps [format %.1f [worst_slack -max]] \
    setup_tns_ps [format %.1f [total_negative_slack -max]] \
    hold_wns_ps [format %.1f [worst_slack -min]] \
    hold_tns_ps [format %.1f [total_negative_slack -min]] \
    unconstrained_endpoints $unconstrained \
    unnamed_unconstrained_endpoints [llength $unnamed] \
    stale_endpoint_patterns [llength $stale] \
    unannotated_drivers $unannotated \
    partially_annotated_drivers $partial \
    unwired_loaded_drivers $unwired \
    clock_propagated $::clock_tree_built]

set paths $build_dir/reports/timing.$mode.$corner.paths.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $paths

# CLOCK ARRIVALS
# The arrival of clk at every register clock pin and SRAM clock pin, with its
# level. The partitions are no blocks in the flat design, so the macros that
# clock_arrivals gives are the SRAMs of both levels.
if {$mode eq "func"} {
    set parts [flow_env FLAT_PARTS]
    set channel [open $build_dir/reports/clocks.$corner.tsv.new w]
    set count 0
    foreach kind {registers macros} label {flop sram} {
        dict for {name arrival} [clock_arrivals $corner $kind] {
            set level [lindex [split $name /] 0]
            if {$level ni $parts} { set level top }
            puts $channel [format "%s\t%s\t%s\t%.3f" $level $label $name $arrival]
            incr count
        }
    }
    close $channel
    file rename -force $build_dir/reports/clocks.$corner.tsv.new $build_dir/reports/clocks.$corner.tsv
    lappend figures clock_pins $count \
        falling_clock_pins [llength [all_registers -fall_clock [get_clocks clk] -clock_pins -edge_triggered]]
}

write_figures $build_dir/reports/timing.$mode.$corner.txt $figures
puts [read_file $build_dir/reports/timing.$mode.$corner.txt]
