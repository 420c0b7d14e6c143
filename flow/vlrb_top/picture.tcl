foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# A cell is drawn only where it spans a pixel, so the die is drawn at 0.15 um a
# pixel and scaled down afterwards. The supply grid would hide the cells.
save_image -resolution 0.15 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
