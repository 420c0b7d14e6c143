# ENVIRONMENT
proc flow_env {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "flow: $name is not set"
    }
    return $::env($name)
}

proc flow_files {name} {
    set files [flow_env $name]
    foreach file $files {
        if {![file readable $file]} { error "flow: $name names $file, which cannot be read" }
    }
    return $files
}

source [flow_env LAYOUT_HOOKS]

set ::platform_dir [flow_env PLATFORM_DIR]
set ::build_dir [flow_env BUILD_DIR]
file mkdir $::build_dir/reports

# PLATFORM
# Corners are slow, typical and fast; LIB_SLOW and the others hold each corner's
# Liberty files, slow corner first and macro views last. With several corners the
# session defines them, and the first one named is the one that repair works on.
proc read_platform {corners} {
    foreach lef [flow_files LEF_FILES] { read_lef $lef }
    if {[llength $corners] == 1} {
        foreach lib [flow_files LIB_[string toupper $corners]] { read_liberty $lib }
    } else {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [flow_files LIB_[string toupper $corner]] { read_liberty -corner $corner $lib }
        }
    }
    set_dont_use [flow_env DONT_USE]
}

proc set_wire_values {} {
    source $::platform_dir/setRC.tcl
}

proc read_constraints {sdc} {
    if {![file readable $sdc]} { error "flow: cannot read the constraints $sdc" }
    read_sdc $sdc
}

# STAGES
proc open_stage {name} {
    set file $::build_dir/$name.odb
    if {![file readable $file]} { error "flow: stage $name has no database $file" }
    read_db $file
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc report_stage {name} {
    set file $::build_dir/reports/$name.txt
    set channel [open $file w]
    puts $channel "setup_wns_ps [format %.1f [worst_slack -max]]"
    puts $channel "setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $channel "instances [llength [[db_block] getInsts]]"
    puts $channel "utilization_pct [format %.1f [utilization]]"
    puts $channel "slvt_pct [format %.1f [slvt_share]]"
    close $channel
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1 > $::build_dir/reports/$name.paths.txt
    report_design_area
    report_worst_slack -max -digits 1
    report_tns -digits 1
}

# QUERIES
proc db_block {} { return [ord::get_db_block] }

# Cells, taps and macros over the core, as the placement check counts it.
proc utilization {} {
    set used 0.0
    foreach inst [[db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [[db_block] getCoreArea]
    return [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
}

# SLVT cells over all standard cells but taps, which the specification limits.
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} continue
        incr cells
        if {[string match *_SL [$master getName]]} { incr slvt }
    }
    return [expr {100.0 * $slvt / $cells}]
}

proc microns {dbu} { return [expr {double($dbu) / [[db_block] getDbUnitsPerMicron]}] }

proc dbu {microns} { return [expr {round($microns * [[db_block] getDbUnitsPerMicron])}] }

proc insts_of_master {pattern} {
    set found {}
    foreach inst [[db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc ports_matching {patterns} {
    set found {}
    foreach bterm [[db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName]; break }
        }
    }
    return $found
}

# The names of bits first to last of a bus port (bus_bits scan_in 0 3).
proc bus_bits {port first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$port\[$bit\]" }
    return $names
}

# Bus bits in index order (data[2] before data[10]), then scalars by name.
proc sort_bits {names} {
    return [lsort -command compare_bits $names]
}

proc compare_bits {left right} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $left -> left_base left_index
    regexp {^(.*?)(?:\[(\d+)\])?$} $right -> right_base right_index
    set order [string compare $left_base $right_base]
    if {$order != 0} { return $order }
    if {$left_index eq "" || $right_index eq ""} { return [string compare $left_index $right_index] }
    return [expr {$left_index - $right_index}]
}

# PINS
# The x (or y) intervals that supply straps take on a layer, widened by the
# spacing that a strap of that width needs, so that pins keep clear of them.
proc strap_intervals {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set intervals {}
    foreach net [[db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
                set narrow [expr {min([$box getDX], [$box getDY])}]
                set long [expr {max([$box getDX], [$box getDY])}]
                set spacing [microns [$layer getSpacing $narrow $long]]
                if {[$layer getDirection] eq "VERTICAL"} {
                    lappend intervals [list [expr {[microns [$box xMin]] - $spacing}] [expr {[microns [$box xMax]] + $spacing}]]
                } else {
                    lappend intervals [list [expr {[microns [$box yMin]] - $spacing}] [expr {[microns [$box yMax]] + $spacing}]]
                }
            }
        }
    }
    return [lsort -unique $intervals]
}

