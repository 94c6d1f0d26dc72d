# ---------------------------------------------------------------------------
# checks.tcl : stop conditions common to the stages of the top
# ---------------------------------------------------------------------------

# Runs a script that reads constraints and counts the warnings of commands
# or object queries that matched nothing.
proc count_constraint_warnings {script} {
    with_output_to_variable text { uplevel 1 $script }
    puts -nonewline $text
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing|matches nothing|is empty} $line]} {
            incr count
        }
    }
    return $count
}

# Stops the run with a message.
proc stop_flow {message} {
    puts "FLOW STOP: $message"
    exit 1
}

# Untimed endpoints, ports without delays and unclocked registers.
proc require_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
        -multiple_clock -loops -generated_clocks > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set gaps 0
    set heading ""
    foreach line $lines {
        if {[string match "Warning:*" $line]} {
            set heading [string trim $line]
        } elseif {[string trim $line] ne ""} {
            incr gaps
            if {$gaps <= 10} { puts "unconstrained: [string trim $line] ($heading)" }
        }
    }
    if {$gaps} {
        stop_flow "$gaps gap(s) in the constraints, see $report"
    }
}

# Every supply pin of every instance sits on a supply net.
proc require_supplies_connected {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
                incr open
                if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
            }
        }
    }
    if {$open} {
        stop_flow "$open supply pin(s) on no net"
    }
}

# Blocks inside the core, on the manufacturing grid, fixed and apart.
proc require_legal_blocks {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set blocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop_flow "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            stop_flow "$name is off the manufacturing grid"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop_flow "$name is not fixed ([$inst getPlacementStatus])"
        }
        foreach {other other_box} $blocks {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stop_flow "$name overlaps $other"
            }
        }
        lappend blocks $name $box
    }
}

# TopMetal2 lines wider than 5 um keep 5 um to any line that runs beside
# them for more than 50 um (the kit's TM2.bR).
proc require_topmetal2_spacing {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set shapes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
                lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wide [expr {5 * $dbu}]
    set run  [expr {50 * $dbu}]
    set violations 0
    foreach first $shapes {
        lassign $first ax0 ay0 ax1 ay1
        set first_wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > $wide}]
        foreach second $shapes {
            lassign $second bx0 by0 bx1 by1
            if {$first eq $second} continue
            if {!$first_wide && min($bx1 - $bx0, $by1 - $by0) <= $wide} continue
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            if {$gap_y > 0 && $gap_y < $wide && -$gap_x > $run} { incr violations }
            if {$gap_x > 0 && $gap_x < $wide && -$gap_y > $run} { incr violations }
        }
    }
    if {$violations} {
        stop_flow "[expr {$violations / 2}] pair(s) of TopMetal2 lines closer than 5 um"
    }
    puts "TopMetal2 spacing: [llength $shapes] lines checked"
}

# Latency and skew of the trees, with the partitions' own insertion delay,
# and the worst paths into and out of the partitions at each corner.
proc report_clock_latencies {report} {
    set partition_inputs  [get_pins -quiet -filter "direction == input" u_slice*/*]
    set partition_outputs [get_pins -quiet -filter "direction == output" u_slice*/*]
    with_output_to_variable text {
        report_clock_latency -include_internal_latency -digits 3
        report_clock_skew -setup -include_internal_latency -digits 3
        report_clock_skew -hold -include_internal_latency -digits 3
        foreach corner {slow fast} {
            report_checks -path_delay max -corner $corner -to $partition_inputs -format end -group_path_count 3
            report_checks -path_delay min -corner $corner -to $partition_inputs -format end -group_path_count 3
            report_checks -path_delay max -corner $corner -from $partition_outputs -format end -group_path_count 3
            report_checks -path_delay min -corner $corner -from $partition_outputs -format end -group_path_count 3
        }
    }
    set file [open $report w]
    puts $file $text
    close $file
    puts $text
}

# buffer_ports leaves the old net of a port under the port's name, which a
# netlist then reads as a second driver of the port. Such nets are renamed.
proc rename_port_shadow_nets {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach port [$block getBTerms] {
        set net [$block findNet [$port getName]]
        if {$net eq "NULL" || $net eq [$port getNet]} continue
        $net rename "[regsub -all {[^A-Za-z0-9]} [$port getName] _]_inner"
        incr renamed
    }
    puts "nets renamed off port names: $renamed"
}

# Saves the stage as database and DEF.
proc save_stage {name} {
    set build $::env(TLC_BUILD)
    write_db  $build/$name.odb
    write_def $build/$name.def
}

# Repair and timing-driven placement can take the buffer off an input port.
# Each input whose net reaches anything but one buffer or delay cell gets a
# buffer at its pin again.
proc buffer_bare_inputs {cell} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set added {}
    foreach port [$block getBTerms] {
        if {[$port getIoType] ne "INPUT"} continue
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set loads [lmap iterm [$net getITerms] {
            expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? [continue] : $iterm}
        }]
        if {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
        set box [$port getBBox]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
        set name [regsub -all {[^A-Za-z0-9]} [$port getName] _]
        lappend added [get_full_name [insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
            -buffer_name ${name}_input -net_name ${name}_buffered]]
        puts "input port [$port getName] buffered again"
    }
    return $added
}
