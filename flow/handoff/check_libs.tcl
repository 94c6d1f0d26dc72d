# -----------------------------------------------------------------------------
# check_libs.tcl : corners of a level's timing views kept apart
# -----------------------------------------------------------------------------
# tclsh check_libs.tcl SLOW.lib TYP.lib FAST.lib

set voltages {1.08 1.20 1.32}

proc fail {message} {
    puts "LIB FAIL: $message"
    exit 1
}

# Supply voltage and the minimum period of each clock pin
proc read_view {path} {
    if {![file exists $path]} { fail "missing $path" }
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} { fail "$path has no nom_voltage" }
    set periods {}
    set pin ""
    set in_period 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            set in_period 0
        } elseif {[regexp {timing_type\s*:\s*minimum_period} $line]} {
            set in_period 1
        } elseif {$in_period && [regexp {values\("([0-9.eE+-]+)"\)} $line -> value]} {
            dict set periods $pin $value
            set in_period 0
        }
    }
    if {![dict size $periods]} { fail "$path has no minimum period on any clock pin" }
    list $voltage $periods
}

if {[llength $argv] != 3} { fail "give the slow, typical and fast views" }
set views [lmap path $argv { read_view $path }]

foreach path $argv view $views voltage $voltages {
    if {abs([lindex $view 0] - $voltage) > 0.001} {
        fail "[file tail $path] is at [lindex $view 0] V, not $voltage V"
    }
}

# A corner that took another's delays shows as a period out of order.
lassign $views slow typical fast
dict for {pin period} [lindex $slow 1] {
    foreach other [list $typical $fast] path [lrange $argv 1 2] {
        if {![dict exists [lindex $other 1] $pin]} { fail "[file tail $path] has no minimum period on $pin" }
    }
    set typical_period [dict get [lindex $typical 1] $pin]
    set fast_period [dict get [lindex $fast 1] $pin]
    if {!($period > $typical_period && $typical_period > $fast_period)} {
        fail "minimum period of $pin is $period, $typical_period and $fast_period ns at slow, typical and fast"
    }
    puts [format "%-10s minimum period %.3f, %.3f, %.3f ns" $pin $period $typical_period $fast_period]
}
puts "LIB PASS: [join [lmap path $argv { file tail $path }] {, }]"
