# -----------------------------------------------------------------------------
# views.tcl : tlc_slice abstract and timing view of one corner
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# One corner a session, and the SDC without drivers, so that the view holds
# that corner's clock-to-output and no clock port driver.
set corner $::env(CORNERS)
load_stage route
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# Sign-off's extraction of the corner
set rc_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
read_spef $::env(VIEW_PARASITICS)/$rc_corner.spef

set views $build_dir/views
file mkdir $views
write_timing_model -corner $corner -library_name ${block}_$corner $views/${block}_$corner.lib

# Every layer that the partition uses is blocked over the whole die; the top
# reaches the supply pins from TopMetal2.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$block.lef
}
