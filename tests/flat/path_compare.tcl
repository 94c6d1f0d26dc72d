# -----------------------------------------------------------------------------
# path_compare.tcl : flat and top-alone paths to given endpoints, by stage
# -----------------------------------------------------------------------------
# Environment: SIDE (view or flat), MODE, CORNER, TOP_DIR and SLICE_DIR (the
# sign-off folders of the two levels), LIBS_DIR (the partition's views),
# ENDPOINTS (file of endpoint names, one a line; empty for the worst ten of
# this session), OUT (tab-separated stages of each path), and CELL_LIBERTY
# where the cells are to be read from another file than the kit's.

set side   $::env(SIDE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set rc     [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set lib    [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram   [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]

if {[info exists ::env(CELL_LIBERTY)] && $::env(CELL_LIBERTY) ne ""} {
    read_liberty $::env(CELL_LIBERTY)
} else {
    read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$lib.lib
}
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram.lib
if {$side eq "view"} {
    read_liberty $::env(LIBS_DIR)/tlc_slice_$corner.lib
} else {
    read_verilog $::env(SLICE_DIR)/layout/final.v
}
read_verilog $::env(TOP_DIR)/layout/final.v
link_design tlc
read_spef $::env(TOP_DIR)/parasitics/$rc.spef
if {$side eq "flat"} {
    foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
        read_spef -path $instance $::env(SLICE_DIR)/parasitics/$rc.spef
    }
}
set ::clock_tree_built 1
read_sdc constraints/tlc/tlc_$mode.sdc
set_propagated_clock [all_clocks]

# Endpoints
set endpoints {}
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
    set file [open $::env(ENDPOINTS)]
    set endpoints [split [string trim [read $file]] "\n"]
    close $file
} else {
    foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
}

# One line a path: endpoint, slack, then each pin with its arrival
set out [open $::env(OUT) w]
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {$pins eq ""} { set pins [get_ports -quiet $endpoint] }
    if {$pins eq ""} {
        puts $out "$endpoint\tmissing"
        continue
    }
    set path [find_timing_paths -path_delay max -to $pins]
    set stages {}
    foreach point [get_property $path points] {
        lappend stages "[get_full_name [get_property $point pin]]=[format %.3f [get_property $point arrival]]"
    }
    puts $out [join [list $endpoint [format %.3f [get_property $path slack]] {*}$stages] "\t"]
}
close $out
