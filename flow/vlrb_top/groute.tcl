source [file join [file dirname [info script]] setup.tcl]

read_platform slow

open_stage place
read_constraints $sdc_func
set_top_layers

# TRIAL ROUTE
# The kit's own capacity adjustment, so that the figures compare with the plan's.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose \
    -congestion_report_file $::build_dir/reports/groute_congestion.rpt
write_guides $::build_dir/groute.guide

# CUT AT THE EAST END OF LINK 0'S MACRO ROW
# Counts the nets whose guides cross the vertical line at the row's east end,
# by horizontal layer, against the tracks of that layer in the same height.
set block [db_block]
set row_east 0
set row_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![string match u_link0.* [$inst getName]]} continue
    set row_east [expr {max($row_east, [[$inst getBBox] xMax])}]
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set strip_top [[[$block findInst u_part1] getBBox] yMin]

set report [open $::build_dir/reports/groute_cut.txt w]
puts $report "cut at x [microns $row_east] um, east end of link 0's macro row"
foreach {label y_low y_high} [list "macro row" 0 $row_top "whole strip" 0 $strip_top] {
    set total 0
    puts $report "$label, y 0 to [microns $y_high] um"
    dict for {layer figures} [guide_cut $::build_dir/groute.guide x $row_east $y_low $y_high {M2 M4 M6}] {
        set total [expr {$total + [dict get $figures nets]}]
        puts $report [format "  %-3s nets %5d  tracks %5d" $layer [dict get $figures nets] [dict get $figures tracks]]
    }
    puts $report [format "  all nets %5d" $total]
}
close $report
puts [exec cat $::build_dir/reports/groute_cut.txt]

save_stage groute
