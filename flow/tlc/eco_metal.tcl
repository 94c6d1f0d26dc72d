# ---------------------------------------------------------------------------
# eco_metal.tcl : metal-only ECO on the routed top, by spare cells
# ---------------------------------------------------------------------------
set stage_input start
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
if {[read_constraints]} {
    stop_flow "constraints matched nothing"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_steps.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
# a shorter reach, to see the stage stop
if {[info exists ::env(ECO_SPARE_REACH)]} { set eco_spare_reach $::env(ECO_SPARE_REACH) }
set report [open $build/eco_changes.rpt w]

read_extraction metal_before
set setup_before [functional_setup { sta::worst_slack -max }]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# Every start cell with its master, place and orientation
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
set start_places [cell_places]

# ===========================================================================
# What the patch changes
# ===========================================================================
# The stage carries two kinds of change: a new reset value of a register
# with an asynchronous reset, and a new value of a revision bit. Synthesis
# of the patched RTL builds the logic anew, so its gates cannot be compared
# with the start's one by one; the registers must be the same, and sign-off's
# equivalence of the result with the patched synthesis and RTL shows that
# nothing else changed.
proc netlist_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}
set start_text [netlist_text $::env(TLC_START_NETLIST)]
set patched_text [netlist_text $::env(TLC_NETLIST)]

# Registers whose reset value changed
set old_values [synthesized_reset_values $::env(TLC_START_NETLIST)]
set new_values [synthesized_reset_values $::env(TLC_NETLIST)]
if {[lsort [dict keys $old_values]] ne [lsort [dict keys $new_values]]} {
    stop_flow "the patched synthesis has other registers with a reset than the start's"
}
set changed {}
dict for {name value} $old_values {
    set new [dict get $new_values $name]
    if {$new eq $value} continue
    if {[string index $value 0] ne "a" || [string index $new 0] ne "a"} {
        stop_flow "register $name changes a synchronous reset value, which needs logic that no spare group holds"
    }
    lappend changed $name
}

# Revision bits: the source that a bit's net reaches, in a netlist's text
proc revision_values {text} {
    set values {}
    for {set bit 0} {$bit < 8} {incr bit} {
        set value ""
        foreach {kind level port} {u_high 1 L_HI u_low 0 L_LO} {
            set pattern "u_revision\\.bit_source\\\[$bit\\\]\\.$kind\\s*\\(\\s*\\.$port\\((\[^)\]*)\\)"
            if {![regexp $pattern $text -> net]} { stop_flow "no $kind source of revision bit $bit" }
            set net [string trim $net]
            if {$net ne "" && [regexp -all "\\(\\s*[regsub -all {[][\\$.]} $net {\\&}]\\s*\\)" $text] > 1} {
                if {$value ne ""} { stop_flow "revision bit $bit reaches both sources" }
                set value $level
            }
        }
        if {$value eq ""} { stop_flow "revision bit $bit reaches no source" }
        lappend values $value
    }
    return $values
}
set old_revision [revision_values $start_text]
set new_revision [revision_values $patched_text]
set revision_changes {}
for {set bit 0} {$bit < 8} {incr bit} {
    if {[lindex $old_revision $bit] != [lindex $new_revision $bit]} { lappend revision_changes $bit }
}
proc byte_of {bits} {
    set value 0
    foreach bit [lreverse $bits] { set value [expr {2 * $value + $bit}] }
    format 0x%02X $value
}
puts "registers whose reset value changed: [llength $changed] ([join $changed {, }])"
puts "revision [byte_of $old_revision] to [byte_of $new_revision], bits changed: [llength $revision_changes]"
puts $report "registers whose reset value changed: [llength $changed]"
puts $report "revision [byte_of $old_revision] to [byte_of $new_revision], bits changed: [llength $revision_changes] ([join $revision_changes {, }])"
if {![llength $changed] && ![llength $revision_changes]} { stop_flow "the patch changes nothing that the stage carries" }

