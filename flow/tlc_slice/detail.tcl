# -----------------------------------------------------------------------------
# detail.tcl : tlc_slice electrical repair and detailed placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/spares.tcl
source $flow_dir/../lib/trees.tcl

load_stage global
read_sdc $::env(SDC)
set_wire_values

# Port buffers
# Every port that switches meets a buffer, so that the top sees one known
# pin and drive. Ports under case analysis (test_mode, scan_en) are skipped.
buffer_ports -inputs -outputs

# Reset tree
# Repair would string the reset into chains of buffers, 3.5 ns long in one
# layout. A tree by place replaces them, and the engine registers that drive
# the macros and the output registers take the reset from a subtree of their
# own, since their clears are timed into the macros' pins and the outputs.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set reset_buffer [$iterm getInst] }
}
foreach iterm [$reset_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set reset_net [$iterm getNet] }
}
rebuild_tree $reset_net $tree_leaf_cell $tree_upper_cell $tree_fanout [reset_edge_sources $sram_master]

# Repair
# The scan enable gets its buffer tree here, with the other high fanout nets.
estimate_parasitics -placement
repair_design
detailed_placement
fix_spares $spare_prefix
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring

# ===== Checks =====
check_placement -verbose
global_connect
check_supplies {VDD VSS}
estimate_parasitics -placement
check_constraints
report_stage placed
save_stage placed
