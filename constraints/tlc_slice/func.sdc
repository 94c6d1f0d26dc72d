# -----------------------------------------------------------------------------
# func.sdc : tlc_slice functional mode
# -----------------------------------------------------------------------------

# Speed grade, 133 MHz unless a grade's mode file names another
if {![info exists tlc_grade]} {
    set tlc_grade 133
}
source [file join [file dirname [info script]] .. grades.tcl]

# Clock clk
set clk_period $core_period
source [file join [file dirname [info script]] clock.sdc]

# Test inputs
# Functional mode: scan shift and test overrides are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
