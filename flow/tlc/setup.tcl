# ---------------------------------------------------------------------------
# setup.tcl : libraries, design and constraints of the top
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]

set kit     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set build   $::env(TLC_BUILD)

# timing views, slow for setup and both corners for hold
define_corners slow fast
read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(TLC_SLICE_LIB)
read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(TLC_SLICE_FAST_LIB)

# layout views and netlist, or the previous stage
if {$stage_input eq ""} {
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    read_lef $::env(TLC_SLICE_LEF)
    read_verilog $::env(TLC_NETLIST)
    link_design tlc
} else {
    read_db $build/$stage_input.odb
}

# constraints
# The SDC holds scan_en by case analysis in each mode. The flow leaves it
# free, so that shift paths get hold repair and scan_en gets a buffer tree.
#
# The timer computes no edges on a net held constant, so test_mode's tree
# would get no repair, while sign-off reads its edges too. The flow leaves
# test_mode free as well and, since it is static in every mode, untimed.
proc read_constraints {} {
    set warnings [count_constraint_warnings {read_sdc $::env(TLC_SDC)}]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    set_false_path -from [get_ports test_mode]
    time_reset_edge
    return $warnings
}

# Reset edge
# A core reset clears registers through their clear pins just after an edge.
# The flow times those clears into the pins that no reset clears at that
# edge, as the project's flat timing does, so that repair sees them. A
# register that a reset clears cannot keep a wrong value from them, so the
# paths that end on one are dropped.
proc time_reset_edge {} {
    set ::sta_preset_clear_arcs_enabled 1
    set clear_pins {}
    set held_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set clear [$inst findITerm RESET_B]
        if {$clear eq "NULL" || [$clear getNet] eq "NULL"} continue
        set live 0
        foreach iterm [[$clear getNet] getITerms] {
            if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set live 1 }
        }
        if {!$live} continue
        set name [$inst getName]
        lappend clear_pins $name/RESET_B
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin ni {CLK RESET_B}} { lappend held_pins $name/$pin }
        }
    }
    set_false_path -through [get_pins $clear_pins] -to [get_pins $held_pins]
}
set constraint_warnings [read_constraints]

# Scan shift runs at 50 ns, so the shift paths need no setup repair at the
# core period. Setup is repaired and read with scan_en held low, as the
# functional modes hold it, and hold with scan_en free.
proc functional_setup {script} {
    set_case_analysis 0 [get_ports scan_en]
    set result [uplevel 1 $script]
    unset_case_analysis [get_ports scan_en]
    return $result
}

# wire models from the technology LEF
set_wire_rc -signal -layer Metal3
set_wire_rc -clock  -layer Metal5

# routing layers need tracks, which the floorplan makes
if {$stage_input ne ""} {
    set_routing_layers -signal $routing_layer_min-$routing_layer_max -clock $clock_trunk_layers
}
