#!/usr/bin/env tclsh

if {[llength $argv] != 6 || ![regexp {^\w+$} [lindex $argv 3]] || ![string is integer -strict [lindex $argv 4]]} {
    puts stderr "usage: delay_partition_pin.tcl NETLIST COPY INSTANCE PIN STAGES CELL"
    exit 2
}
lassign $argv source target instance pin stages cell

set channel [open $source]
set text [read $channel]
close $channel

# PIN OF THE PARTITION
set header "\\s[string map {. \\. [ \\[ ] \\]} $instance]\\s*\\("
if {[llength [regexp -all -inline $header $text]] != 1} {
    puts stderr "$source: no single instance $instance"
    exit 1
}
regexp -indices $header $text place
set start [lindex $place 1]
set end [string first ";" $text $start]
set ports [string range $text $start $end]
if {![regexp -indices "\\.$pin\\(\\s*(\\\\\\S+\\s|\[^\\s()\]+)\\s*\\)" $ports connection net]} {
    puts stderr "$source: $instance has no single-bit connection of $pin"
    exit 1
}
set driven_net [string trim [string range $ports {*}$net]]

# An escaped name ends at white space, so it keeps one before any bracket.
set reference [expr {[string index $driven_net 0] eq "\\" ? "$driven_net " : $driven_net}]

# DELAY CHAIN
# The chain goes in front of this one pin, so the other loads of the net keep
# their arrival.
set chain ""
set input $reference
for {set stage 0} {$stage < $stages} {incr stage} {
    append chain " wire delay_${pin}_$stage;\n"
    append chain " $cell delay_${pin}_buffer_$stage (.A($input), .Y(delay_${pin}_$stage));\n"
    set input delay_${pin}_$stage
}

set first [expr {$start + [lindex $connection 0]}]
set last [expr {$start + [lindex $connection 1]}]
set text [string replace $text $first $last ".$pin\($input\)"]
set module_end [string first "endmodule" $text $start]
if {$module_end < 0} {
    puts stderr "$source: no endmodule after $instance"
    exit 1
}
set text [string range $text 0 $module_end-1]$chain[string range $text $module_end end]

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "delay_partition_pin: $target has $instance/$pin behind $stages $cell after $driven_net"
