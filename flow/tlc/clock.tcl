# ---------------------------------------------------------------------------
# clock.tcl : clock distribution of the top and repair after it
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
# Clock distribution
# ===========================================================================
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc box_centre {box} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# A placed clock buffer on input_net; returns the net that it drives.
proc clock_buffer {name cell location input_net} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    # A buffer inside a fence joins it, or legalization pushes it out.
    set point_x [ord::microns_to_dbu $x]
    set point_y [ord::microns_to_dbu $y]
    foreach region [$block getRegions] {
        foreach area [$region getBoundaries] {
            if {$point_x >= [$area xMin] && $point_x <= [$area xMax] && $point_y >= [$area yMin] && $point_y <= [$area yMax]} {
                [lindex [$region getGroups] 0] addInst $inst
                break
            }
        }
        if {[$inst getGroup] ne "NULL"} break
    }
    [$inst findITerm A] connect $input_net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    lappend ::clock_plan_cells $name
    return $output
}

# Buffers along a Manhattan path of way points, one at the first point and
# then evenly, no two farther apart than the repeater pitch; returns the net
# at the last point.
proc clock_wire {name points input_net} {
    set legs {}
    set length 0.0
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend legs [list $from $to $leg]
        set length [expr {$length + $leg}]
    }
    set count [expr {max(1, int(ceil($length / $::clock_repeater_pitch - 1e-6)))}]
    set net $input_net
    set placed {}
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {$length * $index / $count}]
        foreach leg $legs {
            lassign $leg from to leg_length
            if {$along <= $leg_length + 1e-6} break
            set along [expr {$along - $leg_length}]
        }
        set share [expr {$leg_length > 0 ? $along / $leg_length : 0.0}]
        set location [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                           [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        set net [clock_buffer ${name}_$index $::clock_root_buffer $location $net]
        set ::clock_last_buffer ${name}_$index
        lappend placed [format "(%.0f, %.0f)" {*}$location]
    }
    puts [format "clock wire %-20s %6.0f um, %d buffers at %s" $name $length $count [join $placed " "]]
    return $net
}

# ----- Sinks by query -----
# Every clk sink is a partition's clock pin or a register of one of the top's
# regions; the registers of each region form one group behind one tap.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partition_pins [dict create]
set groups [dict create]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        dict set partition_pins [$inst getName] $iterm
    } elseif {[$inst getGroup] ne "NULL"} {
        dict lappend groups [[$inst getGroup] getName] $iterm
    } else {
        stop_flow "clk sink [$inst getName] lies in no region"
    }
}
if {[lsort [dict keys $partition_pins]] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    stop_flow "clk reaches the partitions [dict keys $partition_pins]"
}

# ----- Way points -----
# Taps stand in the spine, tap_offset um in front of each partition's clk
# pin. The short-arm partitions (turned) face +x, the long-arm ones +y.
foreach name [dict keys $partition_pins] {
    lassign [box_centre [[dict get $partition_pins $name] getBBox]] x y
    set orient [[$block findInst $name] getOrient]
    if {$orient eq "R270"} {
        dict set taps $name [list [expr {$x + $clock_tap_offset}] $y]
    } else {
        dict set taps $name [list $x [expr {$y + $clock_tap_offset}]]
    }
}
lassign [dict get $taps u_slice0] short_x short_y0
lassign [dict get $taps u_slice1] - short_y1
lassign [dict get $taps u_slice2] long_x0 long_y
lassign [dict get $taps u_slice3] long_x1 -
set short_node [list $short_x [expr {($short_y0 + $short_y1) / 2.0}]]
set long_node  [list [expr {($long_x0 + $long_x1) / 2.0}] $long_y]

# The root lies on the long arm's tap line, as far by wire from the short
# arm's node as from the long arm's, so that both halves of the tree match.
set root_x [expr {([lindex $long_node 0] + $short_x - abs([lindex $short_node 1] - $long_y)) / 2.0}]
set root [list $root_x $long_y]

lassign [box_centre [$clock_port getBBox]] pin_x pin_y
set core [$block getCoreArea]
set entry [list [expr {[$core xMin] / double($micron) + $clock_tap_offset}] [expr {max($pin_y, [$core yMin] / double($micron) + $clock_tap_offset)}]]

# ----- Trunk and partition branches -----
# clk runs along the control strip and up the short arm's spine to the root,
# then as an H to the four partition taps.
set clock_plan_cells {}
set trunk [clock_wire clk_trunk [list $entry [list $short_x [lindex $entry 1]] [list $short_x $long_y] $root] $clock_net]
set short_net [clock_wire clk_short [list $root [list $short_x $long_y] $short_node] $trunk]
set long_net  [clock_wire clk_long  [list $root $long_node] $trunk]
set tap_nets [dict create]
foreach name {u_slice0 u_slice1} {
    dict set tap_nets $name [clock_wire clk_tap_$name [list $short_node [dict get $taps $name]] $short_net]
}
foreach name {u_slice2 u_slice3} {
    dict set tap_nets $name [clock_wire clk_tap_$name [list $long_node [dict get $taps $name]] $long_net]
}
foreach name [dict keys $partition_pins] {
    set iterm [dict get $partition_pins $name]
    $iterm disconnect
    $iterm connect [dict get $tap_nets $name]
}

