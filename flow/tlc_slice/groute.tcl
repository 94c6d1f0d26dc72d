# -----------------------------------------------------------------------------
# groute.tcl : tlc_slice global route, repair and antennas
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage clock
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values

set_routing_layers -signal $min_layer-$max_layer
foreach {layer share} $route_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# ===== First route =====
# Congestion is judged here, before repair moves anything, and the route
# stops on overflow.
global_route -congestion_report_file $build_dir/groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage groute_first

# ===== Repair =====
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ===== Antennas =====
# Diodes go in on the global routes, so that the detailed router starts
# with them placed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# ===== Checks =====
check_placement -verbose
global_connect
check_supplies {VDD VSS}
estimate_parasitics -global_routing
check_constraints
check_clock_fanout $clock_leaf_size
report_stage groute
save_stage groute

# Detailed routing follows only a global route with setup nearly met.
if {[sta::worst_slack -max] < $route_setup_floor} {
    error "setup WNS [format %.3f [sta::worst_slack -max]] ns at global route, under $route_setup_floor ns"
}
