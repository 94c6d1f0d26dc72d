# -----------------------------------------------------------------------------
# clock.tcl : tlc_slice clock tree and repair behind it
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

load_stage placed
read_sdc $::env(SDC)
set_wire_values
estimate_parasitics -placement

# Tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives at
# most eight sinks.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60
set_propagated_clock [all_clocks]

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Repair
# The macros' input hold times need margin beyond the registers'.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# ===== Checks =====
check_placement -verbose
global_connect
check_supplies {VDD VSS}
estimate_parasitics -placement
check_constraints
report_stage clock
save_stage clock
