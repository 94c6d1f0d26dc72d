# -----------------------------------------------------------------------------
# view_compare.tcl : partition timing views against the flat layout
# -----------------------------------------------------------------------------

proc view_fail {message} {
    puts "VIEW FAIL: $message"
    exit 1
}

# Settings, every one given or the run fails
foreach name {VIEW_SIDE VIEW_MODE VIEW_CORNER VIEW_SDC VIEW_TOP_DIR VIEW_SLICE_DIR VIEW_LIBS_DIR
              VIEW_REPORT VIEW_TOLERANCE_NS} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        view_fail "missing $name"
    }
}
set side      $::env(VIEW_SIDE)
set mode      $::env(VIEW_MODE)
set corner    $::env(VIEW_CORNER)
set sdc       $::env(VIEW_SDC)
set top       $::env(VIEW_TOP_DIR)
set slice     $::env(VIEW_SLICE_DIR)
set libs      $::env(VIEW_LIBS_DIR)
set report    $::env(VIEW_REPORT)
set tolerance $::env(VIEW_TOLERANCE_NS)

if {![string is double -strict $tolerance] || $tolerance < 0} {
    view_fail "VIEW_TOLERANCE_NS is not a time in ns: $tolerance"
}
if {$mode ni {func bist shift}} {
    view_fail "unknown mode $mode"
}
if {$side ni {view flat join}} {
    view_fail "unknown side $side"
}

set instances {u_slice0 u_slice1 u_slice2 u_slice3}
set clock     clk
set data      [file rootname $report]

# =============================================================================
# Data of one session
# =============================================================================
# Each line of a data file holds instance, port, figure and value, the value
# in ns, or in pF for a capacitance, or "untimed".

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc figure {value} {
    if {$value eq ""} {
        return untimed
    }
    format %.5f $value
}

