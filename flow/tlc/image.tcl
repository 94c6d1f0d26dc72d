# ---------------------------------------------------------------------------
# image.tcl : layout picture of a saved stage of the top
# ---------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $::env(TLC_SLICE_LEF)
read_def $::env(TLC_DEF)

# cells, blocks and blockages; the grid would cover them
set resolution [expr {[info exists ::env(TLC_IMAGE_RES)] ? $::env(TLC_IMAGE_RES) : 1.5}]
save_image -resolution $resolution \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Misc/Regions false} \
    $::env(TLC_IMAGE)
