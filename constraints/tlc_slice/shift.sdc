# -----------------------------------------------------------------------------
# shift.sdc : tlc_slice scan shift at the shift clock
# -----------------------------------------------------------------------------

# Speed grade, 133 MHz unless a grade's mode file names another
if {![info exists tlc_grade]} {
    set tlc_grade 133
}
source [file join [file dirname [info script]] .. grades.tcl]

# Clock clk
set clk_period 50.0
source [file join [file dirname [info script]] clock.sdc]

# Test inputs
# Scan shift: clock gates held open and macro clocks stopped.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
