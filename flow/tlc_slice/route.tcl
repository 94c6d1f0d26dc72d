# -----------------------------------------------------------------------------
# route.tcl : tlc_slice detailed route, fill and extraction
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_stage groute
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_values
set_routing_layers -signal $min_layer-$max_layer

# ===== Detailed route =====
detailed_route -output_drc $build_dir/route.drc.rpt \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

# ===== Repair on extracted wires =====
# Hold into the SRAMs follows the edge at their data pins, which the routed
# wires change, so hold is repaired again on the extracted wires. The layout
# tool's hooks give a repair that routes and extracts after each round.
set rules [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[llength [info commands routed_repair]]} {
    routed_repair $routed_repair_rounds 0.0 $hold_margin 0 $rules $min_layer $max_layer
} else {
    puts "no repair on extracted wires: the layout tool's hooks are not loaded"
}

# ===== Fill =====
filler_placement $fill_cells
global_connect

# ===== Checks =====
check_placement -verbose
check_supplies {VDD VSS}
check_antennas -report_file $build_dir/route.antenna.rpt
check_clock_fanout $clock_leaf_size
check_clock_gates test_mode
check_scan_enable scan_en $clock_leaf_size

# The database is saved before extraction, which drops the router's patches.
save_stage route
write_verilog -remove_cells $fill_cells $build_dir/route.final.v
write_sdc $build_dir/route.sdc

# ===== Parasitics =====
extract_parasitics -ext_model_file $rules
write_spef $build_dir/route.spef
read_corner_parasitics $build_dir/route.spef $corners

check_constraints
check_macro_subtrees $build_dir/route.tree.rpt
report_stage route
