# Chains are cut from the placed scan flops by location: the flops are shared out
# over as many upright stripes as there are scan_in ports, west to east, and each
# chain runs up the west half of its stripe and back down the east half, so that
# it starts and ends near the scan pins on the south edge. SDFH has only QN, so
# every flop passes on the inverse of what it holds.
set block [ord::get_db_block]

set scan_ins [sort_bits [ports_matching {scan_in*}]]
set scan_outs [sort_bits [ports_matching {scan_out*}]]
set chain_count [llength $scan_ins]
if {$chain_count == 0 || $chain_count != [llength $scan_outs]} {
    error "scan_stitch: [llength $scan_ins] scan inputs against [llength $scan_outs] scan outputs"
}

# FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { error "scan_stitch: [$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flop_count [llength $flops]
if {$flop_count == 0} { error "scan_stitch: no scan flops" }
set flops [lsort -integer -index 0 $flops]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set chain_flops [lmap entry [concat $up $down] { lindex $entry 2 }]

    # The last flop drives scan_out as well, so it should be one with few loads:
    # the nearest such flop before the end moves to the end.
    for {set index [expr {[llength $chain_flops] - 1}]} {$index >= 0} {incr index -1} {
        set net [[[lindex $chain_flops $index] findITerm QN] getNet]
        if {[llength [$net getITerms]] <= 3} break
    }
    if {$index >= 0} {
        set flop [lindex $chain_flops $index]
        set chain_flops [concat [lreplace $chain_flops $index $index] [list $flop]]
    }
    lappend chains $chain_flops
}

# SCAN INPUTS
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# SCAN OUTPUTS
# The RTL ties scan_out low, so synthesis left a tie cell or a port buffer on it.
# A port buffer stays and takes the chain's last flop; a tie cell goes.
proc drive_scan_out {block name net} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
        return
    }
    if {$driver ne ""} { $driver disconnect }
    $bterm disconnect
    $bterm connect $net
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# STITCH
set record [open $build_dir/scan_chains.tsv w]
puts $record "chain\tposition\tinstance"
set longest 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set previous [port_net $block [lindex $scan_ins $chain]]
    set position 0
    foreach inst [lindex $chains $chain] {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $record "$chain\t$position\t[$inst getName]"
        incr position
    }
    drive_scan_out $block [lindex $scan_outs $chain] $previous
    set longest [expr {max($longest, $position)}]
}
close $record

# Tie cells that drove only the scan outputs are left without a load.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
        if {$net ne "NULL"} {
            $iterm disconnect
            odb::dbNet_destroy $net
        }
        odb::dbInst_destroy $inst
        break
    }
}

puts "scan_stitch: $flop_count flops in $chain_count chains, the longest $longest"
if {$longest >= 400} { error "scan_stitch: a chain of $longest flops, over the limit of 399" }
