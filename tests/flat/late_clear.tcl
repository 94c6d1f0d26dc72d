# -----------------------------------------------------------------------------
# late_clear.tcl : planted fault, one engine register clears late
# -----------------------------------------------------------------------------
# Sourced after the constraints by the flat timing and the macro slack check.
# Only the clear arc of the register that drives B_ADDR[0] of lane 0 changes,
# through a one-line delay file, so only a check that times the reset edge
# can see it.

set register [lindex [get_cells -hierarchical *u_lane0.u_engine.b_addr_q?0?*] 0]
if {$register eq ""} {
    error "late clear: no address register of lane 0 found"
}
set name [get_full_name $register]
set master [get_property $register ref_name]

# SDF names escape every character but letters, digits and the divider
set path ""
set leaf $name
if {[regexp {^([^/]+)/(.*)$} $name -> path leaf]} {}
regsub -all {([^A-Za-z0-9_])} $leaf {\\\1} escaped

set sdf_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] late_clear_[pid].sdf]
set sdf [open $sdf_file w]
puts $sdf "(DELAYFILE (SDFVERSION \"3.0\") (DIVIDER /) (TIMESCALE 1ns)"
puts $sdf " (CELL (CELLTYPE \"$master\") (INSTANCE $escaped)"
puts $sdf "  (DELAY (ABSOLUTE (IOPATH (negedge RESET_B) Q (6.0:6.0:6.0) (6.0:6.0:6.0))))))"
close $sdf
if {$path eq ""} {
    read_sdf $sdf_file
} else {
    read_sdf -path $path $sdf_file
}
file delete $sdf_file
puts "late clear: $name/RESET_B to Q set to 6.0 ns"