# The intervals that placed pins take on a layer, widened by its spacing.
proc pin_intervals {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set spacing [microns [$layer getSpacing]]
    set intervals {}
    foreach bterm [[db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                if {[$layer getDirection] eq "VERTICAL"} {
                    lappend intervals [list [expr {[microns [$box xMin]] - $spacing}] [expr {[microns [$box xMax]] + $spacing}]]
                } else {
                    lappend intervals [list [expr {[microns [$box yMin]] - $spacing}] [expr {[microns [$box yMax]] + $spacing}]]
                }
            }
        }
    }
    return $intervals
}

# Spreads pins evenly, in the order given, over the free tracks of a layer between
# two places along a die edge.
proc place_pin_row {pins edge from to layer_name blocked {depth 0.5}} {
    set count [llength $pins]
    if {$count == 0} { return }
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [microns [$layer getWidth]]
    set grid [[db_block] findTrackGrid $layer]
    if {$edge in {south north}} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }

    set free {}
    foreach track $tracks {
        set track [microns $track]
        if {$track - $width / 2 < $from || $track + $width / 2 > $to} continue
        set clear 1
        foreach interval $blocked {
            lassign $interval low high
            if {$track + $width / 2 > $low && $track - $width / 2 < $high} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    if {[llength $free] < 2 * $count} {
        error "flow: $count pins need [expr {2 * $count}] free $layer_name tracks between $from and $to um on the $edge edge, found [llength $free]"
    }

    set die [[db_block] getDieArea]
    set index 0
    foreach pin $pins {
        set along [lindex $free [expr {int(($index + 0.5) * [llength $free] / $count)}]]
        switch $edge {
            south { set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]] }
            north { set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]] }
            west  { set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along] }
            east  { set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along] }
        }
        if {$edge in {south north}} {
            set size [list $width $depth]
        } else {
            set size [list $depth $width]
        }
        place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size
        incr index
    }
}

# GUIDE CUTS
# The nets whose route guides cross a line, on each of the given layers, with
# those among the watched nets (a dict keyed by name) and the layer's tracks
# along the line, as a dict of layer and {nets N watched W tracks T}. A line at
# x = position from low to high in y (axis x) counts horizontal layers, a line
# at y = position vertical ones. Positions are in database units.
proc guide_cut {guide_file axis position low high layers {watched {}}} {
    set counts {}
    set channel [open $guide_file]
    set net ""
    set seen {}
    while {[gets $channel line] >= 0} {
        if {$line eq "("} { set seen {}; continue }
        if {$line eq ")"} { set net ""; continue }
        if {[llength $line] == 1} { set net $line; continue }
        lassign $line x0 y0 x1 y1 layer
        if {$layer ni $layers || [dict exists $seen $layer]} continue
        if {$axis eq "x"} {
            if {$x0 >= $position || $x1 <= $position || $y1 <= $low || $y0 >= $high} continue
        } else {
            if {$y0 >= $position || $y1 <= $position || $x1 <= $low || $x0 >= $high} continue
        }
        dict set seen $layer 1
        dict incr counts "$layer nets"
        if {[dict exists $watched $net]} { dict incr counts "$layer watched" }
    }
    close $channel

    set cut {}
    foreach layer $layers {
        set grid [[db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
        set tracks 0
        foreach track [expr {$axis eq "x" ? [$grid getGridY] : [$grid getGridX]}] {
            if {$track >= $low && $track < $high} { incr tracks }
        }
        set nets [expr {[dict exists $counts "$layer nets"] ? [dict get $counts "$layer nets"] : 0}]
        set hits [expr {[dict exists $counts "$layer watched"] ? [dict get $counts "$layer watched"] : 0}]
        dict set cut $layer [list nets $nets watched $hits tracks $tracks]
    }
    return $cut
}
