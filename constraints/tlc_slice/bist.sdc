# -----------------------------------------------------------------------------
# bist.sdc : tlc_slice memory BIST mode
# -----------------------------------------------------------------------------

# Clock clk
set clk_period 7.5
source [file join [file dirname [info script]] clock.sdc]

# Test inputs
# Memory BIST runs on the functional clock tree with the test overrides off.
set_case_analysis 0 [get_ports test_mode]
# Memory BIST: every flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ports.sdc]
