# ---------------------------------------------------------------------------
# tlc_shift.sdc : top-level constraints, scan shift mode
# ---------------------------------------------------------------------------
set tlc_grade 133
set tlc_mode shift
source [file join [file dirname [info script]] tlc.sdc]
