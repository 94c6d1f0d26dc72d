# ---------------------------------------------------------------------------
# diodes.tcl : antenna diodes at the partitions' pins
# ---------------------------------------------------------------------------

# The partitions' abstracts give their pins' gate areas only at the pins,
# so a long top wire into a partition pin, or out of one to a gate, can
# break the rule in the layout while the router sees no gate to protect. A
# diode stands beside each partition input and beside each gate that a
# partition output drives, unless that net has one there already. Repair
# after routing can put a new net in front of a pin, so this runs again.
proc add_partition_diodes {cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set added 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set diodes {}
            foreach other [$net getITerms] {
                if {[[$other getInst] getMaster] eq $master} { lappend diodes [[$other getInst] getLocation] }
            }
            if {[$iterm isInputSignal]} {
                set box [$iterm getBBox]
                set spots [list [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]]
            } else {
                set spots {}
                foreach load [$net getITerms] {
                    if {![$load isInputSignal] || [[$load getInst] getMaster] eq $master} continue
                    if {[[[$load getInst] getMaster] isBlock]} continue
                    lappend spots [[$load getInst] getLocation]
                }
            }
            foreach spot $spots {
                lassign $spot x y
                set near 0
                foreach place $diodes {
                    if {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y) <= $reach} { set near 1 }
                }
                if {$near} continue
                set serial 0
                while {[$block findInst "partition_diode_[$net getId]_$serial"] ne "NULL"} { incr serial }
                set diode [odb::dbInst_create $block $master "partition_diode_[$net getId]_$serial"]
                [$diode findITerm A] connect $net
                $diode setLocation $x $y
                $diode setPlacementStatus PLACED
                lappend diodes [list $x $y]
                incr added
            }
        }
    }
    puts "diodes added at partition pins: $added"
    return $added
}

# A diode beside each gate pin that the antenna report still names, for
# nets that the repair could not mend.
proc add_diodes_at_violations {cell report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set channel [open $report]
    set pin ""
    set pins {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line] && $pin ne ""} { lappend pins $pin }
    }
    close $channel
    set added 0
    foreach pin [lsort -unique $pins] {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set serial 0
        while {[$block findInst "antenna_diode_[[$iterm getNet] getId]_$serial"] ne "NULL"} { incr serial }
        set diode [odb::dbInst_create $block $master "antenna_diode_[[$iterm getNet] getId]_$serial"]
        [$diode findITerm A] connect [$iterm getNet]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        incr added
    }
    puts "diodes added at antenna violations: $added"
    return $added
}