# ----- Register groups -----
# The top's registers hang on a second tree from the root, which shares the
# delay that makes up for the partitions' own insertion delay. The spines and
# the output region follow the partitions' H to their taps, the groups of the
# corner go straight from the root. Each group gets its own root buffer near
# its registers, and the tree builder makes its leaves.
set register_net [clock_buffer clk_registers $clock_root_buffer $root $trunk]
set register_short [clock_wire clk_registers_short [list $root [list $short_x $long_y] $short_node] $register_net]
set register_long  [clock_wire clk_registers_long  [list $root $long_node] $register_net]
set group_feeds [dict create \
    spine0 [list $register_short $short_node [dict get $taps u_slice0] u_slice0] \
    spine1 [list $register_short $short_node [dict get $taps u_slice1] u_slice1] \
    spine2 [list $register_long  $long_node  [dict get $taps u_slice2] u_slice2] \
    spine3 [list $register_long  $long_node  [dict get $taps u_slice3] u_slice3] \
    output [list $register_long  $long_node  [dict get $taps u_slice3] u_slice3]]
set group_nets {}
dict for {group iterms} $groups {
    set xs 0.0
    set ys 0.0
    foreach iterm $iterms {
        lassign [box_centre [[$iterm getInst] getBBox]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set centre [list [expr {$xs / [llength $iterms]}] [expr {$ys / [llength $iterms]}]]
    if {[dict exists $group_feeds $group]} {
        lassign [dict get $group_feeds $group] feed_net node tap
        set points [list $node $tap [list [lindex $centre 0] [lindex $tap 1]] $centre]
    } else {
        set feed_net $register_net
        set points [list $root [list [lindex $centre 0] [lindex $root 1]] $centre]
    }
    set group_net [clock_wire clk_$group $points $feed_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $group_net
    }
    dict set group_roots $group $clock_last_buffer
    lappend group_nets [$group_net getName]
}
puts "clock plan: [llength $clock_plan_cells] buffers, root at [format {(%.0f, %.0f)} {*}$root]"

# ----- Leaves -----
# The tree builder makes the leaf clusters behind each group's root, and the
# register port's tree. The kit's fanout limit of 8 binds clock nets too.
set tree_options {}
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
    set tree_options [tree_skew_options $clock_max_skew]
}
set config_net [[[$block findBTerm cfg_clk] getNet] getName]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_diameter \
    -clk_nets [concat $group_nets [list $config_net]] {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----- Group delays -----
# A partition's registers lie the view's insertion delay behind its clk pin.
# Each group of the top is brought to the mean of the partition registers
# that it meets by buffers in series at its root, where only its own
# registers share them.
proc view_insertion_delay {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $text -> value]} {
        stop_flow "no max_clock_tree_path in $liberty"
    }
    return $value
}
set view_delay [view_insertion_delay $::env(TLC_SLICE_LIB)]

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}
set partition_targets [dict create]
foreach name [dict keys $partition_pins] {
    dict set partition_targets $name [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $view_delay}]
}
set all_target [expr {[tcl::mathop::+ {*}[dict values $partition_targets]] / 4.0}]
# Buffers in series at the input of a root buffer
proc clock_pads {root_name count} {
    set root_cell [[ord::get_db_block] findInst $root_name]
    lassign [box_centre [$root_cell getBBox]] x y
    set input [[$root_cell findITerm A] getNet]
    for {set index 0} {$index < $count} {incr index} {
        [$root_cell findITerm A] disconnect
        set input [clock_buffer ${root_name}_pad_$index $::clock_pad_buffer [list $x $y] $input]
        [$root_cell findITerm A] connect $input
    }
    estimate_parasitics -placement
}

proc group_lateness {} {
    set lateness [dict create]
    dict for {group iterms} $::groups {
        set target $::all_target
        if {[dict exists $::group_feeds $group]} {
            set target [dict get $::partition_targets [lindex [dict get $::group_feeds $group] 3]]
        }
        if {[dict exists $::clock_group_offsets $group]} {
            set target [expr {$target + [dict get $::clock_group_offsets $group]}]
        }
        set pins [get_pins [lmap iterm $iterms { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
        dict set lateness $group [list [expr {$target - [mean_arrival $pins]}] $target]
    }
    return $lateness
}

# The delay that every group lacks goes on the shared root, the rest on each
# group's own root.
set lateness [group_lateness]
set shared [lindex [lsort -real [lmap item [dict values $lateness] { lindex $item 0 }]] 0]
set shared_count [expr {max(0, int(round($shared / $clock_pad_delay)))}]
clock_pads clk_registers $shared_count
puts [format "clock pads shared: %.3f ns lacking, %d buffers" $shared $shared_count]
set pad_count $shared_count
dict for {group item} [group_lateness] {
    lassign $item lacking target
    set count [expr {max(0, int(round($lacking / $clock_pad_delay)))}]
    clock_pads [dict get $group_roots $group] $count
    incr pad_count $count
    puts [format "clock group %-10s %4d registers, target %.3f ns, %.3f ns lacking, %d pad buffers" \
        $group [llength [dict get $groups $group]] $target $lacking $count]
}
dict for {group item} [group_lateness] {
    puts [format "clock group %-10s %.3f ns from its target" $group [expr {-[lindex $item 0]}]]
}
puts "clock pads: $pad_count buffers"
set_dont_touch [get_cells $clock_plan_cells]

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
