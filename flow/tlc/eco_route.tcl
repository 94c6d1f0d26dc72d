# ---------------------------------------------------------------------------
# eco_route.tcl : upsizing ECO on the routed top
# ---------------------------------------------------------------------------
set stage_input 7_route
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] checks.tcl]
set ::clock_tree_built 1
if {[read_constraints]} {
    stop_flow "constraints matched nothing"
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_steps.tcl]

read_extraction 8_eco_before
puts [format "before the ECO: setup %.3f ns, hold %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]

# ===========================================================================
# Weak drivers on near-critical paths
# ===========================================================================
# Flat timing of both levels sees these paths up to 70 ps worse than the top
# timed alone, so every buffer or inverter of drive 1 or 2 whose output edge
# is slower than the limit on a path within the slack limit gets drive 4.
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count $eco_path_count -endpoint_path_count 1 \
        -slack_max $eco_slack_limit -fields {slew} -digits 3
}
array set upsize $eco_upsize
set resized {}
foreach line [split $paths "\n"] {
    if {![regexp {^\s+([0-9.]+)\s+[0-9.]+\s+[0-9.]+\s+[v^]\s+([^/ ]+)/\S+\s+\((\S+)\)} $line -> slew instance master]} {
        continue
    }
    if {$slew <= $eco_slew_limit || ![info exists upsize($master)] || [lsearch -exact $resized $instance] >= 0} {
        continue
    }
    lappend resized $instance
    replace_cell $instance $upsize($master)
    puts "ECO: $instance $master to $upsize($master), output slew $slew ns"
}
puts "ECO: [llength $resized] drivers upsized"
if {[llength $resized] == 0} {
    stop_flow "the ECO found no driver to upsize"
}

# ===========================================================================
# Legal placement and incremental routing
# ===========================================================================
remove_fillers
global_route -start_incremental
adopt_into_regions $region_adopt_margin
detailed_placement
global_route -end_incremental
route_in_detail
repair_antennas_routed
filler_placement $fill_cells
global_connect

# ===========================================================================
# Checks
# ===========================================================================
check_placement -verbose
require_legal_blocks
require_supplies_connected
require_topmetal2_spacing
check_antennas -report_file $build/8_eco.antenna.rpt
check_clock_fanout $clock_leaf_size
check_scan_enable scan_en $clock_leaf_size
rename_port_shadow_nets

save_stage 8_eco
write_verilog -remove_cells $fill_cells $build/8_eco.v

read_extraction 8_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout
