# ---------------------------------------------------------------------------
# regions.tcl : new cells join the region they were placed in
# ---------------------------------------------------------------------------

# Port, repair and clock buffers join no region when they are made, and the
# legalizer would push them out of every fence, far where fences surround
# them. Each one within margin um of a region joins it. One that the placer
# left over a partition joins the nearest region, where its net leaves the
# partition's edge.
proc adopt_into_regions {margin} {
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
