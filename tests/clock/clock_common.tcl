# -----------------------------------------------------------------------------
# clock_common.tcl : loading and clock tracing for the clock checks
# -----------------------------------------------------------------------------

set clock_sram        RM_IHPSG13_2P_256x32_c2_bm_bist
set clock_partitions  {u_slice0 u_slice1 u_slice2 u_slice3}

proc clock_fail {message} {
    puts "CLOCK FAIL: $message"
    exit 1
}

# Library corners
proc clock_corners {corner} {
    switch -- $corner {
        slow    { return {slow_1p08V_125C slow_1p08V_125C} }
        typ     { return {typ_1p20V_25C   typ_1p20V_25C} }
        fast    { return {fast_1p32V_m40C fast_1p32V_m55C} }
        default { clock_fail "unknown corner $corner" }
    }
}

# One level at one corner, with the tree built and clocks propagated
proc clock_read {level corner sdc top slice} {
    lassign [clock_corners $corner] cell_corner sram_corner
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
    set sram_lib $kit/sg13g2_sram/lib/$::clock_sram\_$sram_corner.lib

    set inputs [list $cell_lib $sram_lib $sdc \
        $slice/layout/final.v $slice/parasitics/$cell_corner.spef]
    switch -- $level {
        tlc_slice {}
        tlc       { lappend inputs $top/layout/final.v $top/parasitics/$cell_corner.spef }
        default   { clock_fail "unknown level $level" }
    }
    foreach input $inputs {
        if {![file exists $input]} {
            clock_fail "missing $input"
        }
    }

    read_liberty $cell_lib
    read_liberty $sram_lib
    read_verilog $slice/layout/final.v
    if {$level eq "tlc"} {
        read_verilog $top/layout/final.v
    }
    link_design $level

    if {$level eq "tlc"} {
        read_spef $top/parasitics/$cell_corner.spef
        foreach instance $::clock_partitions {
            read_spef -path $instance $slice/parasitics/$cell_corner.spef
        }
    } else {
        read_spef $slice/parasitics/$cell_corner.spef
    }

    # Port budgets count from the built tree.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Clock network by graph tracing
# The trace starts at the clock's sources and follows wires and cell arcs
# from input to output. It stops at a pin that has no such arc (a register,
# latch or macro clock pin) and at an arc that case analysis or
# set_disable_timing turns off. Hierarchical pins have no vertex, so a
# partition is crossed on the wire from the top's driver to its inside loads.
# Each pin comes back once as {pin class}, the class being port, input or
# output of a tree cell, sink (a clock pin) or other (any other load).
# ::clock_stopped counts the arcs cut that way.
proc clock_network {clock} {
    set ::clock_stopped 0
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue {*}[$source vertices]
    }
    set network {}
    array set seen {}
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set pin [[lindex $queue $next] pin]
        if {[info exists seen($pin)]} {
            continue
        }
        set seen($pin) 1

        set onward 0
        set edges [[lindex $queue $next] out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational}} {
                continue
            }
            set onward 1
            if {[$edge is_disabled_constant] || [$edge is_disabled_constraint]} {
                incr ::clock_stopped
                continue
            }
            lappend queue [$edge to]
        }
        $edges finish

        if {[$pin is_top_level_port]} {
            set class port
        } elseif {[$pin is_driver]} {
            set class output
        } elseif {$onward} {
            set class input
        } elseif {[get_property [$pin liberty_port] is_clock]} {
            set class sink
        } else {
            set class other
        }
        lappend network $pin $class
    }
    return $network
}
