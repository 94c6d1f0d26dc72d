# -----------------------------------------------------------------------------
# bist_150.sdc : tlc_slice memory BIST mode, 150 MHz grade
# -----------------------------------------------------------------------------
set tlc_grade 150
source [file join [file dirname [info script]] bist.sdc]
