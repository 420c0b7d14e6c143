# Every DFFHQNx<n> becomes the scan flop SDFHx<n> of the same threshold, under the
# same name and on the same nets. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size flavor]} {
        if {[regexp {^(DFF|DHL|DLL|SDF)} [$master getName]]} {
            lappend plain [$inst getName]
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

if {[llength $plain]} { error "scan_swap: flops without a scan twin: [lrange $plain 0 9]" }
puts "scan_swap: $swapped flops now scan flops"
