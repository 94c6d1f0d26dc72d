# -----------------------------------------------------------------------------
# func_150.sdc : tlc_slice functional mode, 150 MHz grade
# -----------------------------------------------------------------------------
set tlc_grade 150
source [file join [file dirname [info script]] func.sdc]
