# -----------------------------------------------------------------------------
# flat_timing.tcl : both levels timed flat with extracted parasitics
# -----------------------------------------------------------------------------
# Environment: FLAT_MODE (func, shift, bist), FLAT_CORNER (slow, fast),
# FLAT_SDC (the top's mode file of the grade), FLAT_TOP_DIR and FLAT_SLICE_DIR
# (the sign-off command's output folders of the two levels, holding
# layout/final.v and parasitics/*.spef), FLAT_REPORT.
# The run fails when a setup or hold slack is negative, or when an input is
# missing.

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

puts [format "flat timing %s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL: negative slack in $mode at $corner"
    exit 1
}
puts "FLAT PASS"