# ===========================================================================
# Spare inverters beside each changed register
# ===========================================================================
# A spare is free while every input of it is on its group's tie net. A
# register that resets to 1 is kept as its complement in a flop that resets
# to 0, so a changed reset value turns the flop into its complement: one
# spare inverter ahead of D and one after Q. The scan path keeps the flop's
# own output, so the chains shift as before.
proc free_spares {master_name} {
    global spare_prefix
    set free {}
    foreach inst [spare_cells $spare_prefix] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set tied 1
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${spare_prefix}*_tie_*_net [$net getName]]} { set tied 0 }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set tied 0 }
        }
        if {$tied} { lappend free $inst }
    }
    return $free
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set cut [string first "\$_" $plain]
    if {$cut > 0} { dict set flops [string range $plain 0 [expr {$cut - 1}]] $inst }
}

# Registers with the fewest free spares in reach are served first, so that
# one in a sparse corner does not lose its spares to a neighbour that had
# others to choose from.
set free [free_spares $eco_spare_inverter]
proc spares_in_reach {flop free used} {
    global eco_spare_reach micron
    lassign [centre $flop] x y
    set found {}
    foreach spare $free {
        if {[dict exists $used [$spare getName]]} continue
        lassign [centre $spare] sx sy
        set distance [expr {hypot($sx - $x, $sy - $y) / $micron}]
        if {$distance <= $eco_spare_reach} { lappend found [list $distance $spare] }
    }
    lsort -real -index 0 $found
}
set order {}
foreach name $changed {
    if {![dict exists $flops $name]} { stop_flow "no flop of register $name in the start database" }
    lappend order [list $name [llength [spares_in_reach [dict get $flops $name] $free {}]]]
}
set order [lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }]

set used [dict create]
set touched_nets {}
set assignments {}
set farthest 0.0
foreach name $order {
    set flop [dict get $flops $name]
    set candidates [spares_in_reach $flop $free $used]
    if {[llength $candidates] < 2} {
        stop_flow [format "register %s needs 2 spare %s within %.0f um, and %d are free there" \
            $name $eco_spare_inverter $eco_spare_reach [llength $candidates]]
    }
    lassign [lindex $candidates 0] d_distance d_inverter
    lassign [lindex $candidates 1] q_distance q_inverter
    dict set used [$d_inverter getName] 1
    dict set used [$q_inverter getName] 1
    set farthest [expr {max($farthest, $d_distance, $q_distance)}]

    set d_pin [$flop findITerm D]
    set q_pin [$flop findITerm Q]
    set d_net [$d_pin getNet]
    set q_net [$q_pin getNet]
    set scan_loads [lmap iterm [$q_net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
    }]
    if {[llength [$q_net getBTerms]]} { stop_flow "register $name drives a port" }
    if {[llength $scan_loads] != 1} {
        stop_flow "register $name reaches the next scan flop through [llength $scan_loads] direct pins, not one"
    }

    # the spares leave their tie nets; they stay held against repair
    foreach spare [list $d_inverter $q_inverter] {
        $spare setDoNotTouch 0
        set input [$spare findITerm A]
        set tie_net [$input getNet]
        $tie_net setDoNotTouch 0
        lappend touched_nets $tie_net
        $input disconnect
        $tie_net setDoNotTouch 1
    }

    # D: the old logic drives the first inverter, which drives the flop
    set d_new [odb::dbNet_create $block eco_metal_d_net_[llength $assignments]]
    $d_pin disconnect
    [$d_inverter findITerm A] connect $d_net
    [$d_inverter findITerm Y] connect $d_new
    $d_pin connect $d_new

    # Q: the flop drives the scan path and the second inverter, which
    # drives the functional loads on the old net
    set q_new [odb::dbNet_create $block eco_metal_q_net_[llength $assignments]]
    $q_pin disconnect
    $q_pin connect $q_new
    [$q_inverter findITerm A] connect $q_new
    [$q_inverter findITerm Y] connect $q_net
    foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $q_new
    }

    $d_inverter setDoNotTouch 1
    $q_inverter setDoNotTouch 1
    lappend touched_nets $d_net $d_new $q_net $q_new
    lappend assignments [list $name [$d_inverter getName] $d_distance [$q_inverter getName] $q_distance]
    puts $report [format "%-40s D %-28s %6.1f um  Q %-28s %6.1f um" $name [$d_inverter getName] $d_distance \
        [$q_inverter getName] $q_distance]
}
puts [format "spare inverters used: %d, farthest %.1f um from its register" [expr {2 * [llength $assignments]}] $farthest]

