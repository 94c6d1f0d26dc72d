# -----------------------------------------------------------------------------
# detail.tcl : tlc_slice electrical repair and detailed placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/spares.tcl

load_stage global
read_sdc $::env(SDC)
set_wire_values

# Port buffers
# Every port that switches meets a buffer, so that the top sees one known
# pin and drive. Ports under case analysis (test_mode, scan_en) are skipped.
buffer_ports -inputs -outputs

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
