# ---------------------------------------------------------------------------
# trees.tcl : buffer trees for the widest nets
# ---------------------------------------------------------------------------

# Port buffers stay; every other buffer below a net belongs to its tree.
proc is_tree_buffer {inst} {
    set name [$inst getName]
    if {[string match input* $name] || [string match output* $name] || [string match *_input $name]} { return 0 }
    regexp {^sg13g2_buf_} [[$inst getMaster] getName]
}

# Sinks reached from a net through tree buffers, and those buffers
proc tree_below {net} {
    set sinks {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set next [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$next getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend buffers $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    list $sinks $buffers
}

# Nets that reach more than threshold sinks, clock pins aside, and are not
# driven by a tree buffer themselves
proc wide_nets {threshold} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [is_tree_buffer $driver]} continue
        lassign [tree_below $net] sinks buffers
        if {[llength $sinks] <= $threshold} continue
        if {[lsearch -exact [lmap iterm $sinks { [$iterm getMTerm] getName }] CLK] >= 0} continue
        lappend found $net
    }
    return $found
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits located items {item x y} in halves across their wider side until
# no group holds more than size.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_groups [lrange $sorted $half end] $size]
}

# The sink nearest the centre of a group. In the L a group's centre can fall
# over a partition, far from every sink, so the buffer goes to a sink.
proc group_medoid {group} {
    set xs [lmap item $group { lindex $item 1 }]
    set ys [lmap item $group { lindex $item 2 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set best ""
    foreach item $group {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set spot [lrange $item 1 2]
        }
    }
    return $spot
}

# Registers whose outputs reach, through logic, a pin that no reset clears at
# the reset edge: an SRAM's input, an output port or a register whose clear
# is tied. Their clears are timed into those pins, so they take the reset
# from a subtree of their own, which reaches them before the rest.
proc reset_edge_sources {sram} {
    set endpoints {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq $sram} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && ![string match *CLK [[$iterm getMTerm] getName]]} {
                    lappend endpoints "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
            continue
        }
        set clear [$inst findITerm RESET_B]
        if {$clear eq "NULL"} continue
        set net [$clear getNet]
        set tied 1
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 0 }
            }
            if {[llength [$net getBTerms]]} { set tied 0 }
        }
        if {!$tied} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {CLK RESET_B}} { lappend endpoints "[$inst getName]/$pin" }
        }
    }
    set pins [get_pins $endpoints]
    set ports {}
    foreach port [all_outputs] {
        if {![string match scan_out* [get_full_name $port]]} { lappend ports $port }
    }
    set sources {}
    foreach start [get_fanin -to [concat $pins $ports] -startpoints_only -flat] {
        if {[get_property $start direction] ne "input"} continue
        if {[catch {get_property $start lib_pin_name} name] || $name ne "CLK"} continue
        lappend sources [get_full_name [get_cells -of_objects $start]]
    }
    lsort -unique $sources
}

# Rebuilds the tree below a net: the old buffers go, and groups of at most
# fanout sinks, taken by place, get a buffer at their middle sink, level by
# level up to the net's driver. The clear pins of the instances named in
# early get a tree of their own beside it, of early_cells (leaf and upper)
# where given.
proc rebuild_tree {net leaf_cell upper_cell fanout {early {}} {early_cells {}}} {
    set block [ord::get_db_block]
    lassign [tree_below $net] sinks buffers
    if {[llength $buffers]} {
        remove_buffers {*}[lmap inst $buffers { $inst getName }]
    }
    set name [$net getName]
    set tag [regsub -all {[^A-Za-z0-9]} $name _]
    # names compare as database objects, since the database escapes brackets
    set early_insts [dict create]
    foreach inst_name $early {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL"} { dict set early_insts $inst 1 }
    }
    set groups [dict create {} {} early_ {}]
    foreach iterm $sinks {
        set load [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[pin_centre $iterm]]
        set early_clear [expr {[[$iterm getMTerm] getName] eq "RESET_B" && [dict exists $early_insts [$iterm getInst]]}]
        set key [expr {$early_clear ? "early_" : ""}]
        dict lappend groups $key $load
    }
    set added 0
    set built {}
    set levels {}
    dict for {key loads} $groups {
        set level 0
        lassign [expr {$key ne "" && [llength $early_cells] ? $early_cells : [list $leaf_cell $upper_cell]}] leaf upper
        while {[llength $loads] > $fanout} {
            set cell [expr {$level == 0 ? $leaf : $upper}]
            set next {}
            set index 0
            foreach group [split_groups $loads $fanout] {
                lassign [group_medoid $group] x y
                set x [expr {$x / double([$block getDbUnitsPerMicron])}]
                set y [expr {$y / double([$block getDbUnitsPerMicron])}]
                set pins [get_pins [lmap item $group { lindex $item 0 }]]
                set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
                    -buffer_name tree_${tag}_${key}${level}_$index -net_name tree_${tag}_${key}${level}_$index]
                lappend built $buffer
                set input [[$block findInst [get_full_name $buffer]] findITerm A]
                lappend next [list "[get_full_name $buffer]/A" {*}[pin_centre $input]]
                incr index
                incr added
            }
            set loads $next
            incr level
        }
        lappend levels $level
    }
    # Sizing for area would shrink the tree's buffers again.
    if {[llength $built]} { set_dont_touch $built }
    puts [format "tree %-24s %5d sinks (%d early), %4d buffers in %s levels (was %d buffers)" $name [llength $sinks] \
        [llength [dict get $groups early_]] $added [join $levels " and "] [llength $buffers]]
}
