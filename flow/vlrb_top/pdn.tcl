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
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 10.8
set m7_offset 2.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset

# TAG SRAM FEEDS
# A tag SRAM draws about 7 mA on 5.5 um of width, and the strip's M7 pairs stand
# 10.8 um apart, so one pair met each tag SRAM at or past its edge, and the
# current ran up to 5.5 um along the 0.288 um M6 straps into one via array: most
# of the 2.0% that the top dropped there. Each tag SRAM gets one more M7 pair,
# full height like the others, placed where it leaves the shortest M6 run from
# any point of the SRAM to a strap of each net. A pair is the ground strap
# centred on the offset and the supply strap one spacing to its east.
proc tag_pair_offset {inst taken} {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set w $::m7_width
    set s $::m7_spacing
    set best ""
    set best_cost 1e9
    for {set c [expr {$x0 - 0.5}]} {$c <= $x1 + 0.5} {set c [expr {$c + 0.024}]} {
        set c [expr {round($c * 250) / 250.0}]
        set low [expr {$c - $w / 2}]
        set high [expr {$c + $s + 1.5 * $w}]
        set clear 1
        foreach pair $taken {
            lassign $pair a b
            if {$low < $b + $s && $high > $a - $s} { set clear 0; break }
        }
        if {!$clear} continue
        # Centres of each net's straps near the SRAM, this pair's included.
        set ground [list $c]
        set power [list [expr {$c + $s + $w}]]
        foreach pair $taken {
            lassign $pair a b
            lappend ground [expr {$a + $w / 2}]
            lappend power [expr {$b - $w / 2}]
        }
        set cost 0
        for {set x $x0} {$x <= $x1} {set x [expr {$x + 0.1}]} {
            foreach straps [list $ground $power] {
                set near 1e9
                foreach strap $straps { set near [expr {min($near, abs($x - $strap))}] }
                set cost [expr {max($cost, $near)}]
            }
        }
        if {$cost < $best_cost} { set best_cost $cost; set best $c }
    }
    if {$best eq ""} { error "pdn: no room for an M7 pair over [$inst getName]" }
    puts "pdn: M7 pair at [format %.3f $best] um over [$inst getName], longest M6 run [format %.2f $best_cost] um"
    return $best
}

# The strip's pairs, as spans from the ground strap's west edge to the supply
# strap's east edge, then one new pair a tag SRAM.
set die_x1 [expr {[[[db_block] getDieArea] xMax] / 1000.0}]
set m7_pairs {}
for {set c $m7_offset} {$c < $die_x1} {set c [expr {$c + $m7_pitch}]} {
    lappend m7_pairs [list [expr {$c - $m7_width / 2}] [expr {$c + $m7_spacing + 1.5 * $m7_width}]]
}
foreach inst [insts_of_master fakeram7_64x21] {
    set c [tag_pair_offset $inst $m7_pairs]
    lappend m7_pairs [list [expr {$c - $m7_width / 2}] [expr {$c + $m7_spacing + 1.5 * $m7_width}]]
    add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
        -offset $c -number_of_straps 1
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M6 to M7 cuts at a 0.08 um pitch each way: 48 nm apart, over the rules' 45 nm,
# and 21 cuts where a 0.288 um M6 strap meets a 0.544 um M7 strap, against the 6
# that a 0.34 um pitch across the M7 strap gave.
set v6_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_pitch

# PARTITIONS
# Their supply pins are M6 straps, joined from the M7 straps above.
define_pdn_grid -name partitions -macro -cells vlrb_part -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_pitch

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

