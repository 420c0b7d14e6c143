# INSTANCE LISTS
# One line an instance: name, master, x and y in database units, orientation
# and kind (clock, register, block, tap, buffer or logic).
proc read_instances {file} {
    if {![file readable $file]} { error "b0_changes: cannot read $file" }
    set channel [open $file]
    set instances {}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6} { close $channel; error "b0_changes: $file line $number has [llength $fields] fields, not 6" }
        lassign $fields name master x y orient kind
        if {[dict exists $instances $name]} { close $channel; error "b0_changes: $file names $name twice" }
        dict set instances $name [list $master $x $y $orient $kind]
    }
    close $channel
    if {![dict size $instances]} { error "b0_changes: $file lists no instance" }
    return $instances
}

# CHANGES
# An instance counts once, whether it was added, removed, resized or moved.
# Moved means a new place or orientation.
proc count_changes {before after} {
    set counts [dict create instances [dict size $before] added 0 removed 0 resized 0 moved 0 changed 0 \
        clock_changed 0 registers_added 0]
    set added_kinds {}
    dict for {name row} $after {
        if {[dict exists $before $name]} continue
        dict incr counts added
        dict incr counts changed
        dict incr added_kinds [lindex $row 4]
        if {[lindex $row 4] eq "register"} { dict incr counts registers_added }
    }
    dict for {name row} $before {
        lassign $row master x y orient kind
        if {![dict exists $after $name]} {
            dict incr counts removed
            dict incr counts changed
            if {$kind eq "clock"} { dict incr counts clock_changed }
            continue
        }
        lassign [dict get $after $name] new_master new_x new_y new_orient
        set resized [expr {$new_master ne $master}]
        set moved [expr {$new_x != $x || $new_y != $y || $new_orient ne $orient}]
        if {$resized} { dict incr counts resized }
        if {$moved} { dict incr counts moved }
        if {$resized || $moved} {
            dict incr counts changed
            if {$kind eq "clock"} { dict incr counts clock_changed }
        }
    }
    dict set counts added_kinds $added_kinds
    return $counts
}

# Writes the counts to a report and returns 1 when the changes stay within the
# limit, a percentage of the start's instances.
proc judge_changes {counts limit_pct report} {
    set instances [dict get $counts instances]
    set changed [dict get $counts changed]
    set allowed [expr {int(floor($instances * $limit_pct / 100.0))}]
    set channel [open $report w]
    puts $channel "instances_start $instances"
    foreach figure {added removed resized moved changed} {
        puts $channel "cells_$figure [dict get $counts $figure]"
    }
    dict for {kind count} [dict get $counts added_kinds] { puts $channel "cells_added_$kind $count" }
    puts $channel "clock_cells_changed [dict get $counts clock_changed]"
    puts $channel "registers_added [dict get $counts registers_added]"
    puts $channel [format "changed_pct %.2f" [expr {100.0 * $changed / $instances}]]
    puts $channel "changed_allowed $allowed"
    set within [expr {$changed <= $allowed}]
    if {$within} {
        puts $channel "change_limit within $changed of $allowed"
    } else {
        puts $channel "change_limit exceeded $changed of $allowed"
    }
    close $channel
    return $within
}

# STANDALONE
# tclsh b0_changes.tcl START TRIAL LIMIT_PCT REPORT exits 1 over the limit.
if {[info exists ::argv0] && [file tail $::argv0] eq [file tail [info script]]} {
    if {[llength $::argv] != 4} {
        puts stderr "usage: b0_changes.tcl START TRIAL LIMIT_PCT REPORT"
        exit 2
    }
    lassign $::argv start trial limit_pct report
    set within [judge_changes [count_changes [read_instances $start] [read_instances $trial]] $limit_pct $report]
    puts [string trimright [read [set channel [open $report]]]]
    close $channel
    exit [expr {!$within}]
}
