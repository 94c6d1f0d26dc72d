# ---------------------------------------------------------------------------
# tlc_func.sdc : top-level constraints, functional mode
# ---------------------------------------------------------------------------
set tlc_grade 133
set tlc_mode func
source [file join [file dirname [info script]] tlc.sdc]
