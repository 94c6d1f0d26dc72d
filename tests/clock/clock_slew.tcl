# -----------------------------------------------------------------------------
# clock_slew.tcl : clock-pin slew against the constraints' clock limit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

set level  $::env(CLOCK_LEVEL)
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc    $::env(CLOCK_SDC)
set report $::env(CLOCK_REPORT)

# Absolute path with . and .. taken away, and links kept: the build folder
# can be a link to another disk and still lies in the project.
proc clock_absolute {path} {
    set parts {}
    foreach part [file split [file join [pwd] $path]] {
        switch -- $part {
            .       {}
            ..      { set parts [lrange $parts 0 end-1] }
            default { lappend parts $part }
        }
    }
    file join {*}$parts
}

set clock_project [clock_absolute [file join [file dirname [info script]] .. ..]]

proc clock_in_project {path} {
    expr {[string first $::clock_project/ [clock_absolute $path]] == 0}
}

# Limit from the constraints
# The mode file is evaluated in a child interpreter, so that the limit is the
# value the timer sees, however the files compute it. There
# set_max_transition records its arguments and every other command that Tcl
# does not know does nothing. Files outside the project (the sign-off
# command's procedures) are not sourced, and the calls to their procedures
# do nothing either.
proc clock_path_limits {sdc} {
    if {![file exists $sdc]} {
        clock_fail "missing $sdc"
    }
    set child [interp create]
    interp hide $child exit
    $child eval {
        namespace eval ::clock_check {
            variable files {}
            variable skipped {}
            variable calls {}
        }
    }
    interp alias $child ::clock_check::in_project {} clock_in_project
    $child eval {
        rename ::source ::clock_check::source
        proc ::source {args} {
            if {![::clock_check::in_project [lindex $args end]]} {
                lappend ::clock_check::skipped [lindex $args end]
                return
            }
            lappend ::clock_check::files [lindex $args end]
            uplevel 1 [list ::clock_check::source {*}$args]
        }
        proc ::set_max_transition {args} {
            lappend ::clock_check::calls [list [info script] $args]
        }
        proc ::unknown {args} {}
    }
    $child eval [list lappend ::clock_check::files $sdc]
    if {[catch {$child eval [list ::clock_check::source $sdc]} message]} {
        clock_fail "evaluation of $sdc failed: $message"
    }
    set ::limit_files [$child eval {set ::clock_check::files}]
    set ::skipped_files [$child eval {set ::clock_check::skipped}]
    set calls [$child eval {set ::clock_check::calls}]
    interp delete $child

    set limits {}
    foreach call $calls {
        lassign $call file arguments
        if {"-clock_path" ni $arguments} {
            continue
        }
        set value [lsearch -inline -not -glob $arguments -*]
        if {![string is double -strict $value] || $value <= 0.0} {
            clock_fail "unparsed set_max_transition in $file: $arguments"
        }
        lappend limits $value
    }
    return $limits
}

set limit_files {}
set skipped_files {}
set limits [clock_path_limits $sdc]
if {![llength $limits]} {
    clock_fail "no set_max_transition -clock_path in [join $limit_files {, }]"
}
set limit [tcl::mathfunc::min {*}$limits]

clock_read $level $corner $sdc $::env(CLOCK_TOP_DIR) $::env(CLOCK_SLICE_DIR)

# Slew at every pin of every clock network
set rows {}
set clock_lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set network [clock_network $clock]
    array unset count
    foreach class {port input output sink other} {
        set count($class) 0
    }
    set over 0
    set worst 0.0
    foreach {pin class} $network {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew <= 0.0} {
            clock_fail "no slew at [get_full_name $pin] ($name): '$slew'"
        }
        incr count($class)
        if {$slew > $limit} {
            incr over
        }
        set worst [expr {max($worst, $slew)}]
        lappend rows [list $slew $class $name [get_full_name $pin]]
    }
    if {$count(sink) == 0} {
        clock_fail "clock $name reaches no clock pin"
    }
    lappend clock_lines [format "%-8s %7d %5d %5d %5d %5d %5d %6d %6d %6.3f" $name \
        [expr {[llength $network] / 2}] $count(port) $count(input) $count(output) \
        $count(sink) $count(other) $::clock_stopped $over $worst]
}
if {![llength $rows]} {
    clock_fail "no clock pins in $level"
}
set rows [lsort -real -decreasing -index 0 $rows]
set failing {}
foreach row $rows {
    if {[lindex $row 0] > $limit} {
        lappend failing $row
    }
}
lassign [lindex $rows 0] worst_slew - - worst_pin

# Report
set file [open $report w]
puts $file "level $level mode $mode corner $corner"
puts $file "constraints [join $limit_files { }]"
puts $file "not sourced [expr {[llength $skipped_files] ? [join $skipped_files { }] : "none"}]"
puts $file [format "clock_path_limit_ns %.3f" $limit]
puts $file [format "pins_read %d" [llength $rows]]
puts $file [format "pins_over %d" [llength $failing]]
puts $file [format "worst_slew_ns %.3f %s" $worst_slew $worst_pin]
puts $file ""
puts $file "Pins per clock (stopped: arcs cut by case analysis or disabled timing)"
puts $file [format "%-8s %7s %5s %5s %5s %5s %5s %6s %6s %6s" \
    clock pins port in out sink other stopped over worst]
foreach line $clock_lines {
    puts $file $line
}
puts $file ""
puts $file "Pins over the limit"
if {![llength $failing]} {
    puts $file "none"
}
foreach row $failing {
    puts $file [format "%6.3f  %-7s %-8s %s" {*}$row]
}
puts $file ""
puts $file "Worst 20 pins"
foreach row [lrange $rows 0 19] {
    puts $file [format "%6.3f  %-7s %-8s %s" {*}$row]
}
close $file

puts [format "clock slew %s %s %s: limit %.3f ns, %d pins, %d over, worst %.3f ns at %s" \
    $level $mode $corner $limit [llength $rows] [llength $failing] $worst_slew $worst_pin]
if {[llength $failing]} {
    clock_fail "[llength $failing] clock pins over $limit ns in $level $mode $corner"
}
puts "CLOCK PASS"
