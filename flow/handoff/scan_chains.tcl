# -----------------------------------------------------------------------------
# scan_chains.tcl : scan chains traced in the routed layouts
# -----------------------------------------------------------------------------

proc fail {message} {
    puts "SCAN FAIL: $message"
    exit 1
}

set step   $::env(SCAN_STEP)
set data   $::env(SCAN_DATA)
set expect $::env(SCAN_REPORT)

foreach input [list $::env(SCAN_DB) $expect] {
    if {![file exists $input]} { fail "missing $input" }
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

proc plain {name} {
    string map {\\ {}} $name
}

proc grouped {number} {
    regsub -all {(\d)(?=(\d{3})+$)} $number {\1,}
}

# ===========================================================================
# Netlist walking
# ===========================================================================

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc first_input {inst {pin ""}} {
    foreach iterm [$inst getITerms] {
        if {$pin ne "" && [[$iterm getMTerm] getName] ne $pin} continue
        if {[$iterm isInputSignal]} { return $iterm }
    }
    return ""
}

# Nets reached through buffers, delay cells and inverters, which repair puts
# into links, each with its count of inversions modulo 2
proc link_nets {net} {
    set nets [dict create $net 0]
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set parity [dict get $nets $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
            set flip [string match sg13g2_inv* $master]
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL" || [dict exists $nets [$out getNet]]} continue
                dict set nets [$out getNet] [expr {$parity ^ $flip}]
                lappend pending [$out getNet]
            }
        }
    }
    return $nets
}

# Port that a clock pin's net comes from, through the tree's buffers and
# clock gates, with an odd count of inverters marked
proc clock_port {net} {
    set key [$net getName]
    if {[info exists ::clock_cache($key)]} { return $::clock_cache($key) }
    set inverted 0
    set start $net
    while {![llength [$net getBTerms]]} {
        set output [driver $net]
        if {$output eq ""} { fail "clock net [plain [$start getName]] has no driver" }
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
            set input [first_input $inst]
        } elseif {[regexp {^sg13g2_inv} $master]} {
            set input [first_input $inst]
            set inverted [expr {!$inverted}]
        } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
            set input [first_input $inst CLK]
        } else {
            fail "clock of [plain [$start getName]] passes [plain [$inst getName]] ($master)"
        }
        set net [$input getNet]
    }
    set port [[lindex [$net getBTerms] 0] getName]
    if {$inverted} { set port "$port inverted" }
    set ::clock_cache($key) $port
    return $port
}

# ===========================================================================
# Chain tracing
# ===========================================================================

# Walks from a scan input port to its output port. Flops are entered at SCD,
# and a partition at one of its scan_in pins, whose own chain is taken from
# the partition's trace.
proc trace {in_name out_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_name] getNet]
    set out_net [[$block findBTerm $out_name] getNet]
    set length 0
    set first ""
    set last ""
    set clocks {}
    set through {}
    set seen {}
    while {1} {
        set reached [link_nets $net]
        set next {}
        dict for {link parity} $reached {
            foreach iterm [$link getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SCD"} {
                    lappend next [list flop $inst $parity]
                } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
                    lappend next [list partition $inst $parity $chain]
                }
            }
        }
        if {![llength $next]} break
        if {[llength $next] > 1} { fail "$in_name forks at [plain [$net getName]]" }
        lassign [lindex $next 0] kind inst parity chain
        if {$parity} { fail "$in_name is inverted on its way to [plain [$inst getName]]" }
        if {[dict exists $seen [$inst getName],$kind,$chain]} { fail "$in_name loops at [plain [$inst getName]]" }
        dict set seen [$inst getName],$kind,$chain 1

        if {$kind eq "flop"} {
            set name [plain [$inst getName]]
            incr length
            dict incr clocks [clock_port [[$inst findITerm CLK] getNet]]
            set net [[$inst findITerm Q] getNet]
        } else {
            set name [plain [$inst getName]]
            if {![dict exists $::partition $chain]} { fail "$in_name enters $name at a chain that the partition lacks ($chain)" }
            set inner [dict get $::partition $chain]
            incr length [dict get $inner length]
            set port [clock_port [[$inst findITerm clk] getNet]]
            if {[dict get $inner clock] ne "clk"} { set port "$port through [dict get $inner clock]" }
            dict incr clocks $port [dict get $inner length]
            lappend through "$name $chain"
            set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
            if {$first eq ""} { set first $name/[dict get $inner first] }
            set name $name/[dict get $inner last]
        }
        if {$first eq ""} { set first $name }
        set last $name
    }
    if {![dict exists $reached $out_net]} { fail "$in_name does not reach $out_name" }
    if {[dict get $reached $out_net]} { fail "$in_name reaches $out_name inverted" }
    if {[dict size $clocks] != 1} { fail "$in_name mixes clocks: $clocks" }
    dict create length $length clock [lindex [dict keys $clocks] 0] first $first last $last through $through
}

proc scan_indices {block} {
    set indices {}
    foreach port [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$port getName] -> index]} { lappend indices $index }
    }
    lsort -integer $indices
}

# Lengths of the layout flow's report, with the clock where it gives one
proc read_report {path} {
    set file [open $path]
    set found {}
    foreach line [split [read $file] "\n"] {
        if {[string trim $line] eq ""} continue
        if {![regexp {^chain\s+(\d+)\s+(?:(\S+)\s+)?(\d+)\s*$} $line -> chain clock length]} {
            fail "unparsed line in $path: $line"
        }
        dict set found $chain [dict create length $length clock $clock]
    }
    close $file
    if {![dict size $found]} { fail "$path lists no chain" }
    return $found
}

