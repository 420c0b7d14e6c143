source [file join [file dirname [info script]] lib.tcl]
source [file join [file dirname [info script]] route_lib.tcl]

set insertion_limit [flow_env CLOCK_INSERTION_LIMIT_PS]
set skew_limit [flow_env CLOCK_SKEW_LIMIT_PS]
set parts [flow_env FLAT_PARTS]

# ARRIVALS
# The flat sessions of the functional mode write the arrival of clk at every
# register clock pin, one file a corner.
set failures {}
set notes {}
set rows {}
set results {}
foreach corner [flow_env FLAT_CORNERS] {
    set file $build_dir/reports/clocks.$corner.tsv
    set figures $build_dir/reports/timing.func.$corner.txt
    if {![file readable $file] || ![file readable $figures]} {
        lappend failures "$corner: no clock arrivals ($file)"
        continue
    }
    if {![regexp -line {^clock_propagated 1$} [read_file $figures]]} {
        lappend failures "$corner: the clocks were ideal in the flat session, so no arrival was measured"
        continue
    }

    set groups [dict create]
    set flops [dict create]
    set all [dict create]
    set line_number 0
    foreach line [split [string trimright [read_file $file] \n] \n] {
        incr line_number
        lassign [split $line \t] level kind pin arrival
        if {$level ni [concat top $parts] || $kind ni {flop sram} || ![string is double -strict $arrival]} {
            error "clock_skew: cannot read line $line_number of $file"
        }
        dict set groups [list $level $kind] $pin $arrival
        dict set all $pin $arrival
        if {$kind eq "flop"} { dict set flops $pin $arrival }
    }
    set counted [regexp -inline -line {^clock_pins (\d+)$} [read_file $figures]]
    if {![llength $counted] || [lindex $counted 1] != [dict size $all]} {
        lappend failures "$corner: $file holds [dict size $all] clock pins, its session counted [lindex $counted 1]"
        continue
    }
    set falling [regexp -inline -line {^falling_clock_pins (\d+)$} [read_file $figures]]
    if {[lindex $falling 1] ne "0"} {
        lappend notes "$corner: [lindex $falling 1] registers on the falling edge of clk are not in the table"
    }

    # GROUPS
    foreach level [concat top $parts] {
        foreach kind {flop sram} {
            if {![dict exists $groups [list $level $kind]]} {
                if {$kind eq "flop"} { lappend failures "$corner: no flop of $level clocked by clk" }
                continue
            }
            lassign [arrival_summary [dict get $groups [list $level $kind]]] count mean low high
            set label [expr {$kind eq "flop" ? "$level flops" : "$level SRAMs"}]
            lappend rows [list $corner $label $count [format %.1f $low] [format %.1f $mean] [format %.1f $high] \
                [format %.1f [expr {$high - $low}]]]
        }
    }
    if {![dict size $flops]} continue

    # INSERTION AND SKEW
    # Insertion is the latest arrival at any register, SRAMs included. Skew is
    # taken over the flops of both levels, and the SRAMs' offset from the flops
    # is shown beside it.
    lassign [arrival_summary $all] count mean low high
    set insertion $high
    lassign [arrival_summary $flops] count mean flop_low flop_high
    set skew [expr {$flop_high - $flop_low}]
    set skew_with_srams [expr {$high - $low}]
    lappend rows [list $corner "all flops" $count [format %.1f $flop_low] [format %.1f $mean] \
        [format %.1f $flop_high] [format %.1f $skew]]
    lappend results $corner [list $insertion $skew $skew_with_srams]
    if {!($insertion < $insertion_limit)} {
        lappend failures [format "%s: insertion %.1f ps, the limit is under %s ps" $corner $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s: skew %.1f ps, the limit is %s ps" $corner $skew $skew_limit]
    }
}

# TABLE
set header {Corner Group Pins {Earliest (ps)} {Mean (ps)} {Latest (ps)} {Spread (ps)}}
set widths [lmap column $header {string length $column}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set lines [lmap row [concat [list $header] $rows] {
    string trimright [join [lmap cell $row width $widths {format %-${width}s $cell}] "  "]
}]
set rule [string repeat - [string length [lindex $lines 0]]]
set table "Clock clk across both levels of [flow_env DESIGN], top from its [flow_env FLAT_TOP_FROM] stage\n"
append table [join [concat [list $rule [lindex $lines 0] $rule] [lrange $lines 1 end] [list $rule]] \n] \n
append table "Arrivals are midway between early and late, with the clock gates left out. Insertion is the\n"
append table "latest arrival at any register, SRAMs included, and skew is taken over the flops.\n"
dict for {corner figures} $results {
    lassign $figures insertion skew skew_with_srams
    append table [format "%s: insertion %.1f ps (limit under %s), skew over flops %.1f ps (limit %s), with SRAMs %.1f ps\n" \
        $corner $insertion $insertion_limit $skew $skew_limit $skew_with_srams]
}
foreach note $notes { append table "Note $note\n" }
foreach failure $failures { append table "FAIL $failure\n" }
append table [expr {[llength $failures] ? "clock skew: FAIL, [llength $failures] failures\n" : "clock skew: pass\n"}]

set channel [open $build_dir/clock_skew.txt w]
puts -nonewline $channel $table
close $channel

set channel [open $build_dir/clock_skew.summary w]
puts $channel "result [expr {[llength $failures] ? "fail" : "pass"}]"
puts $channel "top_stage [flow_env FLAT_TOP_FROM]"
dict for {corner figures} $results {
    lassign $figures insertion skew skew_with_srams
    puts $channel [format "%s_insertion_ps %.1f" $corner $insertion]
    puts $channel [format "%s_skew_ps %.1f" $corner $skew]
    puts $channel [format "%s_skew_with_srams_ps %.1f" $corner $skew_with_srams]
}
puts $channel "failures [llength $failures]"
foreach failure $failures { puts $channel "failure $failure" }
close $channel
puts -nonewline $table
