foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A cell is drawn only where it spans about a pixel, which fails above some
# 0.25 um a pixel. A die too wide for that at the asked width is drawn finer and
# scaled down to the width afterwards.
set width $::env(PICTURE_WIDTH)
set finest 0.2
set die [[ord::get_db_block] getDieArea]
set microns [expr {double([$die dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set resolution [expr {min($microns / $width, $finest)}]
puts [format "picture: %.1f um wide at %.3f um a pixel for %d pixels" $microns $resolution $width]

# The supply grid would hide the cells, so it is left out of the picture.
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
