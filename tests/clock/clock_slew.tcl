# -----------------------------------------------------------------------------
# clock_slew.tcl : clock-pin slew against the constraints' clock limit
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

set level  $::env(CLOCK_LEVEL)
set mode   $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set sdc    $::env(CLOCK_SDC)
set report $::env(CLOCK_REPORT)

# Limit from the constraints
# The mode file and every file it sources from its own folder are read as
# text, so that a constraint set without the line fails here. The tightest
# value found is the limit.
proc clock_path_limits {file} {
    if {![file exists $file]} {
        clock_fail "missing $file"
    }
    lappend ::limit_files $file
    set limits {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        set line [string trim $line]
        if {[string match "#*" $line]} {
            continue
        }
        if {[regexp {^source\s+\[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
            lappend limits {*}[clock_path_limits [file join [file dirname $file] $name]]
        } elseif {[regexp {set_max_transition\s.*-clock_path} $line]} {
            set value [lsearch -inline -regexp [lrange $line 1 end] {^[0-9]*\.?[0-9]+$}]
            if {$value eq ""} {
                clock_fail "unparsed line in $file: $line"
            }
            lappend limits $value
        }
    }
    close $channel
    return $limits
}

set limit_files {}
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
