# ---------------------------------------------------------------------------
# eco.tcl : repair round on a saved stage of the top
# ---------------------------------------------------------------------------
# TLC_ECO_FROM names the stage (default 5_clock); the result is saved as
# that stage with the suffix _eco.
set stage_input [expr {[info exists ::env(TLC_ECO_FROM)] ? $::env(TLC_ECO_FROM) : "5_clock"}]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Cells that are there now keep their places; only new and resized ones move.
set block [ord::get_db_block]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
global_connect
require_supplies_connected

adopt_into_regions $region_adopt_margin
detailed_placement
foreach inst $kept {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
require_legal_blocks

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage ${stage_input}_eco
