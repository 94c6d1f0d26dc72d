# ---------------------------------------------------------------------------
# route.tcl : detailed route, repair on extracted wires and fill of the top
# ---------------------------------------------------------------------------
set stage_input 6_groute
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

# ===========================================================================
# Detailed route and antennas
# ===========================================================================
route_in_detail
repair_antennas_routed

# ===========================================================================
# Repair on extracted wires
# ===========================================================================
# The estimates before routing miss long nets by up to a nanosecond either
# way, so slew, capacitance, setup and hold are repaired again on the
# extracted wires, and the changed nets are routed again. Sign-off times the
# slow corner with 12% more capacitance than this extraction, hence the
# margins. The layout tool's hooks can give a repair that undoes the rounds
# that end worse; the plain loop below stands in without them.
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[llength [info commands routed_repair]]} {
    routed_repair $routed_repair_rounds $routed_setup_margin $routed_hold_margin \
        $routed_electrical_margin $rules $detail_layer_min $routing_layer_max
    repair_antennas_routed
} else {
    for {set round 1} {$round <= $routed_repair_rounds} {incr round} {
        read_extraction 7_route_$round
        set setup [functional_setup { sta::worst_slack -max }]
        set hold  [sta::worst_slack -min]
        set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
        puts [format "extracted round %d: setup %.3f ns, hold %.3f ns, %d slew and load violations" \
            $round $setup $hold $limits]
        # A round that already holds every margin ends the repair.
        if {$setup >= $routed_setup_margin && $hold >= $routed_hold_margin && $limits == 0} break
        global_route -start_incremental
        repair_design -slew_margin $routed_electrical_margin -cap_margin $routed_electrical_margin
        functional_setup { repair_timing -setup -setup_margin $routed_setup_margin }
        repair_timing -hold -hold_margin $routed_hold_margin
        add_partition_diodes $antenna_cell
        global_connect
        adopt_into_regions $region_adopt_margin
        detailed_placement
        global_route -end_incremental
        route_in_detail
        repair_antennas_routed
    }
}

# ===========================================================================
# Fill
# ===========================================================================
filler_placement $fill_cells
global_connect

# ===========================================================================
# Checks
# ===========================================================================
check_placement -verbose
require_legal_blocks
require_supplies_connected
require_topmetal2_spacing
check_antennas -report_file $build/7_route.antenna.rpt
check_clock_fanout $clock_leaf_size
check_scan_enable scan_en $clock_leaf_size

rename_port_shadow_nets

# The database is saved before extraction, which drops the router's patches.
save_stage 7_route
write_verilog -remove_cells $fill_cells $build/7_route.v

# ===========================================================================
# Timing on extracted wires
# ===========================================================================
read_extraction 7_route
report_clock_latencies $build/7_route.latency.rpt
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
