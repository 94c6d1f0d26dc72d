# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed partition against floorplan and scan targets
# -----------------------------------------------------------------------------
# DEF=placed.def SETTINGS=settings.tcl openroad -no_init -exit check_floorplan.tcl

source $::env(SETTINGS)

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# ===== Settings =====
if {$utilization != 0.52} { fail "utilization target is $utilization, not 0.52" }
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $max_layer] getRoutingLevel] > $top_level} { fail "routing reaches $max_layer, above Metal5" }
if {$scan_chains != 5} { fail "settings ask for $scan_chains scan chains, not 5" }
if {$scan_max_length > 800} { fail "settings allow $scan_max_length flops in a chain, over 800" }

# ===== Macros =====
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 4} { fail "[llength $macros] macros, not 4" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "MX"} { fail "$name is [$inst getOrient], not MX" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "$name lies outside the die"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }

    # Keep-out beside the pin edge, which faces up under MX
    set strip_y0 [$box yMax]
    set strip_y1 [expr {min([$box yMax] + int($pin_keepout * $dbu), [[$block getCoreArea] yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] && [$area yMin] <= $strip_y0 && [$area yMax] >= $strip_y1} {
            set covered 1
        }
    }
    if {!$covered} { fail "$name has no keep-out of $pin_keepout um beside its pin edge" }
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
        set area [$cell getBBox]
        if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < $strip_y1 && [$area yMax] > $strip_y0} {
            fail "[$cell getName] lies in the keep-out of $name"
            break
        }
    }
}

# ===== Pins =====
set raster [expr {round($pin_raster * $dbu)}]
set pin_count 0
foreach port [$block getBTerms] {
    if {[[$port getNet] getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$port getName]
    set pins [$port getBPins]
    if {[llength $pins] != 1} { fail "$name has [llength $pins] pins"; continue }
    foreach shape [[lindex $pins 0] getBoxes] {
        set layer [[$shape getTechLayer] getName]
        set center [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {$layer ni $pin_layers || $layer ni {Metal2 Metal4}} { fail "$name is on $layer" }
        if {[$shape yMax] != [$die yMax]} { fail "$name is not on the top edge (y [um [$shape yMax]])" }
        if {$center % $raster != 0} { fail "$name at x [um $center] is off the $pin_raster um raster" }
    }
}
if {$pin_count == 0} { fail "no partition pins" }

# ===== Scan chains =====
# A link may pass through buffers, inverters and hold delay cells that
# repair put in.
proc scan_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend loads [list flop $inst]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
                }
            }
        }
        foreach port [$net getBTerms] {
            if {[string match {scan_out*} [$port getName]]} { lappend loads [list port $port] }
        }
    }
    return $loads
}

set chains 0
set in_chains 0
foreach port [$block getBTerms] {
    if {![string match {scan_in*} [$port getName]]} continue
    set net [$port getNet]
    set length 0
    set out ""
    set last ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            fail "scan chain from [$port getName] forks or stops after $length flops"
            break
        }
        lassign [lindex $loads 0] kind next
        if {$kind eq "port"} { set out [$next getName]; break }
        incr length
        set last [$next getName]
        if {$length > 100000} { fail "scan chain from [$port getName] loops"; break }
        set net [[$next findITerm Q] getNet]
    }
    if {$out eq ""} { fail "scan chain from [$port getName] reaches no scan output" }
    if {[string match $sync_first_stage $last]} { fail "scan chain from [$port getName] ends on $last, a synchronizer's first stage" }
    if {$length > 800} { fail "scan chain from [$port getName] holds $length flops, over 800" }
    if {$length > 0} { incr chains }
    incr in_chains $length
    puts [format "%-14s %5d flops, ends at %s" [$port getName] $length $out]
}
if {$chains != 5} { fail "$chains scan chains, not 5" }
set scan_flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
if {$scan_flops != $in_chains} { fail "$scan_flops scan flops, [expr {$scan_flops - $in_chains}] of them in no chain" }

# ===== Routing layers =====
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$step > $odb::dbWireDecoder_VWIRE} continue
        set layer [$decoder getLayer]
        if {[$layer getRoutingLevel] > $top_level} { fail "[$net getName] is routed on [$layer getName]"; break }
    }
}

if {[llength $failures]} {
    puts "floorplan check: [llength $failures] failures"
    exit 1
}
puts "floorplan check: pass ($pin_count pins, $chains chains, $scan_flops scan flops)"
