# -----------------------------------------------------------------------------
# shift_150.sdc : tlc_slice scan shift at the shift clock, 150 MHz grade
# -----------------------------------------------------------------------------
set tlc_grade 150
source [file join [file dirname [info script]] shift.sdc]
