# ---------------------------------------------------------------------------
# tlc_bist.sdc : top-level constraints, memory BIST mode at the core clock
# ---------------------------------------------------------------------------
set tlc_grade 133
set tlc_mode bist
source [file join [file dirname [info script]] tlc.sdc]
