# ---------------------------------------------------------------------------
# image_eco.tcl : the spares and sources that a metal-only ECO used
# ---------------------------------------------------------------------------
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $::env(TLC_SLICE_LEF)
read_def $::env(TLC_DEF)

# Used spares drive a net; the revision sources are shown whole.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_reg_file.u_revision.* $name]} {
        lappend cells $inst
        continue
    }
    if {![string match spare_* $name] || [string match *_tie_* $name]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend cells $inst }
    }
}
if {![llength $cells]} { error "no used spare in $::env(TLC_DEF)" }
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {40 * $micron}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
    expr {$value / double($micron)}
}]

# the used cells drawn over the rest
gui::clear_highlights -1
foreach inst $cells { gui::highlight_inst [$inst getName] 0 }
save_image -area $area -resolution 0.8 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Misc/Instances/Pins false} \
    $::env(TLC_IMAGE)
