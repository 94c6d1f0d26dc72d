# ---------------------------------------------------------------------------
# spine.tcl : spine registers and port buffers placed at their pins
# ---------------------------------------------------------------------------

# The placer pulls a spine register towards the arm sum or the junction,
# up to 1.2 mm along the partition's edge, and the partition's port then
# drives that wire. Each register that meets a partition pin, directly or
# through buffers, is set beside its pin instead, so that the long wires
# start at a register and get repeaters from there.

proc is_plain_buffer {inst} {
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# The spine register behind a partition pin, or "" where none is: the
# driver of an input pin, or the only register load of an output pin.
proc spine_register {iterm prefix} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[$iterm isInputSignal]} {
            set next "NULL"
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} continue
                set inst [$other getInst]
                if {[string match $prefix [$inst getName]] && [is_register $inst]} { return $inst }
                if {[is_plain_buffer $inst]} { set next [[$inst findITerm A] getNet] }
            }
            set net $next
        } else {
            set loads {}
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} { lappend loads $other }
            }
            if {[llength $loads] != 1} { return "" }
            set inst [[lindex $loads 0] getInst]
            if {[string match $prefix [$inst getName]] && [is_register $inst]} { return $inst }
            if {![is_plain_buffer $inst]} { return "" }
            set net [[$inst findITerm X] getNet]
        }
    }
    return ""
}

# Rows by their bottom edge, sorted, since rows are cut around the
# partitions
proc index_rows {} {
    set ::row_segments {}
    foreach row [[ord::get_db_block] getRows] {
        dict lappend ::row_segments [[$row getBBox] yMin] $row
    }
    set ::row_lines [lsort -integer [dict keys $::row_segments]]
}

# The row line that holds y, offset by steps lines, or ""
proc row_line {y steps} {
    set index [expr {[lsearch -sorted -integer -bisect $::row_lines $y] + $steps}]
    if {$index < 0 || $index >= [llength $::row_lines]} { return "" }
    lindex $::row_lines $index
}

# The row of a line that starts nearest beyond x, or that holds x
proc row_from {line x} {
    set best ""
    foreach row [dict get $::row_segments $line] {
        set box [$row getBBox]
        if {[$box xMax] <= $x} continue
        if {$best eq "" || [$box xMin] < [[$best getBBox] xMin]} { set best $row }
    }
    return $best
}

proc snap_to_site {row x} {
    set origin [[$row getBBox] xMin]
    set site [[$row getSite] getWidth]
    expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}
}

