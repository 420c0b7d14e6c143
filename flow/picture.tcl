foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells, so it is left out of the picture.
save_image -width 700 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
