foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A part of the die, given in microns as x0 y0 x1 y1, drawn without the
# supply grid.
set area $::env(PICTURE_AREA)
lassign $area x0 y0 x1 y1
set resolution [expr {double($x1 - $x0) / $::env(PICTURE_WIDTH)}]
puts [format "picture: %.1f by %.1f um at %.3f um a pixel" [expr {$x1 - $x0}] [expr {$y1 - $y0}] $resolution]
save_image -area $area -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
