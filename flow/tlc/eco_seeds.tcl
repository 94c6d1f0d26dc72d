# ---------------------------------------------------------------------------
# eco_seeds.tcl : reset-seed ECO on the routed top
# ---------------------------------------------------------------------------
set stage_input start
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] checks.tcl]
source $::env(PNR_HOOKS)
set ::clock_tree_built 1
if {[read_constraints]} {
    stop_flow "constraints matched nothing"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_steps.tcl]
source [file join [file dirname [info script]] eco_steps.tcl]

# ECO settings
set eco_seed_inverter sg13g2_inv_1
set eco_seed_window   20.0 ;# um either side of a new cell, freed of fill

set block [ord::get_db_block]
set report [open $build/eco_changes.rpt w]

read_extraction seeds_before
set setup_before [functional_setup { sta::worst_slack -max }]
set hold_before [sta::worst_slack -min]
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]

# Start cells, as the start database places them
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}

# ===========================================================================
# Registers whose reset value changed
# ===========================================================================
# Synthesis keeps a register that resets to 1 as the complement, in a flop
# that resets to 0. A register whose reset value changed therefore holds
# the complement of what its flop held: an inverter ahead of D and one after
# Q make the new register of the old flop. The scan path keeps the flop's
# own output, so the chains shift as before.
set old_values [synthesized_reset_values $::env(TLC_START_NETLIST)]
set new_values [synthesized_reset_values $::env(TLC_NETLIST)]
if {[dict size $old_values] != [dict size $new_values]} {
    stop_flow "the patched synthesis has [dict size $new_values] registers with a reset, the start's [dict size $old_values]"
}
set changed {}
dict for {name value} $old_values {
    if {![dict exists $new_values $name]} {
        stop_flow "register $name is not in the patched synthesis"
    }
    if {[dict get $new_values $name] ne $value} {
        # only an asynchronous reset keeps a changed value as a complement
        if {[string index $value 0] ne "a" || [string index [dict get $new_values $name] 0] ne "a"} {
            stop_flow "register $name changes a synchronous reset value"
        }
        lappend changed $name
    }
}
puts "registers whose reset value changed: [llength $changed]"
puts $report "registers whose reset value changed: [llength $changed]"

set inverter [[ord::get_db] findMaster $eco_seed_inverter]
set new_cells {}
set touched_nets {}
global_route -start_incremental
set flops [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    set cut [string first "\$_" $plain]
    if {$cut > 0} { dict set flops [string range $plain 0 [expr {$cut - 1}]] $inst }
}
set index 0
set pairs {}
foreach name $changed {
    if {![dict exists $flops $name]} { stop_flow "no flop of register $name in the start database" }
    set flop [dict get $flops $name]
    set d_pin [$flop findITerm D]
    set q_pin [$flop findITerm Q]
    set d_net [$d_pin getNet]
    set q_net [$q_pin getNet]
    lassign [$flop getLocation] x y
    set group [$flop getGroup]

    # D: the old logic drives an inverter, which drives the flop
    set d_inverter [odb::dbInst_create $block $inverter eco_seed_d_$index]
    set d_new [odb::dbNet_create $block eco_seed_d_net_$index]
    $d_pin disconnect
    [$d_inverter findITerm A] connect $d_net
    [$d_inverter findITerm Y] connect $d_new
    $d_pin connect $d_new

    # Q: the flop drives the scan path and an inverter, which drives the
    # functional loads on the old net
    set q_inverter [odb::dbInst_create $block $inverter eco_seed_q_$index]
    set q_new [odb::dbNet_create $block eco_seed_q_net_$index]
    set scan_loads [lmap iterm [$q_net getITerms] {
        expr {[[$iterm getMTerm] getName] eq "SCD" ? $iterm : [continue]}
    }]
    if {[llength [$q_net getBTerms]]} { stop_flow "register $name drives a port" }
    if {[llength $scan_loads] != 1} {
        stop_flow "register $name reaches the next scan flop through [llength $scan_loads] direct pins, not one"
    }
    $q_pin disconnect
    $q_pin connect $q_new
    [$q_inverter findITerm A] connect $q_new
    [$q_inverter findITerm Y] connect $q_net
    foreach iterm $scan_loads {
        $iterm disconnect
        $iterm connect $q_new
    }

    foreach cell [list $d_inverter $q_inverter] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        if {$group ne "NULL" && $group ne ""} { $group addInst $cell }
        lappend new_cells $cell
    }
    lappend touched_nets $d_net $d_new $q_net $q_new
    lappend pairs $flop $d_inverter $flop $q_inverter
    puts $report [format "%-48s D %-16s Q %-16s scan loads %d" $name [$d_inverter getName] [$q_inverter getName] [llength $scan_loads]]
    incr index
}

