# -----------------------------------------------------------------------------
# floorplan.tcl : tlc_slice outline, macros, keep-outs, pins, scan and grid
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/../lib/scan.tcl

load_netlist $::env(NETLIST) $block
read_sdc $::env(SDC)
set_wire_values

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# ===== Outline =====
# The core is two macro columns and the central gap wide. Its height follows
# from the synthesized cells with their scan twins, grown for tree and
# repair, the macros and the utilization target.
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        if {[$master getName] eq $sram_master} { lappend macros $inst }
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    }
}
if {[llength $macros] != 4} { error "expected 4 macros of $sram_master, found [llength $macros]" }

set sram [$db findMaster $sram_master]
set macro_w [expr {double([$sram getWidth]) / $dbu}]
set macro_h [expr {double([$sram getHeight]) / $dbu}]
foreach library [$db getLibs] {
    set site [$library findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_w [expr {double([$site getWidth]) / $dbu}]
set row_h [expr {double([$site getHeight]) / $dbu}]

set core_w [expr {ceil((2 * $macro_w + $central_gap) / $site_w) * $site_w}]
set core_area [expr {(($cell_area + $scan_area) * (1.0 + $growth) + $macro_area) / $utilization}]
set core_h [expr {ceil($core_area / $core_w / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]

set outline [open $build_dir/floorplan.outline.rpt w]
puts $outline [format "%-22s %12.1f um2" "synthesized cells" $cell_area]
puts $outline [format "%-22s %12.1f um2" "scan flops, added" $scan_area]
puts $outline [format "%-22s %12.1f um2" "tree and repair" [expr {($cell_area + $scan_area) * $growth}]]
puts $outline [format "%-22s %12.1f um2" "macros" $macro_area]
puts $outline [format "%-22s %12.1f um2" "core at [expr {round(100 * $utilization)}]%" $core_area]
puts $outline [format "%-22s %7.2f x %7.2f um" "core" $core_w $core_h]
puts $outline [format "%-22s %7.2f x %7.2f um" "die" $die_w $die_h]
close $outline
puts [exec cat $build_dir/floorplan.outline.rpt]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

# ===== Tracks =====
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $min_layer-$max_layer

# ===== Macros =====
# Lane m's macro is found by the lane number in its instance path. Lanes 0
# and 3 take the front row, 1 and 2 the rear row, so that the rear engines
# reach the pins by the central gap and every lane sits under its pins.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set front_y [expr {$core_y0 + ceil(($macro_h + $rear_channel) / $row_h) * $row_h}]
set right_x [expr {$core_x0 + floor(($core_w - $macro_w) / $site_w) * $site_w}]
set slots [dict create \
    0 [list $core_x0 $front_y] \
    1 [list $core_x0 $core_y0] \
    2 [list $right_x $core_y0] \
    3 [list $right_x $front_y]]

foreach inst $macros {
    if {![regexp {lane[^0-9]*([0-3])} [$inst getName] -> lane]} {
        error "no lane number in [$inst getName]"
    }
    place_macro -macro_name [$inst getName] -location [dict get $slots $lane] -orientation $macro_orient -exact
    $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x $side_keepout -halo_width_y $side_keepout

# ===== Keep-outs =====
# The flipped macros have their pins on the upper edge.
set block [ord::get_db_block]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {max([$box xMin] - int($side_keepout * $dbu), int($core_x0 * $dbu))}]
    set x1 [expr {min([$box xMax] + int($side_keepout * $dbu), int($core_x1 * $dbu))}]
    set y0 [expr {max([$box yMin] - int($side_keepout * $dbu), int($core_y0 * $dbu))}]
    set y1 [expr {min([$box yMax] + int($pin_keepout * $dbu), int($core_y1 * $dbu))}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# ===== Pins =====
# Receiver r belongs to lane r/2. Its error and replica bits stay together,
# and the lanes follow each other along the edge as the spine wires do.
proc bits {port low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$port\[$bit\]" }
    return $names
}
set error_width [expr {[llength [get_ports error_i*]] / 8}]
set replica_width [expr {[llength [get_ports replica_i*]] / 8}]
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_pins($lane) {}
    foreach receiver [list [expr {2 * $lane}] [expr {2 * $lane + 1}]] {
        foreach part {i q} {
            set low [expr {$receiver * $error_width}]
            lappend lane_pins($lane) {*}[bits error_$part $low [expr {$low + $error_width - 1}]]
            set low [expr {$receiver * $replica_width}]
            lappend lane_pins($lane) {*}[bits replica_$part $low [expr {$low + $replica_width - 1}]]
        }
    }
}
set common {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    if {![regexp {^(error|replica)_} $port] && $port ne "clk"} { lappend common $port }
}
set half [expr {[llength $common] / 2}]
set common [concat [lrange $common 0 [expr {$half - 1}]] clk [lrange $common $half end]]

# The common group takes one and a half times the edge that it needs, and
# the lanes share the rest.
set edge_x0 [expr {$margin_x + $pin_raster}]
set edge_x1 [expr {$die_w - $margin_x - $pin_raster}]
set common_w [expr {1.5 * ceil([llength $common] / 2.0) * $pin_raster}]
set lane_w [expr {($edge_x1 - $edge_x0 - $common_w) / 4.0}]
set x $edge_x0
foreach group {0 1 common 2 3} {
    set width [expr {$group eq "common" ? $common_w : $lane_w}]
    set ports [expr {$group eq "common" ? $common : $lane_pins($group)}]
    place_top_pins $ports [expr {$x + $pin_raster / 2}] [expr {$x + $width - $pin_raster / 2}] $die_h $pin_layers $pin_raster $pin_length
    set x [expr {$x + $width}]
}

# ===== Scan flops =====
set swapped [scan_swap scan_en]
puts "scan flops: $swapped"

# ===== Power grid =====
source $flow_dir/pdn.tcl

# ===== Checks =====
foreach inst $macros {
    set box [$inst getBBox]
    set die [$block getDieArea]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] lies outside the die"
    }
    if {[$inst getOrient] ne $macro_orient} { error "[$inst getName] is not $macro_orient" }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}
check_supplies {VDD VSS}
check_constraints

save_stage floorplan
