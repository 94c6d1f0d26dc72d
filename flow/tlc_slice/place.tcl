# -----------------------------------------------------------------------------
# place.tcl : tlc_slice global placement and scan stitching
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/scan.tcl
source $flow_dir/../lib/spares.tcl

load_stage floorplan
read_sdc $::env(SDC)
set_wire_values

# ===== Read capture registers =====
# Each macro's read capture registers stand in a band along its pin edge,
# past the keep-out, so that the read wires stay short and the leaves of the
# macro's clock subtree stay within its skew bound. Left free, the placer
# pulled some of them into the rear channel, 0.2 ns away on their leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
    set name [get_full_name $macro]
    if {![regexp {lane[^0-9]*([0-3])} $name -> lane]} { error "no lane number in $name" }
    set box [[$block findInst $name] getBBox]
    set band_bottom [expr {[$box yMax] + round($pin_keepout * $dbu)}]
    set fence [odb::dbRegion_create $block capture_$lane]
    $fence setRegionType INCLUSIVE
    odb::dbBox_create $fence [$box xMin] $band_bottom [$box xMax] [expr {$band_bottom + round($capture_band * $dbu)}]
    set group [odb::dbGroup_create $fence capture_$lane]
    set captures [get_cells "u_lane${lane}.u_engine.capture_a* u_lane${lane}.u_engine.capture_b*"]
    foreach capture $captures {
        $group addInst [$block findInst [get_full_name $capture]]
    }
    puts [format "capture band of lane %s: %d registers, %.0f um deep" $lane [llength $captures] $capture_band]
}

# First placement
global_placement -timing_driven -density $place_density

# ===== Scan chains =====
# Stitched by location on the first placement, then placed again around the
# new links.
set lengths [scan_stitch {scan_in[%d]} {scan_out[%d]} $scan_chains $scan_band $scan_max_length $sync_first_stage]
set traced [scan_trace {scan_in[%d]} {scan_out[%d]} $scan_chains]
if {$traced ne $lengths} { error "scan chains traced as $traced, stitched as $lengths" }
set chains [open $build_dir/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    puts $chains [format "%-12s %5d" "chain $chain" [lindex $lengths $chain]]
}
close $chains
puts [exec cat $build_dir/scan_chains.rpt]

global_placement -timing_driven -incremental -density $place_density

# ===== Spare cells =====
foreach area $spare_areas {
    lassign $area area_name patterns radius clock
    set clock_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set sites [spare_sites [spare_register_locations $patterns] $radius]
    set site_index 0
    foreach site $sites {
        spare_group ${spare_prefix}${area_name}_[format %02d $site_index] $spare_kinds {*}$site \
            $clock_net $spare_tie $spare_tie_fanout
        incr site_index
    }
    puts [format "spare groups %-8s %3d, radius %.0f um, on %s" $area_name [llength $sites] $radius $clock]
}
report_spares $spare_prefix

# Electrical repair
# Slew, capacitance and fanout are mended on the global placement, as the
# scan enable and the long placement buffers need.
estimate_parasitics -placement
repair_design

# ===== Checks =====
estimate_parasitics -placement
check_constraints
report_stage global
save_stage global
