# -----------------------------------------------------------------------------
# pnr_hooks.tcl : layout options of laypnr beyond OpenROAD's
# -----------------------------------------------------------------------------

# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
proc tree_skew_options {skew} {
    list -max_skew $skew
}

# Repair on extracted wires with laypnr's repair_routed_timing, which
# routes and extracts again after each round and undoes the rounds that
# leave timing worse. The plain loop of OpenROAD's commands repaired on
# estimates for the changed nets, and each round ended about 0.3 ns worse.
proc routed_repair {rounds setup_margin hold_margin electrical_margin rules bottom top} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules] \
        -design_args [list -slew_margin $electrical_margin -cap_margin $electrical_margin] \
        -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}

# Registers of a gatesyn netlist and their reset values. gatesyn names each
# flop after its register, with a suffix such as $_DFFE_PP1P_ whose digit
# is the value that the reset gives; a register that resets to 1 is kept as
# its complement in a flop that resets to 0. The value is given as a0 or a1
# for an asynchronous reset and s0 or s1 for a synchronous one; registers
# without a reset are left out, and a suffix of another kind stops the read.
proc synthesized_reset_values {netlist} {
    set file [open $netlist]
    set text [read $file]
    close $file
    set values [dict create]
    foreach {- name suffix} [regexp -all -inline {\n\s*sg13g2_\w+\s+\\?(\S+?)\$_(\w+?)_\s*\(} $text] {
        if {[regexp {^DFFE?_[PN]$|^DFFE?_[PN][PN]$} $suffix]} continue
        if {[regexp {^DFFE?_[PN][PN]([01])[PN]?$} $suffix -> value]} {
            dict set values $name a$value
        } elseif {[regexp {^SDFFE?_[PN][PN]([01])[PN]?$} $suffix -> value]} {
            dict set values $name s$value
        } else {
            error "register $name: no reset value known for \$_$suffix"
        }
    }
    return $values
}
