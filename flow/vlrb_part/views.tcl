source [file join [file dirname [info script]] setup.tcl]

set corner [flow_env VIEW_CORNER]
set stage [flow_env VIEWS_FROM]
read_platform $corner
open_stage $stage

# The views leave the port drivers to the top (see the constraints). From the
# clock tree on, the clock is propagated, so that the arcs carry the partition's
# own insertion delay, and the final stage is timed on its extracted wires.
set ::env(VIEWS) 1
if {$stage in {cts route final}} {
    set ::clock_tree_built 1
}
read_constraints $sdc_func
set_wire_values
if {$stage eq "final"} {
    read_spef $build_dir/final.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib

# ABSTRACT
# The top may route only over the north band on M6, so the abstract blocks the
# base layers and M1 to M5 over the whole partition, and M6 up to the band. The
# band's own blockage, which keeps the partition's wiring out, is left out for that.
# On the pin layer every pin keeps a notch, one wide-metal spacing wider than the
# pin on each side and one deeper, so that the top's wires reach it from outside
# the die.
proc obstruct_around_pins {layer die} {
    # A wide obstruction needs the spacing of wide metal from the spacing table,
    # three times the layer's minimum on M5.
    set spacing [$layer getSpacing [dbu 1.0] [dbu 1.0]]
    set south_depth 0
    set north_depth 0
    set south_cuts {}
    set north_cuts {}
    foreach bterm [[db_block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] ne $layer} continue
                set cut [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
                if {[$box yMin] == [$die yMin]} {
                    lappend south_cuts $cut
                    set south_depth [expr {max($south_depth, [$box yMax] - [$die yMin] + $spacing)}]
                } elseif {[$box yMax] == [$die yMax]} {
                    lappend north_cuts $cut
                    set north_depth [expr {max($north_depth, [$die yMax] - [$box yMin] + $spacing)}]
                } else {
                    error "views: pin [$bterm getName] on [$layer getName] is on neither the south nor the north edge"
                }
            }
        }
    }

    set south_top [expr {[$die yMin] + $south_depth}]
    set north_bottom [expr {[$die yMax] - $north_depth}]
    odb::dbObstruction_create [db_block] $layer [$die xMin] $south_top [$die xMax] $north_bottom
    foreach {cuts y0 y1} [list $south_cuts [$die yMin] $south_top $north_cuts $north_bottom [$die yMax]] {
        set x [$die xMin]
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut low high
            if {$low > $x} { odb::dbObstruction_create [db_block] $layer $x $y0 $low $y1 }
            set x [expr {max($x, $high)}]
        }
        if {$x < [$die xMax]} { odb::dbObstruction_create [db_block] $layer $x $y0 [$die xMax] $y1 }
    }
}

# The abstract also lists the partition's own wires as obstructions, those on
# the pins included, which the top's wires would then touch as they land. Each
# obstruction on the pin layer that lies within a pin's width and the notch's
# depth is the pin's own metal, and is dropped.
proc drop_pin_stubs {lef_file layer_name} {
    set channel [open $lef_file]
    set lines [split [read $channel] \n]
    close $channel

    set pins {}
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN } $line]} { set section pin }
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        if {[regexp {^\s*LAYER (\S+)} $line -> layer]} continue
        if {$section eq "pin" && $layer eq $layer_name && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
            lappend pins [list $x0 $x1]
        }
    }

    set kept {}
    set dropped 0
    set section ""
    set layer ""
    foreach line $lines {
        if {[regexp {^\s*PIN } $line]} { set section pin }
        if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
        regexp {^\s*LAYER (\S+)} $line -> layer
        if {$section eq "obs" && $layer eq $layer_name && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+)} $line -> x0 y0 x1 y1]} {
            set stub 0
            foreach pin $pins {
                if {$x0 >= [lindex $pin 0] && $x1 <= [lindex $pin 1] && ($y1 - $y0) < 1.0} { set stub 1; break }
            }
            if {$stub} { incr dropped; continue }
        }
        lappend kept $line
    }
    set channel [open $lef_file w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "views: $dropped obstructions on $layer_name dropped from the pins"
}

if {$corner eq "slow"} {
    foreach obstruction [[db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
    set die [[db_block] getDieArea]
    set band_bottom [expr {[$die yMax] - [dbu $north_band]}]
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING IMPLANT MASTERSLICE}} continue
        if {[$layer getRoutingLevel] > $top_level} continue
        if {[$layer getName] eq $pin_layer} {
            obstruct_around_pins $layer $die
            continue
        }
        set top [expr {[$layer getName] eq $top_layer ? $band_bottom : [$die yMax]}]
        odb::dbObstruction_create [db_block] $layer [$die xMin] [$die yMin] [$die xMax] $top
    }
    # The default bloat grows the shapes back over the notches, so none is asked for.
    write_abstract_lef -bloat_factor 0 $build_dir/views/$design.lef
    drop_pin_stubs $build_dir/views/$design.lef $pin_layer
}
