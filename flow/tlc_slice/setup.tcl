# -----------------------------------------------------------------------------
# setup.tcl : tlc_slice libraries, design and constraints
# -----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../lib/common.tcl

set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
read_kit $sram_master $corners
set_dont_use {sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1 sg13g2_fill_* sg13g2_decap_*}
