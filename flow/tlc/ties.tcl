# ---------------------------------------------------------------------------
# ties.tcl : constant inputs tied at every load
# ---------------------------------------------------------------------------

# Synthesis gives the whole top one tie-high and one tie-low cell and buffers
# their nets through inverters and buffers across the die, to every reset
# pin of a register without reset among others. Those nets never switch,
# but sign-off still reads their edges against the transition limit. Each
# load is tied by a cell of its own beside it instead, and the buffers and
# inverters go.
proc tie_at_loads {high low} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {$master eq [lindex $high 0]} { lappend ties [list $inst 1] }
        if {$master eq [lindex $low 0]} { lappend ties [list $inst 0] }
    }

    set loads {}
    set chain {}
    foreach entry $ties {
        lassign $entry tie value
        set pending [list [list [[$tie findITerm [expr {$value ? [lindex $high 1] : [lindex $low 1]}]] getNet] $value]]
        while {[llength $pending]} {
            lassign [lindex $pending end] net level
            set pending [lrange $pending 0 end-1]
            if {$net eq "NULL"} continue
            if {[llength [$net getBTerms]]} {
                stop_flow "the constant net [$net getName] reaches a port"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
                    lappend chain $inst
                    set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
                    lappend pending [list [$output getNet] [expr {$kind eq "buf" ? $level : 1 - $level}]]
                } else {
                    lappend loads [list $iterm $level]
                }
            }
        }
    }

    # one tie cell and net for each level in use, then one per load
    set levels [lsort -unique [lmap entry $loads { lindex $entry 1 }]]
    foreach level {0 1} cell [list $low $high] {
        if {$level ni $levels} continue
        lassign $cell name port
        set inst [odb::dbInst_create $block [$db findMaster $name] "tie_level_$level"]
        set tie_net($level) [odb::dbNet_create $block "tie_level_${level}_net"]
        [$inst findITerm $port] connect $tie_net($level)
    }
    foreach entry $loads {
        lassign $entry iterm level
        $iterm disconnect
        $iterm connect $tie_net($level)
    }
    foreach inst [concat $chain [lmap entry $ties { lindex $entry 0 }]] {
        foreach iterm [$inst getITerms] {
            set old [$iterm getNet]
            if {$old ne "NULL" && [$old getSigType] eq "SIGNAL"} {
                $iterm disconnect
                if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
            }
        }
        odb::dbInst_destroy $inst
    }
    puts "constant loads: [llength $loads], [llength $chain] buffers and inverters removed"
    if {1 in $levels} { repair_tie_fanout [join $high /] }
    if {0 in $levels} { repair_tie_fanout [join $low /] }
}

# ===========================================================================
# Revision sources
# ===========================================================================
# Each revision bit has a tie-high and a tie-low cell, one of them open, so
# that a change of metal alone can move the bit's net to the other. Repair,
# tie handling and buffering leave them and their nets alone.
proc hold_revision_sources {pattern} {
    set sources {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} continue
        if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} {
            stop_flow "[$inst getName] is not a tie cell"
        }
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        lappend sources $inst
    }
    if {[llength $sources] != 16} { stop_flow "[llength $sources] revision sources match $pattern, not 16" }
    return $sources
}

# The sources stand in two rows at the middle of the gates that read the
# revision, each bit's pair side by side.
proc place_revision_sources {pattern} {
    set block [ord::get_db_block]
    set sources [lmap entry [lsort -dictionary -index 0 [lmap inst [hold_revision_sources $pattern] {
        list [$inst getName] $inst
    }]] { lindex $entry 1 }]
    set xs {}
    set ys {}
    foreach inst $sources {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] eq $inst} continue
                set box [[$load getInst] getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} { stop_flow "no gate reads the revision" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set width [[[lindex $sources 0] getMaster] getWidth]
    set height [[[lindex $sources 0] getMaster] getHeight]
    set index 0
    foreach inst $sources {
        set column [expr {$index % 8}]
        set row [expr {$index / 8}]
        $inst setLocation [expr {$x + ($column - 4) * $width}] [expr {$y + ($row - 1) * $height}]
        $inst setPlacementStatus PLACED
        incr index
    }
    puts [format "revision sources: %d at (%.1f, %.1f)" [llength $sources] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    return $sources
}
