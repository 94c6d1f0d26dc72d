# ---------------------------------------------------------------------------
# clock.tcl : clock trees of the top and repair after them
# ---------------------------------------------------------------------------
set stage_input 4_detail
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] checks.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}

# ===========================================================================
# Trees
# ===========================================================================
# clk reaches the partitions' clock pins and the top's registers, cfg_clk
# the register port. The tree builder takes each partition's insertion delay
# from the max_clock_tree_path of its timing view, so the spine registers
# are clocked about as late as the partitions' port registers. The kit's
# fanout limit of 8 binds clock nets too.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

adopt_into_regions $region_adopt_margin
detailed_placement

# Port budgets count from the mean arrival at the registers once a tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
if {[read_constraints]} {
    stop_flow "constraints matched nothing after the tree"
}
set_propagated_clock [all_clocks]

# ===========================================================================
# Repair at both corners
# ===========================================================================
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
require_supplies_connected

adopt_into_regions $region_adopt_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
adopt_into_regions $region_adopt_margin
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_blocks

# ===========================================================================
# Checks and reports
# ===========================================================================
estimate_parasitics -placement
check_clock_fanout $clock_leaf_size
check_scan_enable scan_en $clock_leaf_size
report_clock_latencies $build/5_clock.latency.rpt
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 5_clock
