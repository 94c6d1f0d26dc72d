# -----------------------------------------------------------------------------
# libraries.tcl : kit Liberty of one corner for the hand-off sessions
# -----------------------------------------------------------------------------

set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Cell and SRAM corners, and the extraction corner of the sign-off parasitics
set corner_table {
    slow {cells slow_1p08V_125C sram slow_1p08V_125C parasitics slow_1p08V_125C}
    typ  {cells typ_1p20V_25C   sram typ_1p20V_25C   parasitics typ_1p20V_25C}
    fast {cells fast_1p32V_m40C sram fast_1p32V_m55C parasitics fast_1p32V_m40C}
}

proc corner_name {corner kind} {
    if {![dict exists $::corner_table $corner]} { error "unknown corner $corner" }
    dict get $::corner_table $corner $kind
}

# One corner alone in the session, so that no view or delay mixes corners
proc read_corner_libraries {corner {extra {}}} {
    set libraries [list \
        $::kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_[corner_name $corner cells].lib \
        $::kit_lib/sg13g2_sram/lib/${::sram_master}_[corner_name $corner sram].lib]
    foreach library [concat $libraries $extra] {
        if {![file exists $library]} { error "missing $library" }
        read_liberty $library
    }
}
