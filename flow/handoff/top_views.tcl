# -----------------------------------------------------------------------------
# top_views.tcl : timing view of one corner and abstract of the top
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

namespace eval handoff {
    variable corner $::env(VIEW_CORNER)
    variable views  $::env(VIEW_DIR)
    variable spef   $::env(VIEW_SPEF)
    variable db     $::env(VIEW_DB)
}

# The view counts no driver at the ports, so that the chip adds its own once.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    puts "VIEW FAIL: SDC_NO_DRIVERS is not set"
    exit 1
}
foreach input [list $handoff::db $handoff::spef $::env(VIEW_SDC) {*}$::env(VIEW_LIBS)] {
    if {![file exists $input]} {
        puts "VIEW FAIL: missing $input"
        exit 1
    }
}

# One corner a session: with several loaded, the fast view would take the
# slow corner's delays.
read_corner_libraries $handoff::corner $::env(VIEW_LIBS)
read_db $handoff::db
read_spef $handoff::spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
puts [format "top %s: setup %.3f ns, hold %.3f ns" $handoff::corner [worst_slack -max] [worst_slack -min]]

file mkdir $handoff::views
write_timing_model -library_name tlc_$handoff::corner $handoff::views/tlc_$handoff::corner.lib

# Every layer in use is blocked over the whole die, notch included, as in the
# partition's abstract.
if {$handoff::corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $handoff::views/tlc.lef
}
puts "VIEW WRITTEN: tlc $handoff::corner"
