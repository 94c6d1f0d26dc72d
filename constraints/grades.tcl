# -----------------------------------------------------------------------------
# grades.tcl : core clock and transition limits by speed grade
# -----------------------------------------------------------------------------

# Both levels read the grade's row. The core period applies in func and bist,
# and the edges are derived from it in the specification, section 18.
#                 core period  clock edge  data edge
set speed_grades {
    133           {7.5         0.30        0.75}
    150           {6.666       0.26        0.66}
}

if {![info exists tlc_grade]} {
    set tlc_grade 133
}
if {![dict exists $speed_grades $tlc_grade]} {
    error "grades.tcl: unknown speed grade $tlc_grade"
}
lassign [dict get $speed_grades $tlc_grade] core_period clock_edge data_edge
