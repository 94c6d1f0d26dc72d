# ---------------------------------------------------------------------------
# clock.tcl : clock trees of the top and repair after them
# ---------------------------------------------------------------------------
set stage_input 4_detail
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] regions.tcl]
source [file join [file dirname [info script]] .. lib common.tcl]
source [file join [file dirname [info script]] checks.tcl]
if {$constraint_warnings} {
    stop_flow "$constraint_warnings constraint(s) matched nothing"
}

# ===========================================================================
# Trees
# ===========================================================================
# Buffers evenly from a clock pin to the root of its tree, the first at the
# pin, no two farther apart than pitch um
proc buffer_clock_trunk {port cell pitch} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    # repeaters that the tree builder left on the way go first
    set stray {}
    set net [$block findNet $port]
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        if {[llength $loads] != 1} {
            stop_flow "$port drives [llength $loads] pins, not one root"
        }
        set root [lindex $loads 0]
        set inst [$root getInst]
        if {[string match clkbuf* [$inst getName]] || ![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
        lappend stray [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    if {[llength $stray]} {
        remove_buffers {*}$stray
        set net [$block findNet $port]
    }
    set start [[lindex [$net getBTerms] 0] getBBox]
    set end [$root getBBox]
    set x0 [expr {([$start xMin] + [$start xMax]) / 2.0 / $micron}]
    set y0 [expr {([$start yMin] + [$start yMax]) / 2.0 / $micron}]
    set x1 [expr {([$end xMin] + [$end xMax]) / 2.0 / $micron}]
    set y1 [expr {([$end yMin] + [$end yMax]) / 2.0 / $micron}]
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $pitch))}]
    set buffers {}
    set driven $port
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {double($index) / $count}]
        set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        set name [get_full_name [insert_buffer -net $driven -buffer_cell $cell -location $location \
            -buffer_name ${port}_trunk_$index -net_name ${port}_trunk_$index]]
        lappend buffers $name
        set driven [[[[$block findInst $name] findITerm X] getNet] getName]
    }
    set_dont_touch [get_cells $buffers]
    puts "clock trunk $port: $count buffers over [format %.0f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] um"
}

# clk reaches the partitions' clock pins and the top's registers, cfg_clk
# the register port. The tree builder takes each partition's insertion delay
# from the max_clock_tree_path of its timing view, so the spine registers
# are clocked about as late as the partitions' port registers. The kit's
# fanout limit of 8 binds clock nets too.
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
    set tree_options [tree_skew_options $clock_max_skew]
}
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -distance_between_buffers $clock_buffer_distance {*}$tree_options
set_propagated_clock [all_clocks]
# The port's driver would take the whole wire from the clk pin to the
# tree's root, so a buffer at the pin and repeaters on the way keep the
# clock transition limit.
buffer_clock_trunk clk $clock_root_buffer $clock_repeater_pitch

adopt_into_regions $region_adopt_margin
detailed_placement

# Port budgets count from the mean arrival at the registers once a tree
# exists, so the constraints are read again.
set ::clock_tree_built 1
if {[read_constraints]} {
    stop_flow "constraints matched nothing after the tree"
}
set_propagated_clock [all_clocks]

# ===========================================================================
# Repair at both corners
# ===========================================================================
estimate_parasitics -placement
functional_setup { repair_timing -setup -setup_margin $setup_margin }
repair_timing -hold -hold_margin $hold_margin
global_connect
require_supplies_connected

adopt_into_regions $region_adopt_margin
detailed_placement
estimate_parasitics -placement
functional_setup { repair_timing -setup -setup_margin $setup_margin }
adopt_into_regions $region_adopt_margin
detailed_placement
optimize_mirroring
check_placement -verbose
require_legal_blocks

# ===========================================================================
# Checks and reports
# ===========================================================================
estimate_parasitics -placement
check_clock_fanout $clock_leaf_size
check_scan_enable scan_en $clock_leaf_size
report_clock_latencies $build/5_clock.latency.rpt
report_design_area
functional_setup { report_worst_slack -max }
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout

save_stage 5_clock
