# ---------------------------------------------------------------------------
# clock.tcl : clock trees of the top and repair after them
# ---------------------------------------------------------------------------
set stage_input 4_detail
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}

# ===========================================================================
# Trees
# ===========================================================================
# The kit's fanout limit of 8 binds clock nets too, so leaves hold at most 8
# sinks. The tree allows for the insertion delay that the partitions' timing
# views give at their clock pins.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_leaf_size \
    -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# Port budgets count from the mean arrival at the registers once a tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
if {[count_constraint_warnings {read_sdc $::env(TLC_SDC)}]} {
    stop_flow "constraints matched nothing after the tree"
}

# ===========================================================================
# Repair
# ===========================================================================
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_connect
require_supplies_connected

adopt_into_regions $region_adopt_margin
detailed_placement
check_placement -verbose
require_legal_blocks

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 5_clock
