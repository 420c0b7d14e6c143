# SUPPLIES
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails under the rows (M2 doubles them), M5 straps upright and M6 straps across.
# The M6 straps are the partition's supply pins, where the top's M7 lands.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The core's M5 straps run over the macros and land on their M4 rails.
define_pdn_grid -name sram -macro -cells $macro_master -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# NORTH BAND
# The M6 obstruction of the floorplan keeps the straps out of the band. Stop if
# one got in, since the top routes its lane buses there.
set band_bottom [dbu [expr {$core_height - $north_band}]]
foreach net [[db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box yMax] > $band_bottom} {
                error "pdn: an M6 strap of [$net getName] lies in the north band"
            }
        }
    }
}
