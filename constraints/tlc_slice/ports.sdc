# -----------------------------------------------------------------------------
# ports.sdc : partition port budgets by interface
# -----------------------------------------------------------------------------

# Loads and drivers
# Each output carries the largest load that the top's layout puts on its
# group (run F2, rounded up to 5 fF). The scan outputs drive the top's long
# wires to its scan ports, the rest a spine register beside the pin.
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {replica_i* replica_q*}]
set_load 0.020 [get_ports {host_ack host_rdata* bist_fail*}]
set_load 0.075 [get_ports scan_out*]
# Output edges at those loads stay under 0.25 ns, so that each output buffer
# is sized for its port's load.
set_max_transition 0.25 [all_outputs]
# Timing views are written without drivers, so that the top counts its own
# clock and spine drivers once.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# Budgets
# Both sides register every port at the pin, so the outside gets a fixed
# share of the period and a short hold window.
set outside_max [expr {0.40 * $clk_period}]
set input_min   0.10
set output_min  0.00

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset
# The reset reaches every register and, through their clears, the macros'
# pins, so it leaves the outside only the spine register's own share.
set reset_max [expr {0.25 * $clk_period}]
set_input_delay {*}$outside -max $reset_max [get_ports rst_n]
set_input_delay {*}$outside -min $input_min   [get_ports rst_n]

# Code
set_input_delay {*}$outside -max $outside_max [get_ports code_*]
set_input_delay {*}$outside -min $input_min   [get_ports code_*]

# Errors
set_input_delay {*}$outside -max $outside_max [get_ports error_*]
set_input_delay {*}$outside -min $input_min   [get_ports error_*]

# Replicas
set_output_delay {*}$outside -max $outside_max [get_ports replica_*]
set_output_delay {*}$outside -min $output_min  [get_ports replica_*]

# Control
set_input_delay {*}$outside -max $outside_max [get_ports ctrl_*]
set_input_delay {*}$outside -min $input_min   [get_ports ctrl_*]

# Host tap access
set host_inputs {host_req host_write host_lane* host_addr* host_wdata*}
set_input_delay  {*}$outside -max $outside_max [get_ports $host_inputs]
set_input_delay  {*}$outside -min $input_min   [get_ports $host_inputs]
set_output_delay {*}$outside -max $outside_max [get_ports {host_ack host_rdata*}]
set_output_delay {*}$outside -min $output_min  [get_ports {host_ack host_rdata*}]

# Memory BIST
set bist_inputs {bist_en_* bist_men bist_wen bist_ren bist_addr* bist_data}
set_input_delay  {*}$outside -max $outside_max [get_ports $bist_inputs]
set_input_delay  {*}$outside -min $input_min   [get_ports $bist_inputs]
set_output_delay {*}$outside -max $outside_max [get_ports bist_fail*]
set_output_delay {*}$outside -min $output_min  [get_ports bist_fail*]

# Scan chains
set_input_delay  {*}$outside -max $outside_max [get_ports scan_in*]
set_input_delay  {*}$outside -min $input_min   [get_ports scan_in*]
set_output_delay {*}$outside -max $outside_max [get_ports scan_out*]
set_output_delay {*}$outside -min $output_min  [get_ports scan_out*]