# ===========================================================================
# Revision bits
# ===========================================================================
# The bit's net leaves the tie cell of the old value for the one beside it.
foreach bit $revision_changes {
    set value [lindex $new_revision $bit]
    set from [$block findInst "u_reg_file.u_revision.bit_source\[$bit\].[expr {$value ? "u_low" : "u_high"}]"]
    set to [$block findInst "u_reg_file.u_revision.bit_source\[$bit\].[expr {$value ? "u_high" : "u_low"}]"]
    if {$from eq "NULL" || $to eq "NULL"} { stop_flow "the sources of revision bit $bit are not in the start database" }
    set from_pin [$from findITerm [expr {$value ? "L_LO" : "L_HI"}]]
    set to_pin [$to findITerm [expr {$value ? "L_HI" : "L_LO"}]]
    set net [$from_pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} { stop_flow "revision bit $bit does not reach its old source" }
    # The two cells swap nets, so the old source keeps an open net of its
    # own, as the unused source had.
    set open [$to_pin getNet]
    if {$open eq "NULL"} {
        set open [odb::dbNet_create $block revision_open_$bit]
    } elseif {[llength [$open getITerms]] > 1} {
        stop_flow "the spare source of revision bit $bit drives logic"
    }
    foreach held [list $from $to $net $open] { $held setDoNotTouch 0 }
    $to_pin disconnect
    $from_pin disconnect
    $to_pin connect $net
    $from_pin connect $open
    foreach held [list $from $to $net $open] { $held setDoNotTouch 1 }
    lappend touched_nets $net
    puts $report [format "revision bit %d: %s now from %s" $bit [$net getName] [$to getName]]
}

# ===========================================================================
# Routing of the touched nets alone
# ===========================================================================
# No cell is added, moved or resized, so fill stays too: the base layers are
# those of the start. Only the touched nets lose their wires.
set touched_nets [lsort -unique $touched_nets]
global_route -start_incremental
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_in_detail
global_connect
puts "nets routed again: [llength $touched_nets]"
puts $report "nets routed again by the stage: [llength $touched_nets] ([join [lmap net $touched_nets { $net getName }] {, }])"

# ===========================================================================
# Checks
# ===========================================================================
# The start's cells stand where they stood, of the same kind and
# orientation, and no cell came or went.
set end_places [cell_places]
if {[dict size $end_places] != [dict size $start_places]} {
    stop_flow "[dict size $start_places] cells before the ECO, [dict size $end_places] after"
}
dict for {name place} $start_places {
    if {![dict exists $end_places $name] || [dict get $end_places $name] ne $place} {
        stop_flow "cell $name changed kind, place or orientation"
    }
}
puts $report "cells added, removed, moved or resized: 0"
close $report

with_output_to_variable found { check_antennas -report_file $build/eco.antenna.rpt }
puts -nonewline $found
if {![regexp {Found 0 net violations} $found]} {
    stop_flow "the rerouted nets break the antenna rule, and a diode would be a new cell"
}
check_placement -verbose
require_legal_blocks
require_supplies_connected
require_topmetal2_spacing
check_clock_fanout $clock_leaf_size
check_scan_enable scan_en $clock_leaf_size

save_stage eco
write_verilog -remove_cells $fill_cells $build/eco.v

read_extraction eco
puts [format "after the ECO: setup %.3f ns, hold %.3f ns (before %.3f, %.3f)" \
    [functional_setup { sta::worst_slack -max }] [sta::worst_slack -min] $setup_before $hold_before]
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
