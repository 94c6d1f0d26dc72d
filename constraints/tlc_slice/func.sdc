# -----------------------------------------------------------------------------
# func.sdc : tlc_slice functional mode
# -----------------------------------------------------------------------------

# Clock clk
set clk_period 7.5
source [file join [file dirname [info script]] clock.sdc]

# Test inputs
# Functional mode: scan shift and test overrides are off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
