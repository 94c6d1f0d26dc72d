#!/usr/bin/env tclsh
# -----------------------------------------------------------------------------
# check_ir_share.tcl : partition IR drop against its share of the budget
# -----------------------------------------------------------------------------
# tclsh check_ir_share.tcl REPORT.json LAYOUT.def SHARE_PCT

package require json

lassign $argv report layout share
if {[llength $argv] != 3} {
    puts stderr "usage: check_ir_share.tcl REPORT.json LAYOUT.def SHARE_PCT"
    exit 2
}

proc fail {text} {
    puts "IR share check: FAIL ($text)"
    exit 1
}

if {![file readable $report]} { fail "no sign-off report $report" }
set channel [open $report]
set data [json::json2dict [read $channel]]
close $channel

# The report must be of this layout.
set digest [lindex [exec sha256sum $layout] 0]
if {![dict exists $data inputs $layout] || [dict get $data inputs $layout] ne $digest} {
    fail "$report is not of the current $layout"
}
if {![dict exists $data checks ir status]} { fail "the report holds no ir check" }
set status [dict get $data checks ir status]

set drop ""
foreach place [list [dict get $data checks ir] $data] {
    if {[dict exists $place figures ir_drop_pct]} {
        set drop [dict get $place figures ir_drop_pct]
        break
    }
}
if {$drop eq ""} { fail "the ir check gives no ir_drop_pct (status $status)" }
# A check's figure is a table with its value.
if {[llength $drop] > 1 && [dict exists $drop value]} { set drop [dict get $drop value] }
if {![string is double -strict $drop]} { fail "ir_drop_pct reads '$drop'" }

puts [format "%-16s %s" "ir check" $status]
puts [format "%-16s %.3f %%" "worst drop" $drop]
puts [format "%-16s %.3f %%" "share" $share]
if {$drop > $share} { fail [format "%.3f %% over the share of %.3f %%" $drop $share] }
puts "IR share check: pass"
