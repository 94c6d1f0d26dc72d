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
# Repair strings the reset into chains of buffers, 3.5 ns from the pin to an
# engine register in one layout, which the clears into the macros' pins and
# the outputs cannot afford. The registers whose clears are timed there take
# the reset from a tree by place of their own; repair buffers the rest, which
# a full tree would do at 5,600 um2 more, beyond the 52% utilization.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set reset_buffer [$iterm getInst] }
}
foreach iterm [$reset_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set reset_net [$iterm getNet] }
}
rebuild_tree $reset_net $tree_leaf_cell $tree_upper_cell $tree_fanout [reset_edge_sources $sram_master] 1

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