# ===========================================================================
# Placement beside the registers
# ===========================================================================
# Fill goes from a window round each new cell, and the placer puts the new
# cells in those sites while every other cell is locked where it stands.
proc place_new_cells {cells} {
    global eco_seed_window fill_cells
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set half_width [expr {round($eco_seed_window * $micron)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set windows {}
    foreach cell $cells {
        lassign [$cell getLocation] x y
        lappend windows [list [expr {$x - $half_width}] [expr {$y - $row_height}] \
            [expr {$x + $half_width}] [expr {$y + 2 * $row_height}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    set moving [dict create]
    foreach cell $cells { dict set moving [$cell getName] 1 }
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    filler_placement $fill_cells
    return $removed
}

set removed [place_new_cells $new_cells]
puts "fill cells taken out for the new cells: $removed"

# Each new cell must stand within the window of its register.
set farthest 0.0
foreach {flop cell} $pairs {
    lassign [$flop getLocation] x0 y0
    lassign [$cell getLocation] x1 y1
    set distance [expr {max(abs($x1 - $x0), abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $eco_seed_window} {
        stop_flow [format "%s stands %.2f um from its register" [$cell getName] $distance]
    }
}
puts [format "farthest new cell from its register: %.2f um" $farthest]
puts $report [format "farthest new cell from its register: %.2f um" $farthest]

# Wires of the nets whose pins changed are routed again.
foreach net $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_in_detail
repair_antennas_routed
global_connect
read_extraction seeds_round0

# ===========================================================================
# Timing and edges, as on the start database
# ===========================================================================
# The start database passed sign-off, so the repair takes only the nets of
# the new cells, and the nets of the repeaters that it adds.
proc cell_nets {names} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $names {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets [$net getName] }
        }
    }
    lsort -unique $nets
}

set resized [upsize_weak_drivers]
set limit [eco_transition_limit]
set buffered {}
set changes_before 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set eco_nets [cell_nets [concat [lmap cell $new_cells { $cell getName }] $resized $buffered]]
    repair_edges $limit resized buffered $eco_nets
    puts "ECO: [llength $resized] drivers upsized, [llength $buffered] repeaters added"
    if {[llength $resized] + [llength $buffered] == $changes_before} break
    global_route -start_incremental
    set cells {}
    foreach name [concat $resized $buffered] { lappend cells [$block findInst $name] }
    place_new_cells $cells
    global_route -end_incremental
    route_in_detail
    repair_antennas_routed
    global_connect
    read_extraction seeds_round$round
    set changes_before [expr {[llength $resized] + [llength $buffered]}]
}

# ===========================================================================
# Checks
# ===========================================================================
# Only new and resized cells may stand elsewhere than in the start database.
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} continue
    lassign [dict get $start_places $name] master x y
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y} {
        if {[lsearch -exact $resized $name] < 0 && [lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
            puts "ECO: start cell $name moved"
            incr moved
        }
    }
}
if {$moved} { stop_flow "$moved start cells moved" }
puts $report "cells added for the registers: [llength $new_cells]"
puts $report "drivers resized: [llength $resized] ([join $resized {, }])"
puts $report "repeaters added: [llength $buffered] ([join $buffered {, }])"
puts $report "fill cells taken out and placed again: $removed"
close $report

check_placement -verbose
require_legal_blocks
require_supplies_connected
require_topmetal2_spacing
check_antennas -report_file $build/eco.antenna.rpt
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
