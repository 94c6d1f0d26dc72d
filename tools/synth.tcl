# -----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# -----------------------------------------------------------------------------
# gatesyn tools/synth.tcl TOP FILE_LIST SDC OUT_DIR

lassign $argv top file_list sdc out_dir
file mkdir $out_dir

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set_thread_count $threads

# Layout estimate from the kit's layers, not the library's wire-load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# Slow corner; the macro's view comes last so that the cells set the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
if {[info exists ::env(SYNTH_EXTRA_LIBS)]} {
    foreach library $::env(SYNTH_EXTRA_LIBS) { read_liberty $library }
}

# Scan flops are swapped in after the floorplan, so synthesis maps plain ones.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Registers
# Every register of the RTL stays, under its own name and polarity, so that
# the RTL checks and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set files {}
set list_file [open $file_list]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
close $list_file
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach module $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}$files

# Cells that stay with an open output, such as the revision byte's unused
# tie cells, named by SYNTH_DONT_TOUCH patterns
if {[info exists ::env(SYNTH_DONT_TOUCH)]} {
    foreach pattern $::env(SYNTH_DONT_TOUCH) {
        set cells [get_cells -hierarchical $pattern]
        if {![llength $cells]} { error "SYNTH_DONT_TOUCH: no cell matches $pattern" }
        set_dont_touch $cells
    }
}

# Constraints
# The mode files read the grade table one folder up.
read_sdc -read_dir /opt/signoff -read_dir [file dirname [file dirname [file normalize $sdc]]] $sdc

# Budgets for synthesis alone, such as the wire of a long crossing that it
# cannot see, named by SYNTH_BUDGETS; the layout and sign-off never read it
if {[info exists ::env(SYNTH_BUDGETS)]} {
    read_sdc $::env(SYNTH_BUDGETS)
}

# A late derate above the layout's leaves synthesis room for what layout
# loses on long wires; the level's make rules set it where needed.
if {[info exists ::env(SYNTH_LATE_DERATE)]} {
    set_timing_derate -late $::env(SYNTH_LATE_DERATE)
}
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "medium"}]

# Build
synthesize -effort $effort -stages $out_dir/stages

# Results
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_paths.rpt
write_netlist $out_dir/synth.v
