# -----------------------------------------------------------------------------
# check_utilization.tcl : routed partition against its utilization limit
# -----------------------------------------------------------------------------
# DEF=route.def SETTINGS=settings.tcl openroad -no_init -exit check_utilization.tcl

source $::env(SETTINGS)

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} { expr {double([$box dx]) * [$box dy] / $::dbu / $::dbu} }

# Utilization is (cells + macros) / core; fill is not counted.
set core [area [$block getCoreArea]]
set cells 0.0
set macros 0.0
set count 0
set routed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} { error "[$inst getName] is not placed" }
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $size}]
    } else {
        set cells [expr {$cells + $size}]
        incr count
    }
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
if {$count == 0 || $core == 0} { error "no placed cells in $::env(DEF)" }
if {$routed == 0} { error "$::env(DEF) holds no routed wires" }

set used [expr {100.0 * ($cells + $macros) / $core}]
set limit [expr {100.0 * $utilization}]
puts [format "%-16s %12.1f um2 in %d cells" cells $cells $count]
puts [format "%-16s %12.1f um2" macros $macros]
puts [format "%-16s %12.1f um2" core $core]
puts [format "%-16s %12.2f %% (limit %.1f %%)" utilization $used $limit]
if {$used > $limit} {
    puts "utilization check: FAIL"
    exit 1
}
puts "utilization check: pass"
