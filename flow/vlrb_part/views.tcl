source [file join [file dirname [info script]] setup.tcl]

set corner [flow_env VIEW_CORNER]
set stage [flow_env VIEWS_FROM]
read_platform $corner
open_stage $stage

# The views leave the port drivers to the top (see the constraints).
set ::env(VIEWS) 1
read_constraints $sdc_func
set_wire_values
estimate_parasitics -placement

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner $build_dir/views/${design}_$corner.lib

# ABSTRACT
# The top may route only over the north band on M6, so the abstract blocks the
# base layers and M1 to M5 over the whole partition, and M6 up to the band. The
# band's own blockage, which keeps the partition's wiring out, is left out for that.
if {$corner eq "slow"} {
    foreach obstruction [[db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
    set die [[db_block] getDieArea]
    set band_bottom [expr {[$die yMax] - [dbu $north_band]}]
    set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING IMPLANT MASTERSLICE}} continue
        if {[$layer getRoutingLevel] > $top_level} continue
        set top [expr {[$layer getName] eq $top_layer ? $band_bottom : [$die yMax]}]
        odb::dbObstruction_create [db_block] $layer [$die xMin] [$die yMin] [$die xMax] $top
    }
    write_abstract_lef $build_dir/views/$design.lef
}
