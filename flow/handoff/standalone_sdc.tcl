# -----------------------------------------------------------------------------
# standalone_sdc.tcl : hand-off constraints written and checked per mode
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] libraries.tcl]

# The constraints are read at global level and set variables of their own,
# so this script keeps its settings in a namespace.
namespace eval handoff {
    variable step      $::env(SDC_STEP)
    variable level     $::env(SDC_LEVEL)
    variable corner    $::env(SDC_CORNER)
    variable sdc       $::env(SDC_HANDOFF)
    variable values    $::env(SDC_REFERENCE)
    variable tolerance 0.001  ;# ns, and pF for the load
}

proc fail {message} {
    puts "SDC FAIL: $message"
    exit 1
}

set inputs [list $::env(SDC_NETLIST) $::env(SDC_SPEF) {*}$::env(SDC_LIBS)]
if {$handoff::step eq "write"} { lappend inputs $::env(SDC_SOURCE) } else { lappend inputs $handoff::sdc $handoff::values }
foreach input $inputs {
    if {![file exists $input]} { fail "missing $input" }
}

# ===========================================================================
# Text of the hand-off file
# ===========================================================================
# It must stand alone: no installed file and no path of this machine's tools.
if {$handoff::step eq "check"} {
    set file [open $handoff::sdc]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        if {[regexp {^\s*source\M} $line]} { fail "$handoff::sdc:$number sources a file: $line" }
        if {[string first /opt/ $line] >= 0} { fail "$handoff::sdc:$number names an installed path: $line" }
    }
    close $file
}

# ===========================================================================
# Final timing session
# ===========================================================================
read_corner_libraries $handoff::corner $::env(SDC_LIBS)
read_verilog $::env(SDC_NETLIST)
link_design $handoff::level
read_spef $::env(SDC_SPEF)

if {$handoff::step eq "write"} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_SOURCE)
    set_propagated_clock [all_clocks]
} else {
    read_sdc $handoff::sdc
}

# The design rule checks stand for the limits and loads, which timing slack
# alone would not show.
set results [dict create \
    setup_wns_ns      [worst_slack -max] \
    hold_wns_ns       [worst_slack -min] \
    endpoints         [sta::endpoint_count] \
    slew_slack        [sta::max_slew_check_slack] \
    slew_limit        [sta::max_slew_check_limit] \
    capacitance_slack [sta::max_capacitance_check_slack] \
    fanout_slack      [sta::max_fanout_check_slack]]
dict for {key value} $results { puts [format "%-17s %s" $key $value] }

# ===========================================================================
# Hand-off file and the values it must give again
# ===========================================================================
if {$handoff::step eq "write"} {
    file mkdir [file dirname $handoff::sdc] [file dirname $handoff::values]
    write_sdc -digits 6 $handoff::sdc
    set file [open $handoff::values w]
    dict for {key value} $results { puts $file "$key $value" }
    close $file
    puts "SDC WRITTEN: $handoff::sdc"
    exit 0
}

set file [open $handoff::values]
set expected [dict create {*}[read $file]]
close $file
dict for {key value} $results {
    if {![dict exists $expected $key]} { fail "$handoff::values has no $key" }
    set original [dict get $expected $key]
    if {$key eq "endpoints" ? $value != $original : abs($value - $original) > $handoff::tolerance} {
        fail [format "%s %s gives %s %.4f, the original constraints %.4f" \
            $handoff::level [file tail $handoff::sdc] $key $value $original]
    }
}
puts [format "SDC PASS: %s, setup %.4f ns, hold %.4f ns, %d endpoints and the design rules as the original constraints" \
    [file tail $handoff::sdc] [dict get $results setup_wns_ns] [dict get $results hold_wns_ns] [dict get $results endpoints]]
