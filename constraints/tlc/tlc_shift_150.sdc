# ---------------------------------------------------------------------------
# tlc_shift_150.sdc : top-level constraints, scan shift mode, 150 MHz grade
# ---------------------------------------------------------------------------
set tlc_grade 150
set tlc_mode shift
source [file join [file dirname [info script]] tlc.sdc]
