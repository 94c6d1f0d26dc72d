# -----------------------------------------------------------------------------
# image.tcl : layout picture of a saved DEF
# -----------------------------------------------------------------------------
# Environment: IMAGE_LEFS (technology first), IMAGE_DEF, IMAGE_PNG, IMAGE_RES
# (um per pixel).
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and blockages; the grid would hide them
save_image -resolution $::env(IMAGE_RES) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE_PNG)
