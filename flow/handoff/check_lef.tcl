# -----------------------------------------------------------------------------
# check_lef.tcl : pins, supplies and obstructions of the top's abstract
# -----------------------------------------------------------------------------

namespace eval handoff {
    variable lef    $::env(LEF_FILE)
    variable report $::env(LEF_REPORT)
    variable supply_layer TopMetal2
    variable tolerance 1.0
}

proc fail {message} {
    puts "LEF FAIL: $message"
    exit 1
}

foreach input [list $::env(LEF_DB) $handoff::lef] {
    if {![file exists $input]} { fail "missing $input" }
}
read_db $::env(LEF_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ===========================================================================
# Abstract as written
# ===========================================================================
set pins {}
set obstructions {}
set pin ""
set in_obs 0
set layer ""
set file [open $handoff::lef]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
        set size [list $width $height]
    } elseif {[regexp {^  PIN\s+(\S+)} $line -> pin]} {
        dict set pins $pin use SIGNAL
        dict set pins $pin rects {}
    } elseif {$pin ne "" && [regexp "^  END\\s+\\S+" $line]} {
        set pin ""
    } elseif {[regexp {^  OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^  END\s*$} $line]} {
        set in_obs 0
    } elseif {[regexp {^\s+USE\s+(\S+)\s*;} $line -> use] && $pin ne ""} {
        dict set pins $pin use $use
    } elseif {[regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
        if {$pin ne ""} {
            dict with pins $pin { lappend rects [list $layer $x0 $y0 $x1 $y1] }
        } elseif {$in_obs} {
            dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
        } else {
            fail "shape outside a pin or the obstructions: $line"
        }
    } elseif {[regexp {^\s+(POLYGON|VIA)\M} $line]} {
        fail "unparsed shape: $line"
    }
}
close $file
if {![info exists size]} { fail "$handoff::lef has no SIZE" }
lassign $size die_width die_height

# ===========================================================================
# Expected from the database
# ===========================================================================
set die [$block getDieArea]
set die_dbu [list [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
if {abs($die_width - [lindex $die_dbu 0]) > 0.01 || abs($die_height - [lindex $die_dbu 1]) > 0.01} {
    fail "SIZE $size against the die $die_dbu"
}

# The notch is the blockage on every layer at the die's upper right corner.
set notch_x $die_width
set notch_y $die_height
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
    set notch_x [expr {min($notch_x, double([$box xMin]) / $dbu)}]
    set notch_y [expr {min($notch_y, double([$box yMin]) / $dbu)}]
}

set supply_expected {}
set layers_expected {}
foreach port [$block getBTerms] {
    set name [$port getName]
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            set box_layer [[$box getTechLayer] getName]
            dict set layers_expected $name $box_layer 1
            if {[$port getSigType] in {POWER GROUND} && $box_layer eq $handoff::supply_layer} {
                dict incr supply_expected $name
            }
        }
    }
}

# ===========================================================================
# Pins: every port, on its layer, at an edge
# ===========================================================================
proc edge_of {x0 y0 x1 y1} {
    upvar die_width width die_height height notch_x nx notch_y ny
    set tolerance $handoff::tolerance
    if {$x0 <= $tolerance} { return left }
    if {$x1 >= $width - $tolerance} { return right }
    if {$y0 <= $tolerance} { return bottom }
    if {$y1 >= $height - $tolerance} { return top }
    if {abs($x1 - $nx) <= $tolerance && $y0 >= $ny} { return "notch, vertical" }
    if {abs($y1 - $ny) <= $tolerance && $x0 >= $nx} { return "notch, horizontal" }
    return ""
}

if {[lsort [dict keys $pins]] ne [lsort [dict keys $layers_expected]]} {
    set missing [lmap name [dict keys $layers_expected] { expr {[dict exists $pins $name] ? [continue] : $name} }]
    set extra [lmap name [dict keys $pins] { expr {[dict exists $layers_expected $name] ? [continue] : $name} }]
    fail "pins differ from the ports: missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}"
}

set by_edge {}
set supplies {}
dict for {name pin} $pins {
    set rects [dict get $pin rects]
    if {![llength $rects]} { fail "pin $name has no shape" }
    if {[dict get $pin use] in {POWER GROUND}} {
        foreach rect $rects { dict incr supplies "$name [lindex $rect 0]" }
        continue
    }
    foreach rect $rects {
        set rect_layer [lindex $rect 0]
        if {![dict exists $layers_expected $name $rect_layer]} {
            fail "pin $name is on $rect_layer, the database has [dict keys [dict get $layers_expected $name]]"
        }
        set edge [edge_of {*}[lrange $rect 1 end]]
        if {$edge eq ""} { fail "pin $name at {[lrange $rect 1 end]} is on no edge" }
        dict incr by_edge "$edge|$rect_layer"
    }
}

dict for {name count} $supply_expected {
    set found [expr {[dict exists $supplies "$name $handoff::supply_layer"] ? [dict get $supplies "$name $handoff::supply_layer"] : 0}]
    if {$found != $count} { fail "$name has $found $handoff::supply_layer shapes in the abstract, the database $count" }
}
if {![dict size $supply_expected]} { fail "the database has no supply pin on $handoff::supply_layer" }

# Obstructions on every layer that a pin uses, at least
set pin_layers [lsort -unique [lmap key [dict keys $by_edge] { lindex [split $key |] 1 }]]
foreach pin_layer $pin_layers {
    if {![dict exists $obstructions $pin_layer]} { fail "no obstruction on $pin_layer, which holds pins" }
}

# ===========================================================================
# Report
# ===========================================================================
set out [open $handoff::report w]
puts $out [format "abstract %s, %s x %s um, notch from x %.2f and y %.2f um" \
    [file tail $handoff::lef] $die_width $die_height $notch_x $notch_y]
puts $out ""
puts $out [format "%-18s %-10s %5s" edge layer pins]
foreach key [lsort [dict keys $by_edge]] {
    lassign [split $key |] edge pin_layer
    puts $out [format "%-18s %-10s %5d" $edge $pin_layer [dict get $by_edge $key]]
}
puts $out ""
puts $out [format "%-18s %-10s %5s" supply layer shapes]
foreach key [lsort [dict keys $supplies]] {
    puts $out [format "%-18s %-10s %5d" {*}$key [dict get $supplies $key]]
}
puts $out ""
puts $out [format "%-18s %5s" obstruction rects]
dict for {obstruction_layer rects} $obstructions {
    puts $out [format "%-18s %5d" $obstruction_layer [llength $rects]]
}
close $out
puts [exec cat $handoff::report]
set signal_count [expr {[dict size $pins] - [dict size $supply_expected]}]
puts "LEF PASS: $signal_count signal pins on their edges and layers, [dict size $supply_expected] supply pins on $handoff::supply_layer"