# Places the registers of one partition. A partition with its pins on a
# vertical edge fills each row outward from the edge; one with its pins on
# the top edge fills rows upward from it, each register as near its pin as
# the row leaves room.
proc place_spine_registers_of {partition prefix} {
    set block [ord::get_db_block]
    set box [$partition getBBox]
    set vertical [expr {[$partition getOrient] in {R90 R270 MXR90 MYR90}}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

    set found {}
    foreach iterm [$partition getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set register [spine_register $iterm $prefix]
        if {$register eq "" || [dict exists $found [$register getName]]} continue
        set pin [$iterm getBBox]
        set along [expr {$vertical ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
        dict set found [$register getName] [list $register $along]
    }
    set order [lsort -integer -index 1 [dict values $found]]

    set placed 0
    set cursor {}
    foreach entry $order {
        lassign $entry register along
        set width [[$register getMaster] getWidth]
        set best ""
        for {set step -4} {$step <= 12} {incr step} {
            if {$vertical} {
                # rows within four of the pin, each filled from the edge outward
                if {$step > 4} break
                set y [row_line $along $step]
                if {$y eq ""} continue
                set row [row_from $y [$box xMax]]
                if {$row eq ""} continue
                set x [snap_to_site $row [expr {max([$box xMax], [[$row getBBox] xMin])}]]
                set cost [expr {abs($y + $row_height / 2 - $along)}]
            } else {
                # rows above the edge, each register at its pin or beside
                # the last one placed in that row
                if {$step < 0} continue
                set y [row_line [expr {[$box yMax] - 1}] [expr {$step + 1}]]
                if {$y eq ""} continue
                set row [row_from $y [expr {$along - $width}]]
                if {$row eq "" || [[$row getBBox] xMin] > $along} continue
                set x [snap_to_site $row [expr {max($along - $width / 2, [[$row getBBox] xMin])}]]
                set cost [expr {$y - [$box yMax]}]
            }
            if {[dict exists $cursor $y] && $x < [dict get $cursor $y]} { set x [dict get $cursor $y] }
            if {$x + $width > [[$row getBBox] xMax]} continue
            set cost [expr {$cost + abs($vertical ? $x - [$box xMax] : $x + $width / 2 - $along)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $x $y] }
        }
        if {$best eq ""} continue
        lassign $best cost row x y
        dict set cursor $y [expr {$x + $width}]
        $register setOrient [$row getOrient]
        $register setLocation $x $y
        $register setPlacementStatus FIRM
        # The placer fails on a region whose cells are all fixed, so held
        # registers leave their group until they are released.
        set group [$register getGroup]
        if {$group ne "NULL"} {
            dict set ::held_spine_registers [$register getName] [$group getName]
            $group removeInst $register
        }
        incr placed
    }
    return [list [dict size $found] $placed]
}

proc place_spine_registers {} {
    set block [ord::get_db_block]
    set ::held_spine_registers {}
    index_rows
    foreach index {0 1 2 3} {
        set partition [$block findInst u_slice$index]
        lassign [place_spine_registers_of $partition "u_spine$index.*"] found placed
        puts [format "spine registers of u_slice%d: %d at pins, %d placed" $index $found $placed]
        if {$found == 0 || $placed != $found} {
            stop_flow "u_slice$index: $placed of $found spine registers placed at their pins"
        }
    }
}

# The placer leaves a port's buffer wherever its loads pull it, up to
# 2.5 mm from the pin, and the port's outside driver then takes that wire.
# Each buffer that buffer_ports made is set at its pin instead: in the row
# nearest the pin, at the first free sites from the pin along the row.
proc place_port_buffers {} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set blocked {}
    set boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "FIRM"} { lappend boxes [$inst getBBox] }
    }
    foreach box $boxes { lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    set on_line {}
    set found 0
    set placed 0
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set buffer ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_plain_buffer $inst] && [regexp {^(input|output)[0-9]+$|_input[0-9]*$} [$inst getName]]} { set buffer $inst }
        }
        if {$buffer eq ""} continue
        incr found
        set pin [$port getBBox]
        set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set width [[$buffer getMaster] getWidth]
        set best ""
        foreach step {0 -1 1 -2 2 -3 3 -4 4} {
            set line [row_line $py $step]
            if {$line eq ""} continue
            foreach row [dict get $::row_segments $line] {
                set box [$row getBBox]
                set x [snap_to_site $row [expr {min(max($px - $width / 2, [$box xMin]), [$box xMax] - $width)}]]
                # first free place from the pin along the row, either way
                foreach direction {1 -1} {
                    set site [[$row getSite] getWidth]
                    for {set try $x} {$try >= [$box xMin] && $try + $width <= [$box xMax]} {incr try [expr {$direction * $site}]} {
                        if {abs($try - $x) > 200000} break
                        set free 1
                        if {![dict exists $on_line $line]} {
                            dict set on_line $line [lmap area $blocked {
                                expr {[lindex $area 1] < $line + $row_height && [lindex $area 3] > $line ? $area : [continue]}
                            }]
                        }
                        foreach area [dict get $on_line $line] {
                            lassign $area x0 y0 x1 y1
                            if {$try < $x1 && $try + $width > $x0 && $line < $y1 && $line + $row_height > $y0} { set free 0; break }
                        }
                        if {!$free} continue
                        set cost [expr {abs($try + $width / 2 - $px) + abs($line + $row_height / 2 - $py)}]
                        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $try $line] }
                        break
                    }
                }
            }
        }
        if {$best eq ""} continue
        lassign $best cost row x y
        dict lappend on_line $y [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        set group [$buffer getGroup]
        if {$group ne "NULL"} {
            dict set ::held_spine_registers [$buffer getName] [$group getName]
            $group removeInst $buffer
        } else {
            dict set ::held_spine_registers [$buffer getName] ""
        }
        incr placed
    }
    puts "port buffers: $found, $placed placed at their pins"
    if {$placed != $found} {
        stop_flow "$placed of $found port buffers placed at their pins"
    }
}

# Back to PLACED once the placer has worked round them, so that repair can
# size them
proc release_spine_registers {} {
    set block [ord::get_db_block]
    dict for {name group} $::held_spine_registers {
        set inst [$block findInst $name]
        $inst setPlacementStatus PLACED
        if {$group ne ""} { [$block findGroup $group] addInst $inst }
    }
}