# Worst slack of one transition over a set of pins, or "" when untimed
proc worst_slack_of {pins path edge} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_${path}_$edge]
        if {[finite $slack] && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

# Numbers of a report_net line such as "Total capacitance: 0.1-0.2"
proc net_capacitance {net label} {
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set text [sta::redirect_string_end]
    if {![regexp "$label capacitance: (\[0-9.\]+)(-(\[0-9.\]+))?" $text -> low - high]} {
        view_fail "unparsed report_net of [get_full_name $net]: [string trim $text]"
    }
    expr {$high eq "" ? $low : $high}
}

# One-dimensional Liberty table at an input slew, linear as the timer reads it
proc table_value {indices values slew} {
    set last [expr {[llength $indices] - 1}]
    set low 0
    while {$low < $last - 1 && $slew > [lindex $indices $low+1]} {
        incr low
    }
    set x0 [lindex $indices $low]
    set x1 [lindex $indices $low+1]
    set y0 [lindex $values $low]
    set y1 [lindex $values $low+1]
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Rising clock tree path of the view's clk pin, {indices values} of one type
proc tree_path_table {file type} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set start [string first {pin("clk")} $text]
    set group [string first "timing_type : $type;" $text $start]
    if {$start < 0 || $group < 0} {
        view_fail "no $type on clk in $file"
    }
    set body [string range $text $group [string first "cell_fall" $text $group]]
    if {![regexp {cell_rise\((\w+)\)[^v]*values\("([^"]*)"\)} $body -> template values]} {
        view_fail "unparsed $type on clk in $file"
    }
    if {![regexp {index_1\("([^"]*)"\)} $body -> indices]} {
        set at [string first "lu_table_template($template)" $text]
        if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $text -> indices]} {
            view_fail "no index of $type on clk in $file"
        }
    }
    list [split $indices ,] [split $values ,]
}

if {$side in {view flat}} {
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram RM_IHPSG13_2P_256x32_c2_bm_bist
    switch -- $corner {
        slow    { set cell_corner slow_1p08V_125C ; set sram_corner slow_1p08V_125C }
        fast    { set cell_corner fast_1p32V_m40C ; set sram_corner fast_1p32V_m55C }
        default { view_fail "unknown corner $corner" }
    }
    set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    set sram_lib $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib
    set view_lib $libs/tlc_slice_$corner.lib

    # Inputs of both sessions, so that either fails alike
    set inputs [list $cell_lib $sram_lib $view_lib $sdc \
        $top/layout/final.v $top/parasitics/$cell_corner.spef \
        $slice/layout/final.v $slice/parasitics/$cell_corner.spef]
    foreach input $inputs {
        if {![file exists $input]} {
            view_fail "missing $input"
        }
    }

    # Libraries and netlists
    read_liberty $cell_lib
    read_liberty $sram_lib
    if {$side eq "view"} {
        read_liberty $view_lib
    } else {
        read_verilog $slice/layout/final.v
    }
    read_verilog $top/layout/final.v
    link_design tlc

    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {$cell eq ""} {
            view_fail "no instance $instance in the top"
        }
        set linked [expr {[$cell liberty_cell] ne "NULL"}]
        if {$linked != ($side eq "view")} {
            view_fail "$instance is [expr {$linked ? "a Liberty cell" : "hierarchical"}] in the $side session"
        }
    }

    # Parasitics
    read_spef $top/parasitics/$cell_corner.spef
    if {$side eq "flat"} {
        foreach instance $instances {
            read_spef -path $instance $slice/parasitics/$cell_corner.spef
        }
    }

    # Constraints after the clock tree, as the flat timing reads them
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    set period [get_property [get_clocks $clock] period]

    # Register clock pins of each partition, in the flat session only
    # Macros and cells that drive a clock are left out, as the port budgets
    # leave them out of the mean arrival.
    array set registers {}
    if {$side eq "flat"} {
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [$pin instance]
            set parent [get_full_name [$cell parent]]
            if {$parent ni $instances || [get_property $cell is_macro]} {
                continue
            }
            set drives_clock 0
            foreach out [get_pins -of_objects $cell -filter "direction == output"] {
                if {[sta::is_clock $out]} {
                    set drives_clock 1
                }
            }
            if {!$drives_clock} {
                lappend registers($parent) $pin
            }
        }
    } else {
        set max_tree [tree_path_table $view_lib max_clock_tree_path]
        set min_tree [tree_path_table $view_lib min_clock_tree_path]
    }

    set file [open $data.$side.tsv w]
    puts $file "# side $side mode $mode corner $corner constraints $sdc"
    foreach instance $instances {
        # Clock reference: the top's driver of the clk net
        # A hierarchical pin has no timing node, and the timer gives it the
        # figures of one leaf pin on its net, not always on the same side.
        # Both sessions therefore count from the last leaf pin that they
        # share, and each figure holds the wire to the partition's clk pin
        # as its own session times it.
        set clock_pin [get_pins $instance/$clock]
        set clock_net [get_nets -of_objects $clock_pin]
        set drivers [leaf_pins $clock_net output]
        if {[llength $drivers] != 1} {
            view_fail "$instance/$clock has [llength $drivers] drivers in the top"
        }
        set clock_driver [lindex $drivers 0]
        set driver_late  [get_property $clock_driver arrival_max_rise]
        set driver_early [get_property $clock_driver arrival_min_rise]
        if {![finite $driver_late] || ![finite $driver_early]} {
            view_fail "no clock arrival at [get_full_name $clock_driver]"
        }
        puts $file "$instance\t$clock\tdriver_late\t[figure $driver_late]"

        # Clock pin load and latency
        if {$side eq "view"} {
            puts $file "$instance\t$clock\tpin_pf\t[figure [get_property [$clock_pin liberty_port] capacitance]]"
            puts $file "$instance\t$clock\twire_pf\t[figure [net_capacitance $clock_net Wire]]"
            set wire_late  [expr {[get_property $clock_pin arrival_max_rise] - $driver_late}]
            set wire_early [expr {[get_property $clock_pin arrival_min_rise] - $driver_early}]
            set late  [expr {$wire_late + [table_value {*}$max_tree [get_property $clock_pin slew_max_rise]]}]
            set early [expr {$wire_early + [table_value {*}$min_tree [get_property $clock_pin slew_min_rise]]}]
            # The view has no mean, and the top's clock tree takes the
            # partition's insertion delay from max_clock_tree_path, so the
            # flat mean is held against that figure too.
            puts $file "$instance\t$clock\tlatency_max\t[figure $late]"
            puts $file "$instance\t$clock\tlatency_mean\t[figure $late]"
            puts $file "$instance\t$clock\tlatency_min\t[figure $early]"
        } else {
            puts $file "$instance\t$clock\tnet_pf\t[figure [net_capacitance $clock_net Total]]"
            if {![info exists registers($instance)]} {
                view_fail "no registers on $clock in $instance"
            }
            # Registers that case analysis leaves without a clock are skipped.
            set late {}
            set early {}
            foreach pin $registers($instance) {
                set arrival [get_property $pin arrival_max_rise]
                if {[finite $arrival]} {
                    lappend late $arrival
                }
                set arrival [get_property $pin arrival_min_rise]
                if {[finite $arrival]} {
                    lappend early $arrival
                }
            }
            if {![llength $late] || ![llength $early]} {
                view_fail "no clocked registers in $instance"
            }
            puts $file "$instance\t$clock\tregisters\t[llength $late]"
            puts $file "$instance\t$clock\tlatency_max\t[figure [expr {[tcl::mathfunc::max {*}$late] - $driver_late}]]"
            puts $file "$instance\t$clock\tlatency_mean\t[figure [expr {[tcl::mathop::+ {*}$late] / [llength $late] - $driver_late}]]"
            puts $file "$instance\t$clock\tlatency_min\t[figure [expr {[tcl::mathfunc::min {*}$early] - $driver_early}]]"
        }

        # Data ports
        # Both sessions are read at the top's own leaf pins on the port net,
        # the driver of an input and the loads of an output, so the wire
        # across the boundary is part of every figure. Slack is read on the
        # partition's side (the view's pin, or the port buffer flat), where
        # only paths through the port pass.
        foreach pin [get_pins $instance/*] {
            set port [string range [get_full_name $pin] [string length $instance/] end]
            if {$port in [list $clock test_mode scan_en]} {
                continue
            }
            set direction [get_property $pin direction]
            set outside [get_nets -of_objects $pin]
            if {$side eq "view"} {
                set inside [list $pin]
            } else {
                set inside [leaf_pins [[$pin term] net] $direction]
            }
            switch -- $direction {
                output {
                    set loads [leaf_pins $outside input]
                    if {![llength $loads]} {
                        view_fail "$instance/$port reaches no pin in the top"
                    }
                    set late {}
                    set early {}
                    foreach edge {rise fall} {
                        set timed_late  [expr {[worst_slack_of $inside max $edge] ne ""}]
                        set timed_early [expr {[worst_slack_of $inside min $edge] ne ""}]
                        foreach load $loads {
                            set arrival [get_property $load arrival_max_$edge]
                            if {$timed_late && [finite $arrival]} {
                                lappend late $arrival
                            }
                            set arrival [get_property $load arrival_min_$edge]
                            if {$timed_early && [finite $arrival]} {
                                lappend early $arrival
                            }
                        }
                    }
                    puts $file "$instance\t$port\toutput_max\t[figure [expr {[llength $late] ? [tcl::mathfunc::max {*}$late] - $driver_late : ""}]]"
                    puts $file "$instance\t$port\toutput_min\t[figure [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] - $driver_early : ""}]]"
                }
                input {
                    set drivers [leaf_pins $outside output]
                    if {[llength $drivers] != 1} {
                        view_fail "$instance/$port has [llength $drivers] drivers in the top"
                    }
                    set driver [lindex $drivers 0]

                    # Setup counts back from the capturing edge, which the
                    # setup check takes early, and hold forward from the
                    # late edge.
                    set required {}
                    set held {}
                    foreach edge {rise fall} {
                        set slack   [worst_slack_of $inside max $edge]
                        set arrival [get_property $driver arrival_max_$edge]
                        if {$slack ne "" && [finite $arrival]} {
                            lappend required [expr {$arrival + $slack}]
                        }
                        set slack   [worst_slack_of $inside min $edge]
                        set arrival [get_property $driver arrival_min_$edge]
                        if {$slack ne "" && [finite $arrival]} {
                            lappend held [expr {$arrival - $slack}]
                        }
                    }
                    puts $file "$instance\t$port\tsetup\t[figure [expr {[llength $required] ? $period + $driver_early - [tcl::mathfunc::min {*}$required] : ""}]]"
                    puts $file "$instance\t$port\thold\t[figure [expr {[llength $held] ? [tcl::mathfunc::max {*}$held] - $driver_late : ""}]]"
                }
                default {
                    view_fail "$instance/$port is neither input nor output"
                }
            }
        }
    }
    close $file
    puts "view compare $side $mode $corner: [llength $instances] instances written to $data.$side.tsv"
    exit 0
}

# =============================================================================
# Comparison of the two sessions
# =============================================================================

proc read_data {file side mode corner sdc} {
    if {![file exists $file]} {
        view_fail "missing $file"
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[lindex $lines 0] ne "# side $side mode $mode corner $corner constraints $sdc"} {
        view_fail "$file is not the $side session of $mode at $corner with $sdc"
    }
    set values {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line "\t"]
        if {[llength $fields] != 4} {
            view_fail "unparsed line in $file: $line"
        }
        lassign $fields instance port name value
        if {$value ne "untimed" && ![finite $value]} {
            view_fail "unparsed value in $file: $line"
        }
        dict set values $instance $port $name $value
    }
    if {![dict size $values]} {
        view_fail "no data in $file"
    }
    return $values
}

set view [read_data $data.view.tsv view $mode $corner $sdc]
set flat [read_data $data.flat.tsv flat $mode $corner $sdc]

# Interface groups, in the order of the partition's port budgets
# A port falls in the first group of its direction whose pattern matches.
set groups {
    rst_n          in   rst_n
    code_*         in   code_*
    error_*        in   error_*
    ctrl_*         in   ctrl_*
    "host inputs"  in   host_*
    "bist inputs"  in   bist_*
    scan_in        in   scan_in
    replica_*      out  replica_*
    "host outputs" out  host_*
    bist_fail      out  bist_fail
    scan_out       out  scan_out
}

# Checks of each direction
# The sign turns flat minus view into its excess over the view, which is
# unsafe when positive. The hold side is checked at the fast corner only.
# The view carries one insertion delay a side, which the top balances its
# registers against as the mean of the partition's registers, so the mean is
# judged. The latest and the earliest register lie the partition's own skew
# around it, which the partition's clock check bounds, so those two rows are
# shown and not judged (sign 0).
set checks {
    in   setup           setup         1
    out  clock-out       output_max    1
    clk  load            driver_late   1
    clk  "latency max"   latency_max   0
    clk  "latency mean"  latency_mean  1
}
if {$corner eq "fast"} {
    lappend checks \
        in   hold            hold          1 \
        out  "clock-out min" output_min   -1 \
        clk  "latency min"   latency_min   0
}

# Ports of each group, from both sessions
set failures {}
set members {}
foreach instance $instances {
    foreach source {view flat} {
        if {![dict exists [set $source] $instance]} {
            view_fail "no data of $instance in the $source session"
        }
    }
    set ports [lsort -unique [concat [dict keys [dict get $view $instance]] [dict keys [dict get $flat $instance]]]]
    foreach port $ports {
        foreach source {view flat} {
            if {![dict exists [set $source] $instance $port]} {
                view_fail "$instance/$port is missing in the $source session"
            }
        }
        if {$port eq $clock} {
            continue
        }
        set direction [expr {[dict exists $view $instance $port setup] ? "in" : "out"}]
        set base [regsub {\[[0-9]+\]$} $port ""]
        set found ""
        foreach {group group_direction pattern} $groups {
            if {$group_direction eq $direction && [string match $pattern $base]} {
                set found $group
                break
            }
        }
        if {$found eq ""} {
            view_fail "$instance/$port belongs to no interface group"
        }
        dict lappend members $found [list $instance $port]
    }
}

# Worst port of every group and check
# A port timed flat but not in the view is over by any tolerance, since
# the top cannot see its path.
set rows {}
set per_instance {}
set untimed {}
foreach {group group_direction pattern} [concat $groups [list $clock in $clock]] {
    set kind $group_direction
    if {$group eq $clock} {
        set kind clk
        set ports [lmap instance $instances {list $instance $clock}]
    } elseif {[dict exists $members $group]} {
        set ports [dict get $members $group]
    } else {
        set ports {}
    }
    foreach {check_direction check name sign} $checks {
        if {$check_direction ne $kind} {
            continue
        }
        set timed 0
        set worst ""
        set instance_worst {}
        foreach item $ports {
            lassign $item instance port
            set view_value [dict get $view $instance $port $name]
            set flat_value [dict get $flat $instance $port $name]
            if {$view_value eq "untimed" && $flat_value eq "untimed"} {
                dict lappend untimed "$group $check" "$instance/$port"
                continue
            }
            if {$flat_value eq "untimed"} {
                dict lappend untimed "$group $check" "$instance/$port (timed in the view only)"
                continue
            }
            incr timed
            if {$view_value eq "untimed"} {
                set difference ""
                set excess Inf
            } else {
                set difference [expr {$flat_value - $view_value}]
                set excess [expr {$sign * $difference}]
            }
            if {$worst eq "" || $excess > [lindex $worst 0]} {
                set worst [list $excess $difference $instance $port]
            }
            if {![dict exists $instance_worst $instance] || $excess > [lindex [dict get $instance_worst $instance] 0]} {
                dict set instance_worst $instance [list $excess $difference]
            }
        }
        lassign $worst excess difference instance port
        set where "$instance/$port"
        if {!$timed} {
            set result untimed
            set shown "-"
            set where "-"
            lappend failures "$group $check has no timed port"
        } elseif {$difference eq ""} {
            set result OVER
            set shown "no arc"
            lappend failures "$group $check: $where is timed flat but not in the view"
        } else {
            set shown [format %+.3f $difference]
            if {$sign == 0} {
                set result shown
            } elseif {$excess <= 0} {
                set result safe
            } elseif {$excess <= $tolerance} {
                set result within
            } else {
                set result OVER
                lappend failures [format "%s %s %+.3f ns at %s" $group $check $difference $where]
            }
        }
        if {$check eq "load" && $timed} {
            set behind [expr {[dict get $flat $instance $port net_pf] - [dict get $view $instance $port wire_pf]}]
            set pin [dict get $view $instance $port pin_pf]
            append where [format " (%+.1f fF)" [expr {1000 * ($behind - $pin)}]]
        }
        lappend rows [list $group $check $group_direction $timed $shown $where $result]
        set columns {}
        foreach instance $instances {
            if {![dict exists $instance_worst $instance]} {
                lappend columns -
            } elseif {[lindex [dict get $instance_worst $instance] 1] eq ""} {
                lappend columns "no arc"
            } else {
                lappend columns [format %+.3f [lindex [dict get $instance_worst $instance] 1]]
            }
        }
        lappend per_instance [list $group $check {*}$columns]
    }
}

# Report
set file [open $report w]
set lines [list \
    "View against flat layout of tlc_slice in tlc, $mode mode, $corner corner, constraints $sdc" \
    [format "Tolerance %.3f ns. Figures are flat minus view in ns, counted from the top's driver of each clk pin." $tolerance] \
    "Setup, hold, clock-out and latency are unsafe when positive, clock-out min and latency min when negative." \
    "The load row gives the arrival at the clock driver, and the extracted load behind the pin less the view's." \
    "" \
    [format "%-14s %-13s %-4s %6s %9s  %-30s %s" Group Check Dir Timed Flat-view Where Result] \
    [string repeat - 90]]
foreach row $rows {
    lappend lines [format "%-14s %-13s %-4s %6d %9s  %-30s %s" {*}$row]
}
lappend lines "" "Worst flat minus view of each instance:" \
    [format "%-14s %-13s %9s %9s %9s %9s" Group Check {*}$instances] [string repeat - 70]
foreach row $per_instance {
    lappend lines [format "%-14s %-13s %9s %9s %9s %9s" {*}$row]
}
lappend lines "" "Untimed ports:"
if {![dict size $untimed]} {
    lappend lines "  none"
}
dict for {key ports} $untimed {
    set shown [lrange $ports 0 3]
    if {[llength $ports] > 4} {
        lappend shown "and [expr {[llength $ports] - 4}] more"
    }
    lappend lines "  $key: [llength $ports], [join $shown {, }]"
}
foreach line $lines {
    puts $file $line
    puts $line
}
close $file

if {[llength $failures]} {
    view_fail "[llength $failures] over or untimed: [join $failures {; }]"
}
puts "VIEW PASS"
