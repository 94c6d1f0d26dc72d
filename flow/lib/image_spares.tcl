# -----------------------------------------------------------------------------
# image_spares.tcl : where a level's spare cells stand
# -----------------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set spares [lmap inst [$block getInsts] {
    expr {[string match $::env(IMAGE_CELLS) [$inst getName]] ? $inst : [continue]}
}]
if {![llength $spares]} { error "no cell matches $::env(IMAGE_CELLS) in $::env(IMAGE_DEF)" }

# the spares drawn over the rest, the whole die
gui::clear_highlights -1
foreach inst $spares { gui::highlight_inst [$inst getName] 0 }
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($micron)} }]
save_image -area $area -resolution $::env(IMAGE_RES) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(IMAGE_PNG)
