# -----------------------------------------------------------------------------
# common.tcl : procedures for the partition and top flows
# -----------------------------------------------------------------------------

# ===== Libraries =====
proc kit_root {} {
    expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}
}

# Both corners are loaded for placement and repair; a timing view is written
# with one corner alone, so that corners cannot mix.
proc read_kit {macros {corners {slow fast}}} {
    set kit [kit_root]/ihp-sg13g2/libs.ref
    set cell_lib(slow) sg13g2_stdcell_slow_1p08V_125C
    set cell_lib(typ)  sg13g2_stdcell_typ_1p20V_25C
    set cell_lib(fast) sg13g2_stdcell_fast_1p32V_m40C
    set macro_lib(slow) slow_1p08V_125C
    set macro_lib(typ)  typ_1p20V_25C
    set macro_lib(fast) fast_1p32V_m55C

    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $kit/sg13g2_sram/lef/$macro.lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $kit/sg13g2_stdcell/lib/$cell_lib($corner).lib
        foreach macro $macros {
            read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$macro_lib($corner).lib
        }
    }
}

# ===== Stages =====
proc load_netlist {netlist top} {
    read_verilog $netlist
    link_design $top
}

proc load_stage {stage} {
    read_db $::build_dir/$stage.odb
}

proc save_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# Parasitics from the kit's flow settings, estimated from placement
proc set_wire_values {} {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    source $flow_home/platforms/ihp-sg13g2/setRC.tcl
}

# Sign-off times each corner on its own RC corner: the extraction's
# capacitance 12% up at slow and 12% down at fast. A copy of the nominal
# extraction with that unit is written for each corner and read for it.
proc rc_corner_scale {corner} {
    dict get {slow 1.12 typ 1.00 fast 0.88} $corner
}

proc read_corner_parasitics {nominal corners} {
    set file [open $nominal]
    set text [read $file]
    close $file
    foreach corner $corners {
        set scale [rc_corner_scale $corner]
        set scaled $text
        if {![regsub {\n\*C_UNIT 1 PF\n} $scaled "\n*C_UNIT $scale PF\n" scaled]} {
            error "no capacitance unit of 1 PF in $nominal"
        }
        set copy [file rootname $nominal]_$corner.spef
        set file [open $copy w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $copy
    }
}

# ===== Checks =====
# An unconstrained endpoint or a missing clock stops the flow.
proc check_constraints {} {
    with_output_to_variable findings { check_setup -verbose }
    if {[string trim $findings] ne ""} {
        puts $findings
        error "check_setup reports unconstrained or unclocked logic"
    }
}

# Every supply pin of every instance is on a supply net of its kind, and each
# supply net is one connected grid.
proc check_supplies {nets} {
    set loose 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [$iterm getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                if {$loose < 10} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
                incr loose
            }
        }
    }
    if {$loose} { error "$loose supply pins are not on a supply net" }
    foreach net $nets {
        check_power_grid -net $net
    }
}

# ===== Reports =====
proc utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [expr {$used / $core_area}]
}

proc report_stage {stage} {
    set path $::build_dir/$stage
    report_checks -path_delay max -corner slow -format full_clock_expanded > $path.setup.rpt
    report_checks -path_delay max -corner slow -group_path_count 10 >> $path.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 > $path.hold.rpt
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set summary [open $path.summary.rpt w]
    puts $summary [format "%-16s %s" stage $stage]
    puts $summary [format "%-16s %.3f" setup_wns_ns $wns]
    puts $summary [format "%-16s %.3f" setup_tns_ns $tns]
    puts $summary [format "%-16s %.3f" hold_wns_ns [sta::worst_slack -min]]
    puts $summary [format "%-16s %.1f" utilization_pct [expr {100.0 * [utilization]}]]
    close $summary
    puts [exec cat $path.summary.rpt]
}

# ===== Pins =====
# Spreads ports evenly between two x positions on the top edge, on the pin
# raster, alternating between the layers so that two pins share a raster step.
proc place_top_pins {ports x_first x_last die_top layers raster length} {
    set count [llength $ports]
    if {$count == 0} return
    set layer_count [llength $layers]
    set steps [expr {int(ceil(double($count) / $layer_count))}]
    set first [expr {int(ceil($x_first / $raster))}]
    set last [expr {int(floor($x_last / $raster))}]
    if {$last - $first + 1 < $steps} {
        error "[llength $ports] pins need $steps raster steps between $x_first and $x_last um"
    }
    set stride [expr {$steps > 1 ? double($last - $first) / ($steps - 1) : 0}]
    set offset [expr {$steps > 1 ? 0 : ($last - $first) / 2}]
    set index 0
    foreach port $ports {
        set step [expr {$first + $offset + int(round(($index / $layer_count) * $stride))}]
        set layer [lindex $layers [expr {$index % $layer_count}]]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        place_pin -pin_name $port -layer $layer \
            -location [list [expr {$step * $raster}] [expr {$die_top - $length / 2.0}]] \
            -pin_size [list $width $length]
        incr index
    }
}

# ===== Clock and test networks =====
# Nets from the clock ports through buffers, inverters and clock gates
proc clock_network_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend pending [$port getNet] }
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in {GATE SCE}} continue
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
            }
        }
    }
    return [dict values $seen]
}

proc net_fanout {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# The fanout limit holds on clock nets too.
proc check_clock_fanout {limit} {
    set over {}
    set nets [clock_network_nets]
    foreach net $nets {
        if {[net_fanout $net] > $limit} { lappend over "[$net getName] ([net_fanout $net])" }
    }
    if {[llength $over]} {
        error "[llength $over] clock nets drive more than $limit pins: [lrange $over 0 9]"
    }
    puts "clock network: [llength $nets] nets, none over a fanout of $limit"
}

# A scan enable reaches every scan flop through a tree of buffers within the
# fanout limit.
proc check_scan_enable {port limit} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCE] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} { incr flops }
    }
    set pending [list [[$block findBTerm $port] getNet]]
    set reached 0
    set buffers 0
    set widest 0
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set widest [expr {max($widest, [net_fanout $net])}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                incr reached
            } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                incr buffers
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
    }
    puts "$port: $reached of $flops scan flops behind $buffers buffers, largest fanout $widest"
    if {$reached != $flops} { error "$port reaches $reached of $flops scan flops" }
    if {$widest > $limit} { error "$port drives a net with $widest pins, over $limit" }
}
