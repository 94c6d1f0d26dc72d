# ---------------------------------------------------------------------------
# route_steps.tcl : detailed routing, antenna rounds and extraction of the top
# ---------------------------------------------------------------------------
# Shared by the route stage and the ECO on the routed database.
set rules [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

proc route_in_detail {} {
    global build detail_layer_min routing_layer_max
    detailed_route -output_drc $build/7_route.drc.rpt \
        -bottom_routing_layer $detail_layer_min -top_routing_layer $routing_layer_max -verbose 1
}

# Each round of repair reroutes the long nets that it bridges, which can
# break the rule elsewhere, so repair and route repeat until nothing is left.
# Gates that the repair leaves unprotected get a diode of their own.
proc repair_antennas_routed {} {
    global antenna_rounds antenna_cell antenna_margin build region_adopt_margin
    for {set round 1} {$round <= $antenna_rounds} {incr round} {
        with_output_to_variable found { check_antennas -report_file $build/7_route.antenna.rpt }
        puts -nonewline $found
        if {[regexp {Found 0 net violations} $found]} return
        if {$round < $antenna_rounds} {
            repair_antennas $antenna_cell -ratio_margin $antenna_margin
        } else {
            add_diodes_at_violations $antenna_cell $build/7_route.antenna.rpt
            global_connect
            adopt_into_regions $region_adopt_margin
            detailed_placement
        }
        route_in_detail
    }
}

proc read_extraction {name} {
    global build rules
    extract_parasitics -ext_model_file $rules
    write_spef $build/$name.spef
    read_corner_parasitics $build/$name.spef {slow fast}
}

# Nets whose wire falls apart when the layout is read back from DEF in
# another session and extracted, as sign-off and flat timing read it
set joints_dir [file normalize [file join [file dirname [info script]] .. lib]]

proc split_nets {name} {
    global build rules joints_dir
    set kit [kit_root]/ihp-sg13g2/libs.ref
    set lefs [list $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $::env(TLC_SLICE_LEF)]
    write_def $build/$name.def
    exec env JOINT_LEFS=$lefs JOINT_DEF=$build/$name.def JOINT_RULES=$rules JOINT_SPEF=$build/$name.spef \
        openroad -no_init -no_splash -exit $joints_dir/joints.tcl > $build/$name.log 2>@1
    set names [exec python3 $joints_dir/spef_parts.py $build/$name.spef]
    file delete $build/$name.def $build/$name.spef
    return $names
}
