# Writes instance lists for the B0 change count into the folder given: a start of
# 100 cells, a trial with 5 changed (at the limit of 5%), one with 6 changed, and
# one with a line cut short.
set folder [lindex $::argv 0]
file mkdir $folder

proc write_list {file rows} {
    set channel [open $file w]
    foreach row $rows { puts $channel [join $row \t] }
    close $channel
}

set start {}
for {set index 0} {$index < 100} {incr index} {
    set kind [expr {$index < 10 ? "clock" : "logic"}]
    lappend start [list cell$index NAND2xp5_ASAP7_75t_R [expr {$index * 216}] 0 R0 $kind]
}
write_list $folder/start.tsv $start

# at the limit: two buffers added, one cell resized, two moved
set at_limit $start
lset at_limit 20 1 NAND2x1_ASAP7_75t_R
lset at_limit 21 2 270
lset at_limit 22 4 MX
lappend at_limit [list buffer0 BUFx4_ASAP7_75t_R 0 540 R0 buffer] [list buffer1 BUFx4_ASAP7_75t_R 0 810 R0 buffer]
write_list $folder/at_limit.tsv $at_limit

# one over: a clock buffer resized on top of the same changes
set over $at_limit
lset over 3 1 BUFx8_ASAP7_75t_R
write_list $folder/over_limit.tsv $over

# a line without its kind
set cut $at_limit
lset cut 30 [lrange [lindex $cut 30] 0 4]
write_list $folder/cut_line.tsv $cut
