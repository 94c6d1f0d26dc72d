# -----------------------------------------------------------------------------
# check_macro_slack.tcl : setup slack on the macros' functional pins
# -----------------------------------------------------------------------------
# DEF=route.def SPEF=route.spef SDC=func.sdc SETTINGS=settings.tcl MARGIN=0.300 \
#     [EXTRA=fault.tcl] openroad -no_init -exit check_macro_slack.tcl

source $::env(SETTINGS)
set margin $::env(MARGIN)

# Slow corner alone, with the routed layout's extracted parasitics
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib
read_def $::env(DEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The engine registers that drive the macros clear on the partition's rst_n
# just after an edge. Their clear arcs are timed only when enabled.
set ::sta_preset_clear_arcs_enabled 1

# a planted fault, for the check's own test
if {[info exists ::env(EXTRA)] && $::env(EXTRA) ne ""} {
    source $::env(EXTRA)
}

# Every data pin of port A and port B, the BIST ports and clocks aside.
# A pin tied to a constant has no path and is counted apart.
set rows {}
set timed 0
set tied 0
set failing 0
foreach macro [get_cells -filter "ref_name == $sram_master" *] {
    set name [get_full_name $macro]
    foreach pin [get_pins $name/*] {
        set port [get_property $pin lib_pin_name]
        if {![regexp {^[AB]_} $port] || [string match *_BIST_* $port] || [regexp {_CLK$} $port]} continue
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e20} {
            incr tied
            continue
        }
        incr timed
        lappend rows [list $slack [get_full_name $pin] [get_property $pin direction]]
        if {$slack < $margin} { incr failing }
    }
}
if {$timed == 0} { error "no timed path reaches a functional macro pin" }

set rows [lsort -real -index 0 $rows]
puts [format "%-48s %-7s %s" pin dir "slack ns"]
foreach row [lrange $rows 0 19] {
    lassign $row slack pin direction
    puts [format "%-48s %-7s %8.3f" $pin $direction $slack]
}
puts "$timed functional pins timed, $tied without a path, $failing under $margin ns"
report_checks -path_delay max -through [get_pins [lindex $rows 0 1]] -format full_clock_expanded

if {$failing} {
    puts "macro slack check: FAIL"
    exit 1
}
puts [format "macro slack check: pass (worst %.3f ns)" [lindex $rows 0 0]]
