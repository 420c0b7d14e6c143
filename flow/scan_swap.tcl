# Every DFFHQNx<n> becomes the scan flop SDFHx<n> of the same threshold, under the
# same name and on the same nets. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# Flops with no scan twin (the reset synchronizers' DFFASRHQN) stay out of scan
# and are listed in the report. A latch or a scan flop from synthesis is an error.
set swapped 0
set unswapped {}
set unexpected {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size flavor]} {
        if {[regexp {^DFF} $master_name]} {
            lappend unswapped [list [$inst getName] $master_name]
        } elseif {[regexp {^(DHL|DLL|SDF)} $master_name]} {
            lappend unexpected [$inst getName]
        }
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$scan_master eq "NULL"} { error "scan_swap: no SDFHx${size}_ASAP7_75t_$flavor" }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} { error "scan_swap: $name/$pin is not connected" }
        dict set nets $pin $net
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

if {[llength $unexpected]} { error "scan_swap: latches or scan flops before the swap: [lrange $unexpected 0 9]" }

set report [open $::build_dir/reports/scan_unswapped.txt w]
puts $report "instance\tmaster"
foreach entry [lsort -index 0 $unswapped] { puts $report [join $entry \t] }
close $report
puts "scan_swap: $swapped flops now scan flops, [llength $unswapped] without a scan twin left out"
