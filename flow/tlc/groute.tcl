# ---------------------------------------------------------------------------
# groute.tcl : global route, repair on its wires and antennas
# ---------------------------------------------------------------------------
set stage_input 5_clock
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

# ===========================================================================
# Diodes at the partitions' pins
# ===========================================================================
add_partition_diodes $antenna_cell
global_connect
adopt_into_regions $region_adopt_margin
detailed_placement

# ===========================================================================
# First route
# ===========================================================================
# Congestion is judged here, before repair moves anything; the route stops
# on overflow.
set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_trunk_layers

# The clock's trunk and branches run at twice the width and spacing, which
# halves their resistance.
create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {![string match clk_* [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clk_* [[$iterm getInst] getName]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunk_nets
        }
    }
}
puts "clock trunk nets with the wide rule: $trunk_nets"
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/6_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns

# ===========================================================================
# Repair on the global routes
# ===========================================================================
global_route -start_incremental
repair_design -slew_margin $placed_electrical_margin
functional_setup { repair_timing -setup -setup_margin $setup_margin }
repair_timing -hold -hold_margin $hold_margin
add_partition_diodes $antenna_cell
global_connect
adopt_into_regions $region_adopt_margin
detailed_placement
global_route -end_incremental

# ===========================================================================
# Antennas
# ===========================================================================
estimate_parasitics -global_routing
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
adopt_into_regions $region_adopt_margin
detailed_placement
global_route -end_incremental

# ===========================================================================
# Checks
# ===========================================================================
check_placement -verbose
require_legal_blocks
global_connect
require_supplies_connected
estimate_parasitics -global_routing
check_clock_fanout $clock_leaf_size
report_clock_latencies $build/6_groute.latency.rpt
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 6_groute
