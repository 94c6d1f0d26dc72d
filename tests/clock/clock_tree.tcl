# -----------------------------------------------------------------------------
# clock_tree.tcl : insertion delay and skew of the built clock trees
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] clock_common.tcl]

set level  $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)

clock_read $level $corner $::env(CLOCK_SDC) $::env(CLOCK_TOP_DIR) $::env(CLOCK_SLICE_DIR)

# Early and late arrival of the clock's rising edge
proc clock_arrival {clock pin} {
    sta::redirect_string_begin
    report_arrival -digits 4 $pin
    set text [sta::redirect_string_end]
    foreach line [split $text "\n"] {
        if {[regexp "^\\($clock \\^\\) r (\\S+):(\\S+) f" $line -> early late]
            && [string is double -strict $early] && [string is double -strict $late]} {
            return [list $early $late]
        }
    }
    clock_fail "unparsed arrival of $clock at [get_full_name $pin]: [string trim $text]"
}

# Count, minimum, mean and maximum of early and late arrivals
proc clock_figures {name arrivals} {
    if {![llength $arrivals]} {
        clock_fail "no clock pins in set '$name'"
    }
    set figures [list [llength $arrivals]]
    foreach index {0 1} {
        set values [lmap arrival $arrivals {lindex $arrival $index}]
        lappend figures [tcl::mathfunc::min {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::max {*}$values]
    }
    return $figures
}

# Sinks of every clock, registers apart from memory clock pins
# Each set holds {early late} pairs. A register is filed under its
# partition, or under the top when its parent is the top.
array set sets {}
array set register_arrival {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {pin class} [clock_network $clock] {
        if {$class ne "sink"} {
            continue
        }
        set arrival [clock_arrival $name $pin]
        set instance [$pin instance]
        if {[get_name [$instance liberty_cell]] eq $clock_sram} {
            lappend sets($name,memory) $arrival
            continue
        }
        set parent [$instance parent]
        set region [expr {$parent eq [sta::top_instance] ? "top" : [get_full_name $parent]}]
        lappend sets($name,$region) $arrival
        lappend sets($name,all) $arrival
        set register_arrival([get_full_name $instance]) $arrival
    }
}

proc clock_set {key} {
    if {[info exists ::sets($key)]} {
        return $::sets($key)
    }
    return {}
}

set rows {}
if {$level eq "tlc_slice"} {
    lappend rows "clk registers" [clock_figures registers [clock_set clk,top]]
    lappend rows "clk memory clock pins" [clock_figures memory [clock_set clk,memory]]
} else {
    lappend rows "clk top registers" [clock_figures top [clock_set clk,top]]
    foreach partition $clock_partitions {
        lappend rows "clk $partition registers" [clock_figures $partition [clock_set clk,$partition]]
    }
    lappend rows "clk all registers" [clock_figures all [clock_set clk,all]]
    lappend rows "clk memory clock pins" [clock_figures memory [clock_set clk,memory]]
    lappend rows "cfg_clk top registers" [clock_figures cfg_clk [clock_set cfg_clk,top]]
}

# Port registers of a partition
# A register counts when its D pin is reached from a partition input, or its
# Q pin reaches a partition output, through buffers and inverters only. The
# side "root" returns the net's loads themselves.
proc clock_walk {net side port} {
    set found {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {($side eq "driver") == ![$pin is_driver]} {
            continue
        }
        if {$side eq "root"} {
            lappend found [get_full_name $pin]
            continue
        }
        set instance [$pin instance]
        set cell [$instance liberty_cell]
        if {$cell eq "NULL"} {
            continue
        }
        if {[$cell is_buffer] || [$cell is_inverter]} {
            set others [$instance pin_iterator]
            while {[$others has_next]} {
                set other [$others next]
                if {$other ne $pin && [$other net] ne "NULL"
                    && [$other is_driver] == ($side eq "load")} {
                    lappend found {*}[clock_walk [$other net] $side $port]
                }
            }
            $others finish
        } elseif {[get_name [$pin liberty_port]] eq $port
                  && [info exists ::register_arrival([get_full_name $instance])]} {
            lappend found [get_full_name $instance]
        }
    }
    $pins finish
    return $found
}

proc clock_port_registers {partition} {
    set found [lsearch -all -inline -glob [array names ::register_arrival] $partition/u_ports.*]
    set pins [[get_cells $partition] pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        set term [$pin term]
        if {$term eq "NULL" || [$term net] eq "NULL"} {
            continue
        }
        switch -- [get_property $pin direction] {
            input   { lappend found {*}[clock_walk [$term net] load D] }
            output  { lappend found {*}[clock_walk [$term net] driver Q] }
        }
    }
    $pins finish
    return [lsort -unique $found]
}

proc clock_mean {name instances} {
    set arrivals [lmap instance $instances {set ::register_arrival($instance)}]
    lassign [clock_figures $name $arrivals] count - early - - late
    return [list $count $early $late]
}

# Spine against partition, junction and arm
set partition_pins {}
set spine_rows {}
if {$level eq "tlc"} {
    set arms {u_arm_short u_arm_short u_arm_long u_arm_long}
    foreach partition $clock_partitions arm $arms index {0 1 2 3} {
        # The timer reads a hierarchical pin at its driver's output, so the
        # arrival at the partition's clk pin is read at the load inside it.
        set roots [clock_walk [[[get_pins $partition/clk] term] net] root {}]
        if {[llength $roots] != 1} {
            clock_fail "$partition/clk does not reach exactly one load inside: $roots"
        }
        lassign [clock_arrival clk [get_pins [lindex $roots 0]]] pin_early pin_late
        lassign [clock_figures $partition [clock_set clk,$partition]] - - early - - late
        lappend partition_pins [format "%-10s %8.3f %8.3f %8.3f %8.3f" \
            $partition $pin_early $pin_late [expr {$early - $pin_early}] [expr {$late - $pin_late}]]

        set spine [clock_mean u_spine$index [array names register_arrival u_spine$index.*]]
        set others [list \
            [clock_mean "$partition ports" [clock_port_registers $partition]] \
            [clock_mean u_junction [array names register_arrival u_junction.*]] \
            [clock_mean $arm [array names register_arrival $arm.*]]]
        foreach edge {late early} column {2 1} {
            set mean [lindex $spine $column]
            set row [format "%-3d %5d %7.3f" $index [lindex $spine 0] $mean]
            set line "u_spine$index $edge mean [format %.3f $mean] ns"
            foreach other $others label [list "$partition ports" u_junction $arm] {
                set difference [expr {[lindex $other $column] - $mean}]
                append row [format "   %5d %7.3f %+7.3f" [lindex $other 0] [lindex $other $column] $difference]
                append line [format ", %s %+.3f ns" $label $difference]
            }
            lappend spine_rows $edge $row $line
        }
    }
}

# Report
set file [open $report w]
puts $file "Clock tree of $level at $corner"
puts $file ""
puts $file "Arrivals are those of the rising edge at each sink clock pin, in ns from the"
puts $file "clock port, early (min) and late (max) with the derates of the constraints."
puts $file "They are read in func mode only, because the tree is the same in every mode."
if {$level eq "tlc_slice"} {
    puts $file "The clk port is driven by the constraints' driving cell, whose delay is counted."
}
puts $file ""
puts $file "Insertion delay and skew (max - min) per set of sink pins:"
puts $file [format "%-26s %6s %23s %23s %15s" "" "" "early" "late" "skew"]
puts $file [format "%-26s %6s %7s %7s %7s %7s %7s %7s %7s %7s" \
    set pins min mean max min mean max early late]
foreach {name figures} $rows {
    lassign $figures count early_min early_mean early_max late_min late_mean late_max
    puts $file [format "%-26s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f" \
        $name $count $early_min $early_mean $early_max $late_min $late_mean $late_max \
        [expr {$early_max - $early_min}] [expr {$late_max - $late_min}]]
}

if {$level eq "tlc"} {
    puts $file ""
    puts $file "Arrival at each partition's clk pin, read at the first buffer inside on the"
    puts $file "same net, and the mean insertion delay inside (mean at the partition's"
    puts $file "registers less the arrival at that buffer):"
    puts $file [format "%-10s %8s %8s %8s %8s" partition "early" "late" "in early" "in late"]
    puts $file [join $partition_pins "\n"]
    foreach edge {late early} {
        puts $file ""
        puts $file "Mean $edge arrival at the spine registers against the port registers of"
        puts $file "the partition, the junction and the arm sum, with each difference taken"
        puts $file "as the other set less the spine (positive: the other clock is later):"
        puts $file [format "%-3s %13s   %21s   %21s   %21s" \
            "" "spine" "partition ports" "junction" "arm sum"]
        puts $file [format "%-3s %5s %7s   %5s %7s %7s   %5s %7s %7s   %5s %7s %7s" \
            N regs mean regs mean diff regs mean diff regs mean diff]
        foreach {row_edge row -} $spine_rows {
            if {$row_edge eq $edge} {
                puts $file $row
            }
        }
    }
    puts $file ""
    puts $file "The arm sum of u_slice0 and u_slice1 is u_arm_short, that of u_slice2 and"
    puts $file "u_slice3 is u_arm_long."
}
close $file

# Summary
foreach {name figures} $rows {
    lassign $figures count - - - late_min late_mean late_max
    puts [format "clock tree %s %s: %s, %d pins, late mean %.3f ns, skew %.3f ns" \
        $level $corner $name $count $late_mean [expr {$late_max - $late_min}]]
}
foreach {row_edge - line} $spine_rows {
    if {$row_edge eq "late"} {
        puts "clock tree $level $corner: $line"
    }
}

# Bound of the specification on the latest clk register of the whole design
if {$level eq "tlc"} {
    if {![info exists ::env(CLOCK_BOUND_NS)] || $::env(CLOCK_BOUND_NS) eq ""} {
        clock_fail "no insertion delay bound given (CLOCK_BOUND_NS)"
    }
    lassign [clock_figures all [clock_set clk,all]] - - - - - - latest
    puts [format "clock tree %s %s: latest clk register %.3f ns, bound %.3f ns" $level $corner $latest $::env(CLOCK_BOUND_NS)]
    if {$latest > $::env(CLOCK_BOUND_NS)} {
        clock_fail [format "latest clk register at %.3f ns, over the bound of %.3f ns" $latest $::env(CLOCK_BOUND_NS)]
    }
}
puts "CLOCK PASS"
