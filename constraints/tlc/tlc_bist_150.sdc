# ---------------------------------------------------------------------------
# tlc_bist_150.sdc : top-level constraints, memory BIST mode at the core clock, 150 MHz grade
# ---------------------------------------------------------------------------
set tlc_grade 150
set tlc_mode bist
source [file join [file dirname [info script]] tlc.sdc]
