# -----------------------------------------------------------------------------
# image.tcl : layout picture of the routed partition
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(DEF)

# Signal wires over the cells; the supply grid and fill would hide them.
save_image -resolution $::env(RESOLUTION) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(IMAGE)
