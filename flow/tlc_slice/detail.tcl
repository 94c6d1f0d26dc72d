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
# the outputs cannot afford. A tree by place of small buffers replaces them,
# and the registers whose clears are timed there take the reset from a
# faster one of their own.
set reset_net [[[ord::get_db_block] findBTerm rst_n] getNet]
rebuild_tree $reset_net $tree_leaf_cell $tree_upper_cell $tree_fanout [reset_edge_sources $sram_master] $tree_early_cells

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
