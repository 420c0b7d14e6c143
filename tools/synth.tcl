# Synthesis of one level. The make include passes every input in SYNTH_* variables.

proc need {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

proc optional {name {default ""}} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

proc need_files {files} {
    foreach file $files {
        if {![file readable $file]} { error "synth.tcl: cannot read $file" }
    }
    return $files
}

set top      [need SYNTH_TOP]
set rtl      [need_files [need SYNTH_FILES]]
set sdc      [need_files [need SYNTH_SDC]]
set libs     [need_files [need SYNTH_LIBS]]
set lefs     [need_files [optional SYNTH_LEFS]]
set netlist  [need SYNTH_NETLIST]
set reports  [need SYNTH_REPORTS]
file mkdir $reports [file dirname $netlist]

set_thread_count [optional SYNTH_THREADS 4]

# LIBRARIES
# The slow corner's cells come first, since the first file sets the units (ps, fF).
# Macro views close the list.
read_liberty {*}$libs
if {[llength $lefs]} { read_lef {*}$lefs }
set_dont_use [need SYNTH_DONT_USE]

# Leakier twins are priced up, so that SLVT goes only where a path needs it.
# Port budgets count from the mean clock arrival at the registers, so the clock
# tree's depth is not charged to the ports (latency 0).
set leak_price [optional SYNTH_LEAK_PRICE 0.04]
set_layout_estimate -figures [list leak_price $leak_price latency 0]

# DESIGN RULES
# Registers keep their names and polarity, so that scan, equivalence and the
# register-level checks pair them with the RTL. Clock gates that the RTL places stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# SOURCES
set read_options [list -top $top]
foreach box [optional SYNTH_BLACKBOXES] { lappend read_options -blackbox $box }
foreach define [optional SYNTH_DEFINES] { lappend read_options -define $define }
foreach parameter [optional SYNTH_PARAMETERS] { lappend read_options -parameter $parameter }
read_rtl {*}$read_options {*}$rtl

# CONSTRAINTS
foreach file $sdc { read_sdc -read_dir [optional SYNTH_SDC_DIR /opt/signoff] $file }

# BUILD
set build_options [list -effort [optional SYNTH_EFFORT medium]]
set stages [optional SYNTH_STAGES]
if {$stages ne ""} { lappend build_options -stages $stages }
synthesize {*}$build_options

# RESULTS
write_netlist $netlist
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/synth_electrical.txt
report_results
