# -----------------------------------------------------------------------------
# clock.tcl : tlc_slice clock tree and repair behind it
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/checks.tcl

load_stage placed
read_sdc $::env(SDC)
set_wire_values
estimate_parasitics -placement

set block [ord::get_db_block]

proc center_of {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        set box [[[ord::get_db_block] findITerm [get_full_name $pin]] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] / $dbu}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] / $dbu}]
}

# ===== Macro subtrees =====
# Each macro's four clock pins share one net behind its clock gate, their
# own leaf. A root buffer at those pins drives the gate and a parent buffer,
# and the parent drives eight leaves of eight read capture registers, cut in
# order along the pin edge. The subtree is built by hand so that the macro
# and its captures share one node and their skew stays fixed whatever the
# tree builder does above it.
set macro_cells [get_cells -filter "ref_name == $sram_master" *]
if {[llength $macro_cells] != 4} { error "expected 4 macros of $sram_master, found [llength $macro_cells]" }
foreach macro $macro_cells {
    set name [get_full_name $macro]
    if {![regexp {lane[^0-9]*([0-3])} $name -> lane]} { error "no lane number in $name" }

    # Clock pins and their gate
    set clock_pins [get_pins $name/*CLK]
    set clock_net [get_nets -of_objects [get_pins $name/A_CLK]]
    foreach pin $clock_pins {
        if {[get_full_name [get_nets -of_objects $pin]] ne [get_full_name $clock_net]} {
            error "[get_full_name $pin] is not on the net of $name/A_CLK"
        }
    }
    set gate [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    if {[get_property $gate ref_name] ne "sg13g2_slgcp_1"} { error "$name is not clocked by a clock gate" }

    # Read capture registers, ordered along the pin edge
    set captures [get_cells "u_lane${lane}.u_engine.capture_a* u_lane${lane}.u_engine.capture_b*"]
    if {[llength $captures] != $macro_leaves * $clock_leaf_size} {
        error "lane $lane has [llength $captures] read capture registers, not [expr {$macro_leaves * $clock_leaf_size}]"
    }
    set ordered [lsort -real -index 1 [lmap cell $captures {
        list $cell [lindex [center_of [get_pins [get_full_name $cell]/CLK]] 0]
    }]]

    # The subtree stands just outside the keep-out, above the clock pins.
    set macro_box [[$block findInst $name] getBBox]
    set anchor_x [lindex [center_of $clock_pins] 0]
    set anchor_y [expr {[ord::dbu_to_microns [$macro_box yMax]] + $pin_keepout + 2.0}]

    # Leaves
    set leaves {}
    set group_size [expr {[llength $ordered] / $macro_leaves}]
    for {set leaf 0} {$leaf < $macro_leaves} {incr leaf} {
        set group [lrange $ordered [expr {$leaf * $group_size}] [expr {($leaf + 1) * $group_size - 1}]]
        set pins [lmap item $group { get_pins [get_full_name [lindex $item 0]]/CLK }]
        lassign [center_of $pins] x y
        lappend leaves [insert_buffer -buffer_cell $macro_leaf_cell -load_pins $pins \
            -location [list $x $anchor_y] \
            -buffer_name clk_ram${lane}_leaf$leaf -net_name clk_ram${lane}_leaf$leaf]
    }

    # Parent and root
    set parent [insert_buffer -buffer_cell $macro_parent_cell \
        -load_pins [lmap cell $leaves { get_pins [get_full_name $cell]/A }] \
        -location [list $anchor_x $anchor_y] \
        -buffer_name clk_ram${lane}_parent -net_name clk_ram${lane}_parent]
    set root [insert_buffer -buffer_cell $macro_root_cell \
        -load_pins [list [get_pins [get_full_name $parent]/A] [get_pins [get_full_name $gate]/CLK]] \
        -location [list $anchor_x $anchor_y] \
        -buffer_name clk_ram${lane}_root -net_name clk_ram${lane}_root]

    # The kit's only clock gate with a test enable is weak, so a buffer
    # behind it drives the macro's four clock pins. The gate moves beside the
    # root, so that this leaf is short.
    set macro_buffer [insert_buffer -buffer_cell $macro_root_cell -load_pins $clock_pins \
        -location [list $anchor_x $anchor_y] \
        -buffer_name clk_ram${lane}_macro -net_name clk_ram${lane}_macro]
    set gate_inst [$block findInst [get_full_name $gate]]
    $gate_inst setLocation [ord::microns_to_dbu $anchor_x] [ord::microns_to_dbu $anchor_y]
    $gate_inst setPlacementStatus PLACED

    # The tree builder would otherwise buffer these nets again.
    set cells [concat $leaves [list $parent $root $macro_buffer]]
    set_dont_touch $cells
    set_dont_touch [get_nets -of_objects [get_pins -of_objects [concat $cells [list $gate]] -filter "direction == output"]]
}
detailed_placement

# ===== Tree =====
# The tree builder balances the macro roots as sinks with their own
# insertion delay, and the kit's fanout limit holds on every clock net. The
# skew bound is an option of the layout tool's own, given by its hooks.
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
    set tree_options [tree_skew_options $clock_skew]
}
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter 60 \
    {*}$tree_options
set_propagated_clock [all_clocks]

# Entry buffer
# The clk pin drives one buffer beside it, so that the pin's load is a single
# gate input, as the timing view gives it, and the wire to the tree's root is
# driven from inside the partition.
set clock_pin [[$block findBTerm clk] getBBox]
set entry_x [ord::dbu_to_microns [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set entry_y [expr {[ord::dbu_to_microns [$clock_pin yMin]] - $entry_depth}]
set entry [insert_buffer -net clk -buffer_cell $clock_root -location [list $entry_x $entry_y] \
    -buffer_name clk_entry -net_name clk_entry]
set_dont_touch $entry
detailed_placement

# Port budgets count from the mean clock arrival once the tree stands, so the
# constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair
# Both corners are loaded, so hold is mended at the slow and the fast one.
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement

# ===== Checks =====
check_placement -verbose
global_connect
check_supplies {VDD VSS}
estimate_parasitics -placement
check_constraints
check_clock_fanout $clock_leaf_size
check_macro_subtrees $build_dir/clock.tree.rpt
check_clock_gates test_mode
check_scan_enable scan_en $clock_leaf_size
report_stage clock
save_stage clock
