# ---------------------------------------------------------------------------
# global_place.tcl : port buffers and global placement of the top
# ---------------------------------------------------------------------------
set stage_input 2_grid
source [file join [file dirname [info script]] setup.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}
require_constrained $build/constraints.rpt
require_legal_blocks

# port buffers
buffer_ports -inputs -outputs
set held_inputs {}
foreach port [get_ports -quiet {test_mode scan_en}] {
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend held_inputs [get_name $port]
    }
}
# buffer_ports leaves out inputs under case analysis
foreach port $held_inputs {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_input -net_name ${port}_buffered
}
global_connect
require_supplies_connected

# placement
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 3_global
