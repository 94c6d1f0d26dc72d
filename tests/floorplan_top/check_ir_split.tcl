#!/usr/bin/env tclsh
# ---------------------------------------------------------------------------
# check_ir_split.tcl : static drop of top and partition, per rail
# ---------------------------------------------------------------------------
# tclsh check_ir_split.tcl TOP_REPORT.json TOP.def PARTITION_REPORT.json LEVEL_PCT TOTAL_PCT
#
# The drops of the two levels add, so each level keeps to LEVEL_PCT and
# their sum per rail to TOTAL_PCT. The top's report must be of TOP.def.

package require json

if {[llength $argv] != 5} {
    puts stderr "usage: check_ir_split.tcl TOP_REPORT.json TOP.def PARTITION_REPORT.json LEVEL_PCT TOTAL_PCT"
    exit 2
}
lassign $argv top_report top_layout partition_report level_limit total_limit

proc fail {text} {
    puts "IR split check: FAIL ($text)"
    exit 1
}

# Drop in percent of each rail, from the ir check's items drop/RAIL
proc rail_drops {report} {
    if {![file readable $report]} { fail "no sign-off report $report" }
    set channel [open $report]
    set data [json::json2dict [read $channel]]
    close $channel
    if {![dict exists $data checks ir items]} { fail "$report holds no ir check" }
    set drops {}
    foreach item [dict get $data checks ir items] {
        if {![regexp {^drop/(.+)$} [dict get $item name] -> rail]} continue
        if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> value]} {
            fail "$report: no figure in [dict get $item name]"
        }
        dict set drops $rail $value
    }
    if {![dict size $drops]} { fail "$report: the ir check gives no drop per rail" }
    return [list $data $drops]
}

lassign [rail_drops $top_report] top_data top_drops
lassign [rail_drops $partition_report] partition_data partition_drops

# The top's report must be of the current layout.
set digest [lindex [exec sha256sum $top_layout] 0]
if {![dict exists $top_data inputs $top_layout] || [dict get $top_data inputs $top_layout] ne $digest} {
    fail "$top_report is not of the current $top_layout"
}

set failures {}
puts [format "%-6s %8s %10s %8s" rail top partition total]
foreach rail [lsort [dict keys $top_drops]] {
    if {![dict exists $partition_drops $rail]} {
        lappend failures "rail $rail has no drop in $partition_report"
        continue
    }
    set top [dict get $top_drops $rail]
    set partition [dict get $partition_drops $rail]
    set total [expr {$top + $partition}]
    puts [format "%-6s %7.3f%% %9.3f%% %7.3f%%" $rail $top $partition $total]
    if {$top > $level_limit} { lappend failures [format "%s: top %.3f%% over %.2f%%" $rail $top $level_limit] }
    if {$partition > $level_limit} { lappend failures [format "%s: partition %.3f%% over %.2f%%" $rail $partition $level_limit] }
    if {$total > $total_limit} { lappend failures [format "%s: %.3f%% in all, over %.2f%%" $rail $total $total_limit] }
}
if {[llength $failures]} { fail [join $failures "; "] }
puts "IR split check: pass"
