# -----------------------------------------------------------------------------
# flat_timing.tcl : both levels timed flat with extracted parasitics
# -----------------------------------------------------------------------------
# Environment: FLAT_MODE (func, shift, bist), FLAT_CORNER (slow, fast),
# FLAT_SDC (the top's mode file of the grade), FLAT_TOP_DIR and FLAT_SLICE_DIR
# (the sign-off command's output folders of the two levels, holding
# layout/final.v and parasitics/*.spef), FLAT_REPORT.
# The run fails when a setup or hold slack is negative, when a path of the
# reset edge misses (below), or when an input is missing. FLAT_EXTRA, when
# set, names a Tcl file sourced after the constraints (a planted fault).

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top    $::env(FLAT_TOP_DIR)
set slice  $::env(FLAT_SLICE_DIR)
set report $::env(FLAT_REPORT)
set sdc    $::env(FLAT_SDC)

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
switch -- $corner {
    slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
    fast    { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
    default { error "flat timing: unknown corner $corner" }
}

# Inputs, all present or the run fails
set inputs [list \
    $top/layout/final.v $slice/layout/final.v \
    $top/parasitics/$cell_corner.spef $slice/parasitics/$cell_corner.spef \
    $sdc]
foreach input $inputs {
    if {![file exists $input]} {
        puts "FLAT FAIL: missing $input"
        exit 1
    }
}

# Libraries of the corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib

# Both netlists, linked flat
read_verilog $slice/layout/final.v
read_verilog $top/layout/final.v
link_design tlc

# Parasitics: the top's, then each partition's under its instance
read_spef $top/parasitics/$cell_corner.spef
foreach instance {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $instance $slice/parasitics/$cell_corner.spef
}

# Constraints after the clock tree: port budgets count from the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA)] && $::env(FLAT_EXTRA) ne ""} {
    source $::env(FLAT_EXTRA)
}

# Results
set setup [worst_slack -max]
set hold  [worst_slack -min]
set file [open $report w]
puts $file "mode $mode corner $corner constraints $sdc"
puts $file [format "setup_wns_ns      %.3f" $setup]
puts $file [format "setup_tns_ns      %.3f" [total_negative_slack -max]]
puts $file [format "hold_wns_ns       %.3f" $hold]
puts $file [format "hold_tns_ns       %.3f" [total_negative_slack -min]]
puts $file [format "endpoints         %d" [sta::endpoint_count]]
puts $file [format "setup_failing     %d" [sta::endpoint_violation_count max]]
puts $file [format "hold_failing      %d" [sta::endpoint_violation_count min]]
close $file
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $report

# ===== Reset edge =====
# The core reset asserts on a clock edge and clears registers through their
# RESET_B pins, which the timer leaves untimed unless the clear arcs are on.
# A register that the same reset clears cannot take a wrong value from them,
# so only endpoints that no reset clears are judged: the macros' inputs, the
# output ports and the registers without a clear. The scan outputs are left
# out, because in shift the resets are held inactive and in the other modes
# the ports carry no function. The macros' functional pins keep the 300 ps of
# the specification in func, every other endpoint 0.
set ::sta_preset_clear_arcs_enabled 1
set clear_pins [get_pins -hierarchical */RESET_B]
if {[llength $clear_pins] == 0} {
    puts "FLAT FAIL: no clear pin found"
    exit 1
}

set macro_pins {}
set bist_pins {}
foreach macro [get_cells -hierarchical -filter "ref_name == $sram"] {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {[string match *CLK $name]} continue
        if {[string match *_BIST_* $name]} { lappend bist_pins $pin } else { lappend macro_pins $pin }
    }
}
set output_ports {}
foreach port [get_ports -filter "direction == output"] {
    if {![string match scan_out* [get_full_name $port]]} { lappend output_ports $port }
}
set register_pins {}
foreach clear $clear_pins {
    set slack [get_property $clear slack_min]
    if {$slack ne "" && $slack < 1e20} continue
    set register [get_cells -of_objects $clear]
    lappend register_pins {*}[get_pins -of_objects $register -filter "direction == input"]
}
if {[llength $macro_pins] == 0 || [llength $bist_pins] == 0 || [llength $output_ports] == 0} {
    puts "FLAT FAIL: reset edge endpoints not found"
    exit 1
}

# worst slack through a clear pin into each class of endpoint
proc reset_edge_slack {clear_pins endpoints delay} {
    if {[llength $endpoints] == 0} { return "" }
    set paths [find_timing_paths -through $clear_pins -to $endpoints -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { return "" }
    return [get_property [lindex $paths 0] slack]
}

set macro_margin [expr {$mode eq "func" ? 0.300 : 0.0}]
set file [open $report a]
set edge_fail 0
foreach {class endpoints margin} [list macro $macro_pins $macro_margin bist $bist_pins 0.0 \
                                        output $output_ports 0.0 register $register_pins 0.0] {
    foreach {check delay} {setup max hold min} {
        set slack [reset_edge_slack $clear_pins $endpoints $delay]
        set bar [expr {$check eq "setup" ? $margin : 0.0}]
        if {$slack eq ""} {
            set text "none"
        } else {
            set text [format "%.3f" $slack]
            if {$slack < $bar} { set edge_fail 1 }
        }
        puts $file [format "reset_edge_%-8s %-5s %s" $class $check $text]
        puts [format "reset edge %s %s: %s ns (bar %.3f)" $class $check $text $bar]
    }
}
puts $file [format "reset_edge_endpoints %d macro pins, %d BIST pins, %d ports, %d register pins" \
    [llength $macro_pins] [llength $bist_pins] [llength $output_ports] [llength $register_pins]]
report_checks -through $clear_pins -to $macro_pins -path_delay max -digits 3 >> $report
report_checks -through $clear_pins -to $macro_pins -path_delay min -digits 3 >> $report
report_checks -through $clear_pins -to $output_ports -path_delay max -digits 3 >> $report
close $file

puts [format "flat timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL: negative slack in $mode at $corner"
    exit 1
}
if {$edge_fail} {
    puts "FLAT FAIL: a path of the reset edge misses in $mode at $corner"
    exit 1
}
puts "FLAT PASS"
