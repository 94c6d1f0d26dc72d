# -----------------------------------------------------------------------------
# scan.tcl : scan flop swap and stitching by location
# -----------------------------------------------------------------------------

# Plain flops and their scan twins in the kit
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# The kit's scan flops have more pins than the plain ones, so each flop is
# made again under its own name with the same connections. Flops whose names
# match a pattern in keep stay plain.
proc scan_swap {enable {keep {}}} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $master]} continue
        set name [$inst getName]
        if {[lsearch -exact [lmap pattern $keep { string match $pattern $name }] 1] >= 0} continue
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set group [$inst getGroup]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable_net
        if {$group ne "NULL" && $group ne ""} { $group addInst $twin }

        # Until the chains are stitched, each flop shifts into itself.
        set output [$twin findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "${name}_scan_q"]
        }
        [$twin findITerm SCD] connect [$output getNet]
        if {$status ne "NONE"} {
            $twin setOrient $orient
            $twin setLocation {*}$location
            $twin setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Flops are ordered along a serpentine of horizontal bands inside one column
# per chain, so that each link is short.
proc scan_order {flops chains band} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_dbu [expr {int($band * $dbu)}]
    set placed {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend placed [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set placed [lsort -integer -index 1 $placed]
    set total [llength $placed]
    set orders {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set keyed {}
        foreach item [lrange $placed $first $last] {
            lassign $item inst x y
            set row [expr {-$y / $band_dbu}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set keyed [lsort -integer -index 1 $keyed]
        lappend orders [lmap item $keyed { lindex $item 0 }]
    }
    return $orders
}

# The chain must not end on a synchronizer's first stage, whose output would
# then reach a port without a second stage.
proc scan_tail_safe {order avoid} {
    for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
        if {![string match $avoid [[lindex $order $i] getName]]} break
    }
    if {$i < 0} { error "every flop of a chain matches $avoid" }
    set tail [lindex $order $i]
    return [concat [lreplace $order $i $i] [list $tail]]
}

# Each chain begins and ends beside its own scan ports: the flops nearest
# its input and output pins become its head and tail, and the rest run down
# one half of the chain's column and back up the other, so that both ends of
# the column lie at the pin edge.
proc scan_nearest {flops x y avoid} {
    set best ""
    set best_distance 0
    foreach inst $flops {
        if {[string match $avoid [$inst getName]]} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no flop left for a chain end" }
    return $best
}

proc scan_port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_order_at_pins {in_pattern out_pattern chains band avoid} {
    set flops [scan_flops]
    set ends {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set head [scan_nearest $flops {*}[scan_port_centre [format $in_pattern $chain]] ""]
        set flops [lsearch -all -inline -not -exact $flops $head]
        set tail [scan_nearest $flops {*}[scan_port_centre [format $out_pattern $chain]] $avoid]
        set flops [lsearch -all -inline -not -exact $flops $tail]
        lappend ends [list $head $tail]
    }
    set orders {}
    foreach column [scan_order $flops $chains $band] {
        set halves [scan_order $column 2 $band]
        lappend orders [concat [lindex $halves 0] [lreverse [lindex $halves 1]]]
    }
    lmap order $orders end $ends { concat [lindex $end 0] $order [lindex $end 1] }
}

proc scan_stitch {in_pattern out_pattern chains band max_length avoid} {
    set block [ord::get_db_block]
    set orders [scan_order_at_pins $in_pattern $out_pattern $chains $band $avoid]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set order [lindex $orders $chain]
        if {[llength $order] > $max_length} {
            error "scan chain $chain holds [llength $order] flops, over $max_length"
        }

        # Head
        set previous [port_net [format $in_pattern $chain]]
        foreach inst $order {
            set scan_in [$inst findITerm SCD]
            if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
            $scan_in connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_${chain}_[llength $lengths]_[$inst getId]"]
                [$inst findITerm Q] connect $previous
            }
        }

        # Tail: the RTL ties the scan output low until the chain is stitched.
        set port [$block findBTerm [format $out_pattern $chain]]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            set loads [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength [$old getBTerms]] == 0 && [llength $loads] == 0} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        $port connect $previous
        lappend lengths [llength $order]
    }
    return $lengths
}

# Chains traced through the netlist from each scan input
proc scan_trace {in_pattern out_pattern chains} {
    set block [ord::get_db_block]
    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set net [[$block findBTerm [format $in_pattern $chain]] getNet]
        set out [$block findBTerm [format $out_pattern $chain]]
        set length 0
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst]; break }
            }
            if {$next eq ""} break
            incr length
            set net [[$next findITerm Q] getNet]
        }
        if {[$out getNet] ne $net} { error "scan chain $chain does not reach [$out getName]" }
        lappend lengths $length
    }
    return $lengths
}