# ===========================================================================
# Partition: its own chains, kept for the top's trace
# ===========================================================================
set expected [read_report $expect]
set ::partition {}

if {$step eq "partition"} {
    set chains {}
    foreach index [scan_indices $block] {
        set chain [trace "scan_in\[$index\]" "scan_out\[$index\]"]
        dict set chains $index $chain
        if {![dict exists $expected $index]} { fail "chain $index is not in $expect" }
        set want [dict get $expected $index length]
        if {[dict get $chain length] != $want} {
            fail "partition chain $index holds [dict get $chain length] flops, $expect gives $want"
        }
        puts [format "partition chain %d: %d flops on %s" $index [dict get $chain length] [dict get $chain clock]]
    }
    if {[lsort -integer [dict keys $expected]] ne [dict keys $chains]} {
        fail "$expect lists chains [dict keys $expected], the layout has [dict keys $chains]"
    }
    file mkdir [file dirname $data]
    set file [open $data w]
    dict for {index chain} $chains { puts $file [list $index $chain] }
    close $file
    puts "SCAN PASS: [dict size $chains] partition chains"
    exit 0
}

# ===========================================================================
# Top: chains through the partitions and its own
# ===========================================================================
if {![file exists $data]} { fail "missing $data, the partition's trace" }
set file [open $data]
foreach line [split [read $file] "\n"] {
    if {$line ne ""} { dict set ::partition {*}$line }
}
close $file

source $::env(SCAN_CLOCKS)
set per_partition [dict size $::partition]
set chains {}
foreach index [scan_indices $block] {
    set chain [trace "scan_in\[$index\]" "scan_out\[$index\]"]
    dict set chains $index $chain
    set length [dict get $chain length]
    set through [dict get $chain through]
    set clock [dict get $chain clock]

    if {![dict exists $scan_chain_clock $index]} { fail "chain $index has no clock in $::env(SCAN_CLOCKS)" }
    if {[dict get $scan_chain_clock $index] ne $clock} {
        fail "chain $index runs on $clock, the constraints give [dict get $scan_chain_clock $index]"
    }
    if {[dict exists $expected $index]} {
        set want [dict get $expected $index]
        if {$length != [dict get $want length]} { fail "chain $index holds $length flops, $expect gives [dict get $want length]" }
        if {[dict get $want clock] ne "" && [dict get $want clock] ne $clock} {
            fail "chain $index runs on $clock, $expect gives [dict get $want clock]"
        }
        if {[llength $through]} { fail "chain $index passes a partition ($through)" }
    } else {
        # Chain 5t + c runs through partition t, chain c, and nothing else.
        set slice [expr {$index / $per_partition}]
        set inner [expr {$index % $per_partition}]
        if {$through ne [list "u_slice$slice $inner"]} {
            fail "chain $index passes {$through}, not u_slice$slice chain $inner"
        }
        if {$length != [dict get $::partition $inner length]} {
            fail "chain $index holds $length flops, the partition's chain $inner [dict get $::partition $inner length]"
        }
    }
    puts [format "chain %2d: %4d flops on %s" $index $length $clock]
}
foreach index [dict keys $expected] {
    if {![dict exists $chains $index]} { fail "$expect lists chain $index, which the layout lacks" }
}

# ===========================================================================
# Tables
# ===========================================================================
proc rst_table {headings rows} {
    set widths {}
    foreach heading $headings { lappend widths [string length $heading] }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach line [concat [list $headings] [list {}] $rows] {
        if {$line eq {}} { lappend lines $rule; continue }
        set cells {}
        foreach cell $line width $widths { lappend cells [format "%-*s" $width $cell] }
        lappend lines [string trimright [join $cells "  "]]
    }
    lappend lines $rule
    join $lines "\n"
}

set top_rows {}
set total 0
dict for {index chain} $chains {
    lappend top_rows [list $index "``scan_in\[$index\]``, ``scan_out\[$index\]``" [dict get $chain clock] \
        [dict get $chain length] "``[dict get $chain first]``" "``[dict get $chain last]``"]
    incr total [dict get $chain length]
}
set partition_rows {}
set partition_total 0
dict for {index chain} $::partition {
    lappend partition_rows [list $index "``scan_in\[$index\]``, ``scan_out\[$index\]``" [dict get $chain clock] \
        [dict get $chain length] "``[dict get $chain first]``" "``[dict get $chain last]``"]
    incr partition_total [dict get $chain length]
}
set headings {Chain Ports Clock Flops {First flop} {Last flop}}
set top_chains [dict size $chains]
set through_count [expr {4 * $per_partition}]

set rst [open $::env(SCAN_RST) w]
puts $rst ".. Generated by 'make handoff' with flow/handoff/scan_chains.tcl from the routed layouts. Do not edit."
puts $rst "..
   ===========================================================================
   scan_chains.rst : scan chains of both levels
   ===========================================================================

==========================
anabranch-tlc: Scan Chains
==========================

1. Top Chains
=============

The top has $top_chains chains, which hold [grouped $total] flops in all. They are listed
in the following table as traced in the routed top. Chains 0 to [expr {$through_count - 1}] pass
through the partitions, chain ``5t + c`` through chain ``c`` of ``u_slice<t>``,
and their flops are named inside the partition. Shift enters at the first flop.

[rst_table $headings $top_rows]

2. Partition Chains
===================

Each partition has $per_partition chains, which hold [grouped $partition_total] flops in all. They are
listed in the following table as traced in the routed partition, and are
identical in every instance.

[rst_table $headings $partition_rows]"
close $rst
puts "SCAN PASS: $top_chains chains, [grouped $total] flops"
