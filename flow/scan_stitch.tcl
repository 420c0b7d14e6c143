# Chains are cut from the placed scan flops by location. Each clock domain gets
# its own chains, in proportion to its flops. A domain's flops are shared out over
# upright stripes, west to east, and each chain runs up the west half of its
# stripe and back down the east half, so that it starts and ends near the scan
# pins on the south edge. SDFH has only QN, so every flop passes on the inverse
# of what it holds. The level's setup names the scan ports that the chains take.
set block [ord::get_db_block]
set max_chain_length 399

set scan_ins $::scan_in_ports
set scan_outs $::scan_out_ports
set chain_count [llength $scan_ins]
if {$chain_count == 0 || $chain_count != [llength $scan_outs]} {
    error "scan_stitch: [llength $scan_ins] scan inputs against [llength $scan_outs] scan outputs"
}
foreach port [concat $scan_ins $scan_outs] {
    if {[$block findBTerm $port] eq "NULL"} { error "scan_stitch: no port $port" }
}

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin traces back to, through
# clock gates and single-input cells.
proc clock_port {net} {
    set start [$net getName]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { error "scan_stitch: clock net [$net getName] has no driver" }
        set inst [$driver getInst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
        }
        set clock_pin [$inst findITerm CLK]
        if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "scan_stitch: the clock of net $start passes [$inst getName], which is no clock gate or buffer"
        }
    }
    error "scan_stitch: clock net $start does not reach a port"
}

# SYNCHRONIZER FIRST STAGES
# A vlrb_sync instance is a level of the hierarchy whose registers are exactly
# capture and q; its capture flops sample the other domain and never end a chain.
proc hierarchy_of {name} {
    set name [string map {\\ {}} $name]
    set cut [string last . $name]
    if {$cut < 0} { return [list "" $name] }
    set register [string range $name [expr {$cut + 1}] end]
    regsub {[\[$].*$} $register {} register
    return [list [string range $name 0 [expr {$cut - 1}]] $register]
}

# FLOPS BY PLACE
set domains {}
set clock_of_net {}
set registers_of {}
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { error "scan_stitch: [$inst getName] is not placed" }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
    if {![dict exists $clock_of_net [$clock_net getName]]} {
        dict set clock_of_net [$clock_net getName] [clock_port $clock_net]
    }
    set domain [dict get $clock_of_net [$clock_net getName]]
    set box [$inst getBBox]
    dict lappend domains $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    lassign [hierarchy_of [$inst getName]] parent register
    dict lappend registers_of $parent [list $register $inst]
    incr flop_count
}
if {$flop_count == 0} { error "scan_stitch: no scan flops" }

set first_stages {}
dict for {parent entries} $registers_of {
    set names [lsort -unique [lmap entry $entries { lindex $entry 0 }]]
    if {$parent eq "" || $names ne {capture q}} continue
    foreach entry $entries {
        if {[lindex $entry 0] eq "capture"} { dict set first_stages [lindex $entry 1] 1 }
    }
}

# CHAINS PER DOMAIN
# Every domain gets at least one chain and the rest go by flop count. The domains
# take the scan ports in order from west to east, by the mean place of their flops.
if {[dict size $domains] > $chain_count} {
    error "scan_stitch: [dict size $domains] clock domains but only $chain_count chains"
}
set ranked {}
dict for {domain flops} $domains {
    set sum 0
    foreach entry $flops { incr sum [lindex $entry 0] }
    lappend ranked [list $domain [expr {$sum / [llength $flops]}] [llength $flops]]
}
set ranked [lsort -integer -index 1 $ranked]

set share {}
set given 0
foreach entry $ranked {
    lassign $entry domain - count
    set chains_here [expr {max(1, round(double($count) * $chain_count / $flop_count))}]
    dict set share $domain $chains_here
    incr given $chains_here
}
while {$given != $chain_count} {
    set step [expr {$given > $chain_count ? -1 : 1}]
    set pick ""
    set best 0.0
    foreach entry $ranked {
        lassign $entry domain - count
        set chains_here [dict get $share $domain]
        if {$step < 0 && $chains_here == 1} continue
        set load [expr {double($count) / ($step < 0 ? $chains_here - 1 : $chains_here)}]
        if {$pick eq "" || ($step > 0 && $load > $best) || ($step < 0 && $load < $best)} {
            set pick $domain
            set best $load
        }
    }
    dict incr share $pick $step
    incr given $step
}

set chains {}
set chain_domains {}
foreach entry $ranked {
    set domain [lindex $entry 0]
    set flops [lsort -integer -index 0 [dict get $domains $domain]]
    set count [llength $flops]
    set stripes [dict get $share $domain]
    for {set stripe_index 0} {$stripe_index < $stripes} {incr stripe_index} {
        set first [expr {$stripe_index * $count / $stripes}]
        set last [expr {($stripe_index + 1) * $count / $stripes - 1}]
        set stripe [lrange $flops $first $last]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        set chain_flops [lmap entry [concat $up $down] { lindex $entry 2 }]

        # The last flop drives scan_out as well, so it should be one with few
        # loads and no synchronizer's first stage: the nearest such flop before
        # the end moves to the end.
        set index -1
        foreach load_limit {3 1000000} {
            for {set index [expr {[llength $chain_flops] - 1}]} {$index >= 0} {incr index -1} {
                set flop [lindex $chain_flops $index]
                if {[dict exists $first_stages $flop]} continue
                if {[llength [[[$flop findITerm QN] getNet] getITerms]] <= $load_limit} break
            }
            if {$index >= 0} break
        }
        if {$index < 0} { error "scan_stitch: no flop of domain $domain can end chain [llength $chains]" }
        set chain_flops [concat [lreplace $chain_flops $index $index] [list $flop]]
        lappend chains $chain_flops
        lappend chain_domains $domain
    }
}

# A level may fix the domain of some chains, since its constraints time those
# chains' ports against their own clock.
if {[info exists ::scan_chain_domains]} {
    dict for {chain domain} $::scan_chain_domains {
        if {[lindex $chain_domains $chain] ne $domain} {
            error "scan_stitch: chain $chain holds domain [lindex $chain_domains $chain], the constraints expect $domain"
        }
    }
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
    if {$old eq "NULL"} {
        $bterm connect $net
        return
    }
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
set record [open $::build_dir/scan_chains.tsv w]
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

foreach entry $ranked {
    lassign $entry domain - count
    puts "scan_stitch: domain $domain, $count flops in [dict get $share $domain] chains"
}
puts "scan_stitch: $flop_count flops in $chain_count chains, the longest $longest,\
    [dict size $first_stages] synchronizer first stages kept off the chain ends"
if {$longest > $max_chain_length} {
    error "scan_stitch: a chain of $longest flops, over the limit of $max_chain_length"
}
