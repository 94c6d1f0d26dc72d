# ---------------------------------------------------------------------------
# global_place.tcl : scan, port buffers and global placement of the top
# ---------------------------------------------------------------------------
set stage_input 2_grid
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] spine.tcl]
source [file join [file dirname [info script]] ties.tcl]
source [file join [file dirname [info script]] .. lib scan.tcl]
source [file join [file dirname [info script]] .. lib spares.tcl]
source [file join [file dirname [info script]] .. .. constraints tlc scan_chains.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}
require_legal_blocks

# The revision byte's tie cells, the open ones too, stay as they are.
hold_revision_sources $revision_sources

# ===========================================================================
# Scan flops
# ===========================================================================
# Synchronizers and the partitions' reset registers stay plain, so that
# shifting never resets a partition.
set swapped [scan_swap scan_en $scan_kept]
puts "scan flops: $swapped"
global_connect

# gates join the regions of the registers they feed
adopt_gates_into_regions $region_fill

# spine registers beside their partition pins, held while the placer works
place_spine_registers

# ===========================================================================
# First placement and stitching
# ===========================================================================
global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

set block [ord::get_db_block]
proc domain_flops {clock} {
    set flops {}
    foreach cell [all_registers -cells -rise_clock [get_clocks $clock]] {
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}
set core_flops [domain_flops clk]
set port_flops [domain_flops cfg_clk]
set stitched [expr {[llength $core_flops] + [llength $port_flops]}]
if {$stitched != $swapped} {
    stop_flow "$swapped scan flops, but $stitched are clocked on the rising edge of clk or cfg_clk"
}

set core_lengths [scan_stitch_chains $core_flops {scan_in[%d]} {scan_out[%d]} $scan_core_chains \
    $scan_band $scan_max_length $sync_first_stage]
set port_lengths [scan_stitch_chains $port_flops {scan_in[%d]} {scan_out[%d]} $scan_port_chains \
    $scan_band $scan_max_length $sync_first_stage]
set chains  [concat $scan_core_chains $scan_port_chains]
set lengths [concat $core_lengths $port_lengths]
set traced  [scan_trace_chains {scan_in[%d]} {scan_out[%d]} $chains]
if {$traced ne $lengths} {
    stop_flow "scan chains traced as {$traced}, stitched as {$lengths}"
}
set report [open $build/scan_chains.rpt w]
foreach chain $chains length $lengths {
    puts $report [format "chain %-3d %-8s %5d" $chain [dict get $scan_chain_clock $chain] $length]
}
close $report
puts [exec cat $build/scan_chains.rpt]

# ===========================================================================
# Constant inputs
# ===========================================================================
# After stitching, since the scan outputs are tied low until then
tie_at_loads {sg13g2_tiehi L_HI} {sg13g2_tielo L_LO}

# ===========================================================================
# Port buffers
# ===========================================================================
buffer_ports -inputs -outputs
# buffer_ports leaves out inputs under case analysis, whose nets still reach
# more than one pin
set held_inputs {}
foreach port [get_ports -quiet {test_mode scan_en}] {
    set net [get_nets -of_objects $port]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 1} {
        lappend held_inputs [get_name $port]
    }
}
foreach port $held_inputs {
    insert_buffer -net $port -buffer_cell sg13g2_buf_4 -buffer_name ${port}_input -net_name ${port}_buffered
}
rename_port_shadow_nets
global_connect
require_supplies_connected
place_port_buffers

# ===========================================================================
# Placement around the links
# ===========================================================================
global_placement -timing_driven -incremental -density $placement_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_design_area
functional_setup { report_worst_slack -max }
report_tns

# ===========================================================================
# Spare cells and revision sources
# ===========================================================================
# Placed on the global placement, for the legalizer to settle; they join the
# region they stand in.
foreach area $spare_areas {
    lassign $area area_name patterns radius clock kinds
    if {$kinds eq ""} { set kinds $spare_kinds }
    set clock_net [[$block findBTerm $clock] getNet]
    set sites [spare_sites [spare_register_locations $patterns] $radius]
    set site_index 0
    foreach site $sites {
        set cells [spare_group ${spare_prefix}${area_name}_[format %02d $site_index] $kinds {*}$site \
            $clock_net $spare_tie $spare_tie_fanout]
        join_region_at $cells {*}$site
        incr site_index
    }
    puts [format "spare groups %-8s %3d, radius %.0f um, on %s" $area_name [llength $sites] $radius $clock]
}
report_spares $spare_prefix
set revision_cells [place_revision_sources $revision_sources]
lassign [[lindex $revision_cells 0] getLocation] revision_x revision_y
join_region_at $revision_cells $revision_x $revision_y

release_spine_registers
save_stage 3_global

# The constraints are checked as the SDC holds scan_en and test_mode, after
# the stage is saved, so that the check cannot change the placement.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
require_constrained $build/constraints.rpt
