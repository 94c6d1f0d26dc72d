# -----------------------------------------------------------------------------
# checks.tcl : tlc_slice clock subtree and clock gate checks
# -----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "net [$net getName] has no driving cell"
}

proc loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc loads_of_inputs {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    error "[$inst getName] has no output net"
}

# Each macro: its clock pins alone behind a buffer after its clock gate, the
# gate and one
# parent behind a root buffer, the parent driving the leaves and the leaves
# driving the lane's read capture registers, within the skew limit at the
# slow corner.
proc check_macro_subtrees {report} {
    global sram_master macro_leaves clock_leaf_size macro_skew
    set block [ord::get_db_block]
    set lines {}
    set failures {}
    lappend lines [format "%-5s %-6s %-7s %-9s %-9s %-9s %-9s" lane leaves sinks "macro ns" "first ns" "last ns" "skew ns"]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        set name [$inst getName]
        if {![regexp {lane[^0-9]*([0-3])} $name -> lane]} { error "no lane number in $name" }

        # Macro leaf
        set clock_net [[$inst findITerm A_CLK] getNet]
        foreach pin {B_CLK A_BIST_CLK B_BIST_CLK} {
            if {[[$inst findITerm $pin] getNet] ne $clock_net} { lappend failures "$name/$pin is off the macro's clock net" }
        }
        if {[llength [loads_of $clock_net]] != 4} { lappend failures "the clock net of $name has other loads" }
        set macro_buffer [driver_of $clock_net]
        set gate [driver_of [[lindex [loads_of_inputs $macro_buffer] 0] getNet]]
        if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
            lappend failures "the clock pins of $name are not behind one buffer after a clock gate"
            continue
        }

        # Root, parent and leaves
        set root [driver_of [[$gate findITerm CLK] getNet]]
        set root_loads [loads_of [buffer_output $root]]
        set parents [lmap iterm $root_loads { expr {[$iterm getInst] eq $gate ? [continue] : [$iterm getInst]} }]
        if {[llength $root_loads] != 2 || [llength $parents] != 1} {
            lappend failures "the root [$root getName] of $name drives [llength $root_loads] pins, not the gate and one parent"
            continue
        }
        set leaves [lmap iterm [loads_of [buffer_output [lindex $parents 0]]] { $iterm getInst }]
        if {[llength $leaves] != $macro_leaves} {
            lappend failures "the parent of $name drives [llength $leaves] pins, not $macro_leaves leaves"
        }
        set sinks {}
        foreach leaf $leaves {
            set loads [loads_of [buffer_output $leaf]]
            if {[llength $loads] > $clock_leaf_size} { lappend failures "[$leaf getName] drives [llength $loads] pins" }
            foreach iterm $loads {
                set sink [[$iterm getInst] getName]
                if {![string match "u_lane${lane}.u_engine.capture_\[ab\]*" $sink]} {
                    lappend failures "[$leaf getName] drives $sink, no read capture register of lane $lane"
                }
                lappend sinks "$sink/[[$iterm getMTerm] getName]"
            }
        }
        set captures [get_cells "u_lane${lane}.u_engine.capture_a* u_lane${lane}.u_engine.capture_b*"]
        if {[llength [lsort -unique $sinks]] != [llength $captures]} {
            lappend failures "the leaves of $name reach [llength [lsort -unique $sinks]] of [llength $captures] read capture registers"
        }

        # Latency at the slow corner, late
        set times [lmap pin $sinks { get_property [get_pins $pin] arrival_max_rise }]
        set first [tcl::mathfunc::min {*}$times]
        set last [tcl::mathfunc::max {*}$times]
        set macro_time [get_property [get_pins $name/A_CLK] arrival_max_rise]
        lappend lines [format "%-5s %-6d %-7d %-9.3f %-9.3f %-9.3f %-9.3f" $lane [llength $leaves] [llength $sinks] $macro_time $first $last [expr {$last - $first}]]
        if {$last - $first > $macro_skew} {
            lappend failures "read capture registers of $name spread over [format %.3f [expr {$last - $first}]] ns, over $macro_skew"
        }
    }
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
    puts [join $lines \n]
    if {[llength $failures]} {
        foreach failure $failures { puts "macro subtree: $failure" }
        error "[llength $failures] faults in the macro clock subtrees"
    }
}

# Every clock gate of the working taps is forced open by test_mode through
# buffers and inverter pairs. The macros' gates have their test enable held
# low, since their clocks stop in test mode.
proc check_clock_gates {test_port} {
    set block [ord::get_db_block]
    set forced 0
    set stopped 0
    set failures {}
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm SCE] getNet]
        set source ""
        set inverted 0
        for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
            if {[llength [$net getBTerms]]} { set source [[lindex [$net getBTerms] 0] getName]; break }
            set driver [driver_of $net]
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_tie(lo|hi)} $master -> level]} { set source tie$level; break }
            if {[regexp {^sg13g2_inv_} $master]} {
                set inverted [expr {!$inverted}]
            } elseif {![regexp {^sg13g2_buf_} $master]} {
                set source $master
                break
            }
            set net [[lindex [loads_of_inputs $driver] 0] getNet]
        }
        set held_low [expr {($source eq "tielo" && !$inverted) || ($source eq "tiehi" && $inverted)}]
        if {[regexp {\.u_ram\.} [$inst getName]] && $held_low} {
            incr stopped
        } elseif {![regexp {\.u_ram\.} [$inst getName]] && $source eq $test_port && !$inverted} {
            incr forced
        } else {
            lappend failures "[$inst getName] test enable from '$source'[expr {$inverted ? " inverted" : ""}]"
        }
    }
    puts "clock gates: $forced forced open by $test_port, $stopped macro gates with the test enable held low"
    if {[llength $failures]} { error "clock gate test enables: [lrange $failures 0 9]" }
}
