# ---------------------------------------------------------------------------
# eco_route.tcl : upsizing ECO on the routed top
# ---------------------------------------------------------------------------
set stage_input 7_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1
if {[read_constraints]} {
    stop_flow "constraints matched nothing"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_steps.tcl]

read_extraction 8_eco_before
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" [functional_setup { sta::worst_slack -max }] [sta::worst_slack -min]]

# ===========================================================================
# Weak drivers on near-critical paths
# ===========================================================================
# Flat timing of both levels sees paths out of a partition up to 0.38 ns worse
# than the top timed alone, so every buffer or inverter of drive 1 or 2 whose
# output edge is slower than the limit on a path within the slack limit gets
# drive 4.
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

# ===========================================================================
# Edges over the transition limit
# ===========================================================================
# Sign-off reads edges up to 1.3 times those of the flow's extraction, so
# every driver whose edge at a load exceeds the ECO's share of the limit
# takes the next drive strength of its cell.
set block [ord::get_db_block]
set constraints [open [file join [file dirname [info script]] .. .. constraints tlc tlc.sdc]]
if {![regexp {\nset_max_transition ([0-9.]+) \[current_design\]} [read $constraints] -> transition_limit]} {
    stop_flow "no data transition limit in the constraints"
}
close $constraints
set limit [expr {$eco_transition_share * $transition_limit}]
set micron [$block getDbUnitsPerMicron]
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

# New nets carry no extracted wire until they are routed, so the passes
# repeat on a fresh extraction after each incremental route.
set buffered [buffer_bare_inputs sg13g2_buf_4]
set changes_before 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    # Four passes, since a larger driver loads the net before it. A driver at
    # its largest size, or a partition's port, gets a buffer halfway to its
    # loads instead.
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changed 0
        foreach net [$block getNets] {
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
                    lappend buffered [get_full_name [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
                        -location $location -buffer_name eco_repeater -net_name eco_repeater_net]]
                }
                puts [format "ECO: repeater on %s after %s for %d groups of loads, edge %.3f ns" \
                    [$net getName] [$inst getName] [llength [load_clusters $loads $eco_cluster_radius]] $worst]
            }
            incr changed
        }
        puts "ECO pass $pass: $changed nets"
        if {!$changed} break
    }
    puts "ECO: [llength $resized] drivers upsized, [llength $buffered] repeaters added"

    # Legal placement and incremental routing
    # With nothing changed the routed database passes through unchanged.
    if {[llength $resized] + [llength $buffered] == $changes_before} break
    remove_fillers
    global_route -start_incremental
    adopt_into_regions $region_adopt_margin
    detailed_placement
    global_route -end_incremental
    route_in_detail
    repair_antennas_routed
    filler_placement $fill_cells
    global_connect
    read_extraction 8_eco_round$round
    set changes_before [expr {[llength $resized] + [llength $buffered]}]
}

# ===========================================================================
# Checks
# ===========================================================================
check_placement -verbose
require_legal_blocks
require_supplies_connected
require_topmetal2_spacing
check_antennas -report_file $build/8_eco.antenna.rpt
check_clock_fanout $clock_leaf_size
check_scan_enable scan_en $clock_leaf_size
rename_port_shadow_nets

save_stage 8_eco
write_verilog -remove_cells $fill_cells $build/8_eco.v

read_extraction 8_eco
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
