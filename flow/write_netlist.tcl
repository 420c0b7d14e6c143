source [file join [file dirname [info script]] lib.tcl]

set database [flow_files NETLIST_DATABASE]
set netlist [flow_env NETLIST_FILE]
read_db $database

# Taps, fill and decaps have no signal pin and carry no logic, so they stay out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        if {$signal_pins == 0} { lappend physical_only [$master getName] }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical_only $netlist
puts "write_netlist: $netlist from $database, [llength $physical_only] library cells without signal pins left out"
