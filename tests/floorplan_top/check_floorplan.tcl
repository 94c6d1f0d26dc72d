# ---------------------------------------------------------------------------
# check_floorplan.tcl : top floorplan held to its targets
# ---------------------------------------------------------------------------
# openroad -no_init -exit tests/floorplan_top/check_floorplan.tcl, with
# TLC_DEF (a saved stage of the top) and TLC_SLICE_LEF in the environment.
set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/tlc/settings.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
read_lef $::env(TLC_SLICE_LEF)
read_def $::env(TLC_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tolerance [expr {round(2.0 * $dbu)}]

set passed 0
set failed 0
proc result {ok text} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $text"
    } else {
        incr failed
        puts "FAIL  $text"
    }
}
proc um {value} { format %.2f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# ===========================================================================
# Partitions: orientation and arm
# ===========================================================================
set plan {u_slice0 R270 u_slice1 R270 u_slice2 R0 u_slice3 R0}
set missing 0
foreach {name orient} $plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        result 0 "$name is placed"
        set missing 1
        continue
    }
    set box($name) [$inst getBBox]
    result [expr {[$inst getOrient] eq $orient}] "$name is $orient (found [$inst getOrient])"
}
if {$missing} {
    puts "floorplan check: $passed passed, $failed failed"
    exit 1
}

# The short arm is the column at the left edge, the long arm the row at the
# bottom edge; u_slice0 and u_slice2 stand nearer the corner.
set left   [$die xMin]
set bottom [$die yMin]
set margin [expr {round(($core_margin + 5.0) * $dbu)}]
foreach name {u_slice0 u_slice1} {
    result [expr {[$box($name) xMin] - $left <= $margin}] "$name stands in the short arm at the left edge"
}
foreach name {u_slice2 u_slice3} {
    result [expr {[$box($name) yMin] - $bottom <= $margin}] "$name stands in the long arm at the bottom edge"
}
result [expr {[$box(u_slice0) yMax] <= [$box(u_slice1) yMin]}] "u_slice0 stands below u_slice1, at the corner"
result [expr {[$box(u_slice2) xMax] <= [$box(u_slice3) xMin]}] "u_slice2 stands left of u_slice3, at the corner"

# ===========================================================================
# Plain channels
# ===========================================================================
set limit [expr {round($channel_limit * $dbu)}]
set short_channel [expr {[$box(u_slice1) yMin] - [$box(u_slice0) yMax]}]
set long_channel  [expr {[$box(u_slice3) xMin] - [$box(u_slice2) xMax]}]
result [expr {$short_channel >= 0 && $short_channel <= $limit}] "channel u_slice0 to u_slice1 is [um $short_channel] um, at most $channel_limit"
result [expr {$long_channel >= 0 && $long_channel <= $limit}] "channel u_slice2 to u_slice3 is [um $long_channel] um, at most $channel_limit"

# ===========================================================================
# Notch
# ===========================================================================
# The notch starts one spine width beyond each arm's pin edge and reaches the
# die's top and right edges.
set notch_x [expr {max([$box(u_slice0) xMax], [$box(u_slice1) xMax]) + round($spine_width * $dbu)}]
set notch_y [expr {max([$box(u_slice2) yMax], [$box(u_slice3) yMax]) + round($spine_width * $dbu)}]
set notch [list $notch_x $notch_y [$die xMax] [$die yMax]]
proc covers {box area tolerance} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMin] <= $x0 + $tolerance && [$box yMin] <= $y0 + $tolerance &&
          [$box xMax] >= $x1 - $tolerance && [$box yMax] >= $y1 - $tolerance}
}
set hard 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [covers [$blockage getBBox] $notch $tolerance]} { set hard 1 }
}
result $hard "hard placement blockage over the notch from ([um $notch_x], [um $notch_y])"
set uncovered {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    set found 0
    foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[$shape getTechLayer] eq $layer && [covers $shape $notch $tolerance]} { set found 1 }
    }
    if {!$found} { lappend uncovered [$layer getName] }
}
result [expr {[llength $uncovered] == 0}] "routing blockage over the notch on every layer (missing: $uncovered)"

set rows_in_notch 0
foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $notch_x && [$area yMax] > $notch_y} { incr rows_in_notch }
}
result [expr {$rows_in_notch == 0}] "no placement rows in the notch ($rows_in_notch found)"

# ===========================================================================
# Pins
# ===========================================================================
# Edge of each group: raw samples on the notch edges within reach of the
# inner corner, cleaned samples on the right edge of the long arm, all other
# ports on the left edge beside the control corner.
set reach [expr {round(($raw_length + $spine_width) * $dbu)}]
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend wrong "$name (no pin)"
        continue
    }
    incr count
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set layer [[$shape getTechLayer] getName]
            if {[regexp {^raw_} $name]} {
                set on_vertical [expr {abs($x1 - $notch_x) <= $tolerance && $y0 >= $notch_y - $tolerance && $y1 <= $notch_y + $reach}]
                set on_horizontal [expr {abs($y1 - $notch_y) <= $tolerance && $x0 >= $notch_x - $tolerance && $x1 <= $notch_x + $reach}]
                set ok [expr {$on_vertical || $on_horizontal}]
            } elseif {[regexp {^clean_} $name]} {
                set ok [expr {$x1 == [$die xMax] && $y1 <= $notch_y}]
            } else {
                set ok [expr {$x0 == [$die xMin] && $y1 <= [$box(u_slice0) yMin]}]
            }
            if {!$ok} { lappend wrong "$name on $layer at ([um $x0], [um $y0])" }
        }
    }
}
result [expr {[llength $wrong] == 0}] "$count ports on their edges ([llength $wrong] misplaced: [lrange $wrong 0 4])"

# ===========================================================================
# Routing layers
# ===========================================================================
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
set setting_level [[$tech findLayer $routing_layer_max] getRoutingLevel]
result [expr {$setting_level <= $top_level}] "flow routes up to $routing_layer_max, at most TopMetal1"

set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high_pins [$bterm getName] }
        }
    }
}
result [expr {[llength $high_pins] == 0}] "no signal pin above TopMetal1 ([llength $high_pins] found)"

# Signal wires, where the stage has any, stay at or below TopMetal1.
set high_wires 0
set def [open $::env(TLC_DEF)]
set in_nets 0
while {[gets $def line] >= 0} {
    if {[string match "NETS *" $line]} { set in_nets 1 }
    if {[string match "END NETS*" $line]} { set in_nets 0 }
    if {$in_nets && [regexp {\mTopMetal2\M} $line]} { incr high_wires }
}
close $def
result [expr {$high_wires == 0}] "no signal wire above TopMetal1 ($high_wires found)"

puts "floorplan check: $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
