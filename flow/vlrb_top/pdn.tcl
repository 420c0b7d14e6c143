# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRIP AND CHANNELS
# M1 and M2 rails, M5 straps to reach them and the SRAMs' M4 rails, M6 straps in
# the strip and M7 straps over the whole die, which are the supply pins. The
# partitions block M5 and M6, so those straps stop at the partition edges. The
# first M5 straps stand 1.2 um in, clear of the M4 pins on the west edge, which
# their via stacks down to the rails would otherwise touch.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default M6 to M7 cuts stand 34 nm apart, under the 45 nm that the rules ask.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# Their supply pins are M6 straps, joined from the M7 straps above.
define_pdn_grid -name partitions -macro -cells vlrb_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMS
# The data SRAMs' M4 rails are joined from the M5 straps that cross them.
define_pdn_grid -name srams -macro -cells fakeram7_64x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

# A tag SRAM draws about 7 mA on 5.5 by 11.2 um, where the strip's straps met
# each of its rails with one M5 strap, and it dropped 4.6% of the supply. Each
# tag SRAM gets M5 straps of its own at a fine pitch, which join the strip's M6
# straps above it. Straps of its own on M6 or M7 would cut the strip's straps
# around it and leave it an island.
define_pdn_grid -name tag_srams -macro -cells fakeram7_64x21 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tag_srams -layer M5 -width 0.12 -spacing 0.072 -pitch 0.96 -offset 0.2
add_pdn_connect -grid tag_srams -layers {M4 M5}
add_pdn_connect -grid tag_srams -layers {M5 M6}

# The partitions leave M6 open in their north band for the top's signals, so the
# top's M6 straps are kept off the partitions while the grid is built, and the
# band stays free for the B0 lane bus. The M5 straps stop 1 um short of each
# partition, since the partitions' pins do not keep clear of them, and a wire can
# then turn into a pin above a strap. The M6 straps also stop 5 um short of the
# partitions, since every crossbar net turns into its partition pin in that band,
# and the strap pair there left M6 one track short of the router's capacity.
set crossbar_band 5.0
set strap_keepouts {}
foreach inst [insts_of_master vlrb_part] {
    set box [$inst getBBox]
    lappend strap_keepouts [odb::dbObstruction_create [db_block] [[ord::get_db_tech] findLayer M6] \
        [$box xMin] [expr {[$box yMin] - [dbu $crossbar_band]}] [$box xMax] [$box yMax]]
    lappend strap_keepouts [odb::dbObstruction_create [db_block] [[ord::get_db_tech] findLayer M5] \
        [$box xMin] [expr {[$box yMin] - [dbu 1.0]}] [$box xMax] [$box yMax]]
}
pdngen
foreach keepout $strap_keepouts { odb::dbObstruction_destroy $keepout }

