# ---------------------------------------------------------------------------
# tlc_func_150.sdc : top-level constraints, functional mode, 150 MHz grade
# ---------------------------------------------------------------------------
set tlc_grade 150
set tlc_mode func
source [file join [file dirname [info script]] tlc.sdc]
