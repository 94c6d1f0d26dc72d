# ---------------------------------------------------------------------------
# grid.tcl : power grid of the top on TopMetal1 and TopMetal2
# ---------------------------------------------------------------------------
set stage_input 1_floorplan
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# ===========================================================================
# Supply nets
# ===========================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
require_supplies_connected

# ===========================================================================
# Straps in step with the partitions' supply pins
# ===========================================================================
# The partitions carry their supply pins as TopMetal1 straps. The top's
# TopMetal1 straps take their width, period and positions from u_slice2, so
# that over the R0 partitions they lie on the pins. Its TopMetal2 straps do
# the same with u_slice0, on whose turned pins they lie; the partitions of
# one arm stand a whole number of periods apart (floorplan.tcl).
proc supply_pattern {name axis core_edge} {
    set block  [ord::get_db_block]
    set inst   [$block findInst $name]
    set master [$inst getMaster]
    set origin [$inst getBBox]
    set centres {}
    foreach net {VDD VSS} {
        foreach mpin [[$master findMTerm $net] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
                set centre [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
                set width  [um [expr {[$shape xMax] - [$shape xMin]}]]
                if {$axis eq "x"} {
                    set centre [expr {[um [$origin xMin]] + $centre}]
                } else {
                    set centre [expr {[um [$origin yMin]] + [um [$master getWidth]] - $centre}]
                }
                lappend centres [list $centre $net]
            }
        }
    }
    set centres [lsort -real -index 0 $centres]
    lassign [lindex $centres 0] first first_net
    lassign [lindex $centres 1] second second_net
    if {$first_net eq $second_net} {
        stop_flow "$name supply straps do not alternate between VDD and VSS"
    }
    set same_net [lsearch -all -inline -index 1 $centres $first_net]
    set period [expr {[lindex $same_net 1 0] - [lindex $same_net 0 0]}]
    # pdngen counts the offset from the core's edge to the first strap's centre
    set offset  [expr {fmod($first - $core_edge, $period)}]
    set spacing [expr {$second - $first - $width}]
    set starts  [expr {$first_net eq "VDD" ? "POWER" : "GROUND"}]
    set rounded [lmap value [list $width $period $offset $spacing] { expr {round($value * 1000) / 1000.0} }]
    return [linsert $rounded end $starts]
}

set core [$block getCoreArea]
lassign [supply_pattern u_slice2 x [um [$core xMin]]] vertical_width vertical_period vertical_offset vertical_spacing vertical_starts
lassign [supply_pattern u_slice0 y [um [$core yMin]]] horizontal_width horizontal_period horizontal_offset horizontal_spacing horizontal_starts
if {$horizontal_width > 5.0 && $horizontal_spacing < $topmetal2_spacing} {
    stop_flow "TopMetal2 straps of $horizontal_width um would stand $horizontal_spacing um apart"
}

# ===========================================================================
# Core grid
# ===========================================================================
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_width -pitch $vertical_period \
    -offset $vertical_offset -spacing $vertical_spacing -starts_with $vertical_starts
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_width -pitch $horizontal_period \
    -offset $horizontal_offset -spacing $horizontal_spacing -starts_with $horizontal_starts
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ===========================================================================
# Partitions
# ===========================================================================
# The partitions bring their own straps; the top only adds vias from its
# TopMetal2 straps down to their TopMetal1 pins.
define_pdn_grid -name partitions -macro -cells {^tlc_slice$} -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}
require_supplies_connected
require_topmetal2_spacing

save_stage 2_grid
