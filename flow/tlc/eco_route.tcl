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
source [file join [file dirname [info script]] eco_steps.tcl]

read_extraction 8_eco_before
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" [functional_setup { sta::worst_slack -max }] [sta::worst_slack -min]]

# ===========================================================================
# Weak drivers on near-critical paths
# ===========================================================================
# Flat timing of both levels sees paths out of a partition up to 0.38 ns worse
# than the top timed alone, so every buffer or inverter of drive 1 or 2 whose
# output edge is slower than the limit on a path within the slack limit gets
# drive 4.
set resized [upsize_weak_drivers]

# ===========================================================================
# Edges over the transition limit
# ===========================================================================
# Sign-off reads edges up to 1.3 times those of the flow's extraction, so
# every driver whose edge at a load exceeds the ECO's share of the limit
# takes the next drive strength of its cell.
set block [ord::get_db_block]
set limit [eco_transition_limit]

# New nets carry no extracted wire until they are routed, so the passes
# repeat on a fresh extraction after each incremental route.
set buffered [buffer_bare_inputs sg13g2_buf_4]
set changes_before 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_edges $limit resized buffered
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
# Wire joints as the next session reads them
# ===========================================================================
# Sign-off and flat timing read the layout back from DEF and extract it
# there, which can lose a joint that this session's extraction keeps (a tie
# net of the spares in one layout). Each such net is routed again.
for {set round 1} {$round <= $joint_rounds} {incr round} {
    set split [split_nets 8_eco_joints]
    if {[llength $split] == 0} break
    puts "ECO: [llength $split] nets fall apart when read back: $split"
    if {$round == $joint_rounds} {
        stop_flow "wires still fall apart when read back: $split"
    }
    global_route -start_incremental
    foreach name $split {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    route_in_detail
    read_extraction 8_eco_joints$round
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