# ===== Chains on given flops =====
# The top stitches each clock domain apart onto its own chain numbers, so
# the flops and the chain numbers are given.
proc scan_stitch_chains {flops in_pattern out_pattern chains band max_length avoid} {
    set block [ord::get_db_block]
    set orders [scan_order $flops [llength $chains] $band]
    set lengths {}
    foreach chain $chains order $orders {
        set order [scan_tail_safe $order $avoid]
        if {[llength $order] > $max_length} {
            error "scan chain $chain holds [llength $order] flops, over $max_length"
        }

        # Head
        set previous [port_net [format $in_pattern $chain]]
        foreach inst $order {
            set scan_in [$inst findITerm SCD]
            if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
            $scan_in connect $previous
            set previous [[$inst findITerm Q] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_link_${chain}_[$inst getId]"]
                [$inst findITerm Q] connect $previous
            }
        }

        # Tail: the RTL ties the scan output low, and synthesis and repair
        # may leave buffers between the tie and the port. The buffer at the
        # port then takes the chain in place of the tie.
        set port [$block findBTerm [format $out_pattern $chain]]
        set driver [scan_net_driver [$port getNet]]
        if {$driver ne "" && [scan_tied_buffer $driver]} {
            set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            $input disconnect
            $input connect $previous
        } else {
            if {[$port getNet] ne "NULL"} { $port disconnect }
            $port connect $previous
        }
        lappend lengths [llength $order]
    }

    scan_remove_idle_ties
    return $lengths
}

# A buffer whose input comes from a tie cell through buffers alone
proc scan_tied_buffer {inst} {
    while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set inst [scan_net_driver [$input getNet]]
        if {$inst eq ""} { return 0 }
    }
    regexp {^sg13g2_tie} [[$inst getMaster] getName]
}

# Ties, and buffers behind them, that now drive nothing go, with their nets.
proc scan_remove_idle_ties {} {
    set block [ord::get_db_block]
    set removed 1
    while {$removed} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} continue
            if {[$inst isDoNotTouch]} continue
            set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
            if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && ![scan_tied_buffer $inst]} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            set removed 1
        }
    }
}

proc scan_net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Nets reached from a net through buffers and delay cells, which repair may
# put into a link.
proc scan_buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $nets
}

# Chains traced from each scan input to its output, through buffers
proc scan_trace_chains {in_pattern out_pattern chains} {
    set block [ord::get_db_block]
    set lengths {}
    foreach chain $chains {
        set net [[$block findBTerm [format $in_pattern $chain]] getNet]
        set out [$block findBTerm [format $out_pattern $chain]]
        set length 0
        set seen {}
        while {1} {
            set next ""
            foreach reached [scan_buffered_nets $net] {
                foreach iterm [$reached getITerms] {
                    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst]; break }
                }
                if {$next ne ""} break
            }
            if {$next eq ""} break
            if {[dict exists $seen [$next getId]]} { error "scan chain $chain loops at [$next getName]" }
            dict set seen [$next getId] 1
            incr length
            set net [[$next findITerm Q] getNet]
        }
        if {[lsearch -exact [scan_buffered_nets $net] [$out getNet]] < 0} {
            error "scan chain $chain does not reach [$out getName]"
        }
        lappend lengths $length
    }
    return $lengths
}
