# ---------------------------------------------------------------------------
# detail_place.tcl : repair and legal placement of the top
# ---------------------------------------------------------------------------
set stage_input 3_global
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. lib trees.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}

# ===========================================================================
# Trees for the widest nets
# ===========================================================================
# Repair strings the widest nets, the core reset among them, into long
# chains of buffers, which missed recovery by a nanosecond once extracted.
# Each gets a tree of buffers by place instead. The scan enable keeps the
# tree of buffers and inverter pairs that repair builds. The registers behind
# the register port's read data and the output ports clear first.
set early [reset_edge_sources RM_IHPSG13_2P_256x32_c2_bm_bist]
foreach net [wide_nets $tree_threshold] {
    rebuild_tree $net $tree_leaf_cell $tree_upper_cell $tree_fanout $early
}
global_connect
adopt_into_regions $region_adopt_margin
detailed_placement

# spares and revision sources stay where they were legalized
fix_spares $spare_prefix
foreach inst [hold_revision_sources $revision_sources] { $inst setPlacementStatus FIRM }

# ===========================================================================
# Repair
# ===========================================================================
# Repeaters on the spine buses, so that routing starts with every long wire
# buffered. Held to 60% of the transition limit, the repair cuts the spine's
# wires about every millimetre, the specification's pitch; a fixed longest
# wire buffered the trees and short nets too and cost 0.3 ns.
estimate_parasitics -placement
repair_design -slew_margin $placed_electrical_margin
global_connect
require_supplies_connected

adopt_into_regions $region_adopt_margin
detailed_placement

# setup repair; the scan ports' long wires to the far partitions bind first
estimate_parasitics -placement
functional_setup { repair_timing -setup -setup_margin 0.0 }
adopt_into_regions $region_adopt_margin
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_blocks

estimate_parasitics -placement
report_design_area
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 4_detail
