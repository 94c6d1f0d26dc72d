# ---------------------------------------------------------------------------
# regions.tcl : new cells join the region they were placed in
# ---------------------------------------------------------------------------

# Port, repair and clock buffers join no region when they are made, and the
# legalizer would push them out of every fence, far where fences surround
# them. Each one within margin um of a region joins it. One that the placer
# left over a partition joins the nearest region, where its net leaves the
# partition's edge. Strays from earlier rounds go back to their pins first.
proc adopt_into_regions {margin} {
    rehome_strays $::stray_limit
    set block [ord::get_db_block]
    set margin [expr {round($margin * [$block getDbUnitsPerMicron])}]
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend partitions [$inst getBBox] }
    }
    set adopted 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne ""} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set over_partition 0
        foreach area $partitions {
            if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
                set over_partition 1
            }
        }
        set nearest ""
        set nearest_distance 0
        foreach region [$block getRegions] {
            foreach area [$region getBoundaries] {
                set dx [expr {max([$area xMin] - $x, 0, $x - [$area xMax])}]
                set dy [expr {max([$area yMin] - $y, 0, $y - [$area yMax])}]
                set distance [expr {$dx + $dy}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $region
                    set nearest_distance $distance
                }
            }
        }
        if {$nearest ne "" && ($over_partition || $nearest_distance <= $margin)} {
            [lindex [$nearest getGroups] 0] addInst $inst
            incr adopted
        }
    }
    puts "cells that joined a region: $adopted"
}

# Synthesis leaves the gates without their module's name, so each one joins
# the region of the nearest register that its output reaches. Otherwise the
# placer spreads the register file's read multiplexer and the junction's
# logic along the spines, and their wires crowd the corner of the L. A
# region takes gates up to fill, a share of its area; the rest stay free.
proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}
}

proc cell_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight]}
}

proc region_area {region} {
    set area 0.0
    foreach box [$region getBoundaries] {
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    return $area
}

proc adopt_gates_into_regions {fill} {
    set block [ord::get_db_block]
    set room {}
    set frontier {}
    foreach region [$block getRegions] {
        set used 0.0
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            set used [expr {$used + [cell_area $inst]}]
            if {[is_register $inst]} { lappend frontier $inst }
        }
        dict set room [$region getName] [expr {$fill * [region_area $region] - $used}]
    }

    # breadth first from every register at once, against the signal
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set group [$inst getGroup]
            set region [[$group getRegion] getName]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} continue
                    set driver [$source getInst]
                    if {[[$driver getMaster] isBlock] || [is_register $driver]} continue
                    if {[$driver getGroup] ne "NULL"} continue
                    set area [cell_area $driver]
                    if {[dict get $room $region] < $area} continue
                    dict set room $region [expr {[dict get $room $region] - $area}]
                    $group addInst $driver
                    lappend next $driver
                }
            }
        }
        set frontier $next
    }

    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        set used 0.0
        foreach inst [$group getInsts] { set used [expr {$used + [cell_area $inst]}] }
        puts [format "region %-10s %5d cells, %4.1f%% full" [$region getName] [llength [$group getInsts]] \
            [expr {100.0 * $used / [region_area $region]}]]
    }
}

# A buffer that legalization pushed out of a full region can land a
# millimetre from every pin it joins. Each one farther than limit um from
# the box of its nets' other pins goes back to their middle, leaves its
# region, and joins the one it then lies in or nearest.
proc rehome_strays {limit} {
    set block [ord::get_db_block]
    set limit [expr {round($limit * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        # the clock's trunk buffers stand where the plan put them
        if {[$inst isDoNotTouch]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set box [$other getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            foreach port [$net getBTerms] {
                set box [$port getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {![llength $xs]} continue
        lassign [$inst getLocation] x y
        set dx [expr {max([tcl::mathfunc::min {*}$xs] - $x, 0, $x - [tcl::mathfunc::max {*}$xs])}]
        set dy [expr {max([tcl::mathfunc::min {*}$ys] - $y, 0, $y - [tcl::mathfunc::max {*}$ys])}]
        if {$dx + $dy <= $limit} continue
        set group [$inst getGroup]
        if {$group ne "NULL"} { $group removeInst $inst }
        $inst setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
            [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        incr moved
    }
    puts "stray buffers moved back to their pins: $moved"
    return $moved
}

# Cells placed by the flow at a point join the region that holds it, or the
# nearest one, so that legalization keeps them there.
proc join_region_at {insts x y} {
    set block [ord::get_db_block]
    set nearest ""
    set nearest_distance 0
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            set dx [expr {max([$area xMin] - $x, 0, $x - [$area xMax])}]
            set dy [expr {max([$area yMin] - $y, 0, $y - [$area yMax])}]
            if {$nearest eq "" || $dx + $dy < $nearest_distance} {
                set nearest $region
                set nearest_distance [expr {$dx + $dy}]
            }
        }
    }
    if {$nearest eq ""} return
    foreach inst $insts {
        if {[$inst getGroup] eq "NULL"} { [lindex [$nearest getGroups] 0] addInst $inst }
    }
    return [$nearest getName]
}
