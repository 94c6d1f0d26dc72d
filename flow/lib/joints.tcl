# -----------------------------------------------------------------------------
# joints.tcl : extract a layout as another session reads its DEF
# -----------------------------------------------------------------------------
# JOINT_LEFS (technology LEF first), JOINT_DEF, JOINT_RULES, JOINT_SPEF
foreach lef $::env(JOINT_LEFS) {
    read_lef $lef
}
read_def $::env(JOINT_DEF)
extract_parasitics -ext_model_file $::env(JOINT_RULES)
write_spef $::env(JOINT_SPEF)
