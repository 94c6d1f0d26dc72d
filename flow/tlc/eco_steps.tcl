# ---------------------------------------------------------------------------
# eco_steps.tcl : repair steps of the ECO stages on the routed top
# ---------------------------------------------------------------------------

proc pin_middle {iterms} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / [llength $iterms] / $micron}] [expr {$y / [llength $iterms] / $micron}]
}

# Loads in groups: the first load left and every other within radius um
# of it form a group, until none is left.
proc load_clusters {loads radius} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set left {}
    foreach iterm $loads {
        lassign [pin_middle [list $iterm]] x y
        lappend left [list $iterm $x $y]
    }
    set clusters {}
    while {[llength $left]} {
        lassign [lindex $left 0] - seed_x seed_y
        set cluster {}
        set rest {}
        foreach item $left {
            lassign $item iterm x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
                lappend cluster $iterm
            } else {
                lappend rest $item
            }
        }
        lappend clusters $cluster
        set left $rest
    }
    return $clusters
}

# Buffers and inverters of drive 1 or 2 whose output edge is slower than
# the ECO's slew limit, on paths within its slack limit, take drive 4.
proc upsize_weak_drivers {} {
    global eco_path_count eco_slack_limit eco_slew_limit eco_upsize
    functional_setup {
        with_output_to_variable paths {
            report_checks -path_delay max -group_path_count $eco_path_count -endpoint_path_count 1 \
                -slack_max $eco_slack_limit -fields {slew} -digits 3
        }
    }
    array set upsize $eco_upsize
    set resized {}
    foreach line [split $paths "\n"] {
        if {![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+([^/ ]+)/\S+\s+\((\S+)\)} $line -> slew instance master]} {
            continue
        }
        if {$slew <= $eco_slew_limit || ![info exists upsize($master)] || [lsearch -exact $resized $instance] >= 0} {
            continue
        }
        lappend resized $instance
        replace_cell $instance $upsize($master)
        puts "ECO: $instance $master to $upsize($master), output slew $slew ns"
    }
    return $resized
}

# The data transition limit of the flow's speed grade, times the ECO's share
set ::eco_grades [file join [file dirname [info script]] .. .. constraints grades.tcl]

proc eco_transition_limit {} {
    global eco_transition_share
    set constraints [open $::env(TLC_SDC)]
    set found [regexp {\nset tlc_grade (\S+)} [read $constraints] -> tlc_grade]
    close $constraints
    if {!$found} {
        stop_flow "no speed grade in $::env(TLC_SDC)"
    }
    source $::eco_grades
    expr {$eco_transition_share * $data_edge}
}

# Drivers whose edge at a load exceeds limit take the next drive strength,
# or a repeater; the names of resized and added cells go to the lists. The
# nets are every net, or the names given.
proc repair_edges {limit resized_name buffered_name {net_names ""}} {
    global eco_cluster_radius
    upvar 1 $resized_name resized $buffered_name buffered
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    # Four passes, since a larger driver loads the net before it. A driver at
    # its largest size, or a partition's port, gets a buffer halfway to its
    # loads instead.
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changed 0
        if {$net_names eq ""} {
            set nets [$block getNets]
        } else {
            set nets [lmap name $net_names { $block findNet $name }]
        }
        foreach net $nets {
            if {[$net getSigType] ne "SIGNAL"} continue
            set driver ""
            set loads {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                    continue
                }
                lappend loads $iterm
                set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                if {$pin eq ""} continue
                set slew [get_property $pin slew_max]
                if {$slew ne "" && $slew > $worst} { set worst $slew }
            }
            if {![llength $loads] || $worst <= $limit} continue
            # an input port whose buffer repair took out gets one at the pin
            if {$driver eq "" && [llength [$net getBTerms]] == 1} {
                set port [lindex [$net getBTerms] 0]
                if {[$port getIoType] ne "INPUT"} continue
                set box [$port getBBox]
                set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
                lappend buffered [get_full_name [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
                    -location $location -buffer_name eco_port_buffer -net_name eco_port_net]]
                puts [format "ECO: buffer at port %s, edge %.3f ns" [$port getName] $worst]
                incr changed
                continue
            }
            if {$driver eq ""} continue
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set larger ""
            if {![[$inst getMaster] isBlock] && [regexp {^(.*_)([0-9]+)$} $master -> family size]} {
                foreach candidate {2 4 8 16} {
                    if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
                        set larger $family$candidate
                        break
                    }
                }
            }
            if {$larger ne ""} {
                unset_dont_touch [get_cells [$inst getName]]
                replace_cell [$inst getName] $larger
                lappend resized [$inst getName]
                puts [format "ECO: %s %s to %s, edge %.3f ns" [$inst getName] $master $larger $worst]
            } else {
                # Loads that lie apart get a repeater each, halfway from the
                # driver to them; a repeater at the middle of spread loads
                # would see the same wires again.
                lassign [pin_middle [list $driver]] x0 y0
                foreach cluster [load_clusters $loads $eco_cluster_radius] {
                    lassign [pin_middle $cluster] x1 y1
                    set location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                    set pins [get_pins [lmap iterm $cluster { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
                    # Tree buffers are held only against sizing for area; a
                    # repeater may still drive them.
                    set held [lmap iterm $cluster { expr {[[$iterm getInst] isDoNotTouch] ? [$iterm getInst] : [continue]} }]
                    foreach load $held { $load setDoNotTouch 0 }
                    lappend buffered [get_full_name [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
                        -location $location -buffer_name eco_repeater -net_name eco_repeater_net]]
                    foreach load $held { $load setDoNotTouch 1 }
                }
                puts [format "ECO: repeater on %s after %s for %d groups of loads, edge %.3f ns" \
                    [$net getName] [$inst getName] [llength [load_clusters $loads $eco_cluster_radius]] $worst]
            }
            incr changed
        }
        puts "ECO pass $pass: $changed nets"
        if {!$changed} break
    }
}
