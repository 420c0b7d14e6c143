source [file join [file dirname [info script]] setup.tcl]

read_platform slow
open_stage floorplan
read_constraints $sdc_func
set_wire_values

# LANE OUTPUT REGISTER
# The lane outputs have 135 ps from the clock to the north pins. Left free, the
# placer puts their register beside the SRAM read pins, up to 110 um below the
# pins, and the outputs miss, while the read path into the register has some
# 90 ps to spare. So the flops that drive the lane ports, and their clock gate,
# are held in a band under the north edge of the middle band.
proc port_driver {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        if {[$driver findITerm CLK] ne "NULL"} { return $driver }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set lane_cells {}
foreach bterm [[db_block] getBTerms] {
    if {![string match lane_* [$bterm getName]]} continue
    set flop [port_driver $bterm]
    if {$flop eq ""} { error "place: lane port [$bterm getName] is not driven from a flop" }
    dict set lane_cells $flop 1
    set gate [[[$flop findITerm CLK] getNet] getFirstOutput]
    if {$gate ne "NULL" && [string match ICG* [[[$gate getInst] getMaster] getName]]} {
        dict set lane_cells [$gate getInst] 1
    }
}

set band_west [dbu 0]
set band_east [[[db_block] getDieArea] xMax]
foreach inst [insts_of_master $macro_master] {
    set box [$inst getBBox]
    if {[$box xMax] < [[[db_block] getDieArea] dx] / 2} {
        set band_west [expr {max($band_west, [$box xMax] + [dbu $macro_halo])}]
    } else {
        set band_east [expr {min($band_east, [$box xMin] - [dbu $macro_halo])}]
    }
}
set die_north [[[db_block] getDieArea] yMax]
set lane_region [odb::dbRegion_create [db_block] lane_output]
$lane_region setRegionType INCLUSIVE
odb::dbBox_create $lane_region $band_west [expr {$die_north - [dbu $lane_band]}] $band_east $die_north
set lane_group [odb::dbGroup_create $lane_region lane_output]
foreach inst [dict keys $lane_cells] { $lane_group addInst $inst }
puts "place: [dict size $lane_cells] lane output cells held within $lane_band um of the north edge"

# SCAN ORDER
# A first placement by wire length alone gives the flops the places by which the
# chains are cut; the timed placement then starts from it.
global_placement -density $place_density
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# GLOBAL PLACEMENT
global_placement -timing_driven -incremental -density $place_density

# REPAIR
# Paths that miss by far must not stop the repair of the others, and area is
# cheap here (the middle band is a third full).
set_repair_effort $area_per_period
estimate_parasitics -placement
buffer_ports -inputs -outputs
# scan_en and test_mode are constant in the functional mode, so the repair is
# told to buffer them too; scan_en reaches every flop.
repair_design_with_case_ports
repair_timing -setup -setup_margin $setup_margin

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

report_stage place
save_stage place
