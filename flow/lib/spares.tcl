# -----------------------------------------------------------------------------
# spares.tcl : spare cell groups for metal-only changes
# -----------------------------------------------------------------------------

# Register locations in dbu of every register whose name matches one of the
# patterns.
proc spare_register_locations {patterns} {
    set locations {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL"} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set box [$inst getBBox]
                lappend locations [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                break
            }
        }
    }
    return $locations
}

# Sites that leave every location within radius um of one. Locations are
# taken in bands of the radius's height, and each site that a new location
# needs stands at the middle of the uncovered locations around it, so that
# it lies among the registers and reaches ahead of the sweep.
proc spare_sites {locations radius} {
    set block [ord::get_db_block]
    set reach [expr {$radius * [$block getDbUnitsPerMicron]}]
    set band [expr {max(1, int($reach))}]
    set order [lsort -command [list apply {{band a b} {
        set row_a [expr {[lindex $a 1] / $band}]
        set row_b [expr {[lindex $b 1] / $band}]
        if {$row_a != $row_b} { return [expr {$row_a < $row_b ? -1 : 1}] }
        expr {[lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0])}
    }} $band] $locations]

    set open $order
    set sites {}
    while {[llength $open]} {
        lassign [lindex $open 0] seed_x seed_y
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point $open {
            lassign $point x y
            if {hypot($x - $seed_x, $y - $seed_y) <= $reach} {
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        set site_x [expr {round($sum_x / $count)}]
        set site_y [expr {round($sum_y / $count)}]
        if {hypot($site_x - $seed_x, $site_y - $seed_y) > $reach} {
            set site_x $seed_x
            set site_y $seed_y
        }
        lappend sites [list $site_x $site_y]
        set left {}
        foreach point $open {
            lassign $point x y
            if {hypot($x - $site_x, $y - $site_y) > $reach} { lappend left $point }
        }
        set open $left
    }
    return $sites
}

# One group of spare cells around x y (dbu), named ${name}_KIND_N. Kinds are
# pairs of a master and a count. Inputs are tied low by tie cells of the
# group, at most tie_fanout pins each, and outputs stay open. A flop's clock
# pin joins clock_net, so that using it changes no clock tree; its data and
# reset are tied, and it is in no scan chain. Returns the new instances.
proc spare_group {name kinds x y clock_net tie_cell tie_fanout} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set cells {}
    foreach kind $kinds {
        lassign $kind master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spare kind $master_name is not in the library" }
        regsub {^sg13g2_} $master_name {} short
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block $master ${name}_${short}_$index]
        }
    }

    # inputs to tie, and the flops' clocks
    set tied {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                lappend tied $iterm
            }
        }
    }
    set ties {}
    set tie_master [$db findMaster [lindex $tie_cell 0]]
    for {set first 0} {$first < [llength $tied]} {incr first $tie_fanout} {
        set index [llength $ties]
        set tie [odb::dbInst_create $block $tie_master ${name}_tie_$index]
        set net [odb::dbNet_create $block ${name}_tie_${index}_net]
        [$tie findITerm [lindex $tie_cell 1]] connect $net
        foreach iterm [lrange $tied $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        lappend ties $tie
    }

    # side by side on two rows about the site, for the legalizer to settle
    set group [concat $cells $ties]
    set width 0
    foreach inst $group { incr width [[$inst getMaster] getWidth] }
    set row_width [expr {$width / 2}]
    set height [[[lindex $group 0] getMaster] getHeight]
    set left [expr {$x - $row_width / 2}]
    set cursor $left
    set row 0
    foreach inst $group {
        if {$cursor - $left > $row_width && $row == 0} {
            set cursor $left
            set row 1
        }
        $inst setLocation $cursor [expr {$y - $height + $row * $height}]
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }

    # Repair, resizing and removal leave the gates and ties alone. Flops
    # stay free, since the clock tree builder stops at a held cell on its
    # net.
    foreach inst $group {
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} { $inst setDoNotTouch 1 }
    }
    return $group
}

# Every spare, by its name prefix
proc spare_cells {prefix} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${prefix}* [$inst getName]]} { lappend cells $inst }
    }
    return $cells
}

# After legalization the spares stay where they are, through repair, the
# clock tree, routing and fill, and the flops are held too once the clock
# tree is built.
proc fix_spares {prefix {flops 0}} {
    set fixed 0
    foreach inst [spare_cells $prefix] {
        $inst setPlacementStatus FIRM
        if {$flops} { $inst setDoNotTouch 1 }
        incr fixed
    }
    puts "spare cells held in place: $fixed"
}

# Counts and area of the spares by kind
proc report_spares {prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create]
    set area 0.0
    foreach inst [spare_cells $prefix] {
        set master [$inst getMaster]
        dict incr counts [$master getName]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    foreach kind [lsort [dict keys $counts]] {
        puts [format "spare %-18s %5d" $kind [dict get $counts $kind]]
    }
    puts [format "spare area %.1f um2" $area]
}
