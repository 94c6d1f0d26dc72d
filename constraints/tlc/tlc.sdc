# ---------------------------------------------------------------------------
# tlc.sdc : top-level constraints common to every mode
# ---------------------------------------------------------------------------
# The mode files set tlc_mode and source this file.
if {![info exists tlc_mode]} {
    set tlc_mode func
}

# The speed grade sets the core period in func and bist and the transition
# limits. A mode file that names no grade is the 133 MHz grade.
source [file join [file dirname [info script]] .. grades.tcl]

switch -- $tlc_mode {
    func    { set clk_period $core_period ; set cfg_period 20.0 }
    bist    { set clk_period $core_period ; set cfg_period 20.0 }
    shift   { set clk_period 50.0         ; set cfg_period 50.0 }
    default { error "tlc.sdc: unknown mode $tlc_mode" }
}

# ===========================================================================
# Clocks
# ===========================================================================

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.05  [get_clocks clk]

# register port clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.225 [get_clocks cfg_clk]
set_clock_uncertainty -hold  0.05  [get_clocks cfg_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ===========================================================================
# Transition limits
# ===========================================================================

# Derived in the specification, sections 14.3 and 18: a clock edge of at
# most 4% of the core period at the slow corner, and data edges of at most a
# tenth of it, which planned repeaters on the spine hold with room for
# extraction.
set_max_transition -clock_path $clock_edge [all_clocks]
set_max_transition $data_edge [current_design]

# ===========================================================================
# Test controls
# ===========================================================================

# test_mode and scan_en are static in every mode: held low for operation and
# memory test, held high through scan shift.
if {$tlc_mode eq "shift"} {
    set test_level 1
} else {
    set test_level 0
}
# Static test input, fixed for the whole mode.
set_case_analysis $test_level [get_ports test_mode]
# Static scan enable, fixed for the whole mode.
set_case_analysis $test_level [get_ports scan_en]

# ===========================================================================
# Boundary drivers and loads
# ===========================================================================

set_load 0.010 [all_outputs]
# Timing views are written without drivers, so that the chip counts its own
# drivers once.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}

# ===========================================================================
# Port budgets, counted from the mean clock arrival at the registers
# ===========================================================================

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set port_reference [at_mean_arrival cfg_clk]

# raw samples from the receive front end
set raw_ports [get_ports {raw_valid raw_i[*] raw_q[*]}]
set_input_delay {*}$core_reference -max 3.0 $raw_ports
set_input_delay {*}$core_reference -min 0.0 $raw_ports

# cleaned samples to the range correlator
set clean_ports [get_ports {clean_valid clean_i[*] clean_q[*]}]
set_output_delay {*}$core_reference -max 3.75 $clean_ports
set_output_delay {*}$core_reference -min 0.0  $clean_ports

# frame start and profile
set frame_ports [get_ports {frame_start frame_profile[*]}]
set_input_delay {*}$core_reference -max 3.4 $frame_ports
set_input_delay {*}$core_reference -min 0.0 $frame_ports

# register port, on cfg_clk
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$port_reference -max 9.0 $register_inputs
set_input_delay  {*}$port_reference -min 0.0 $register_inputs
set_output_delay {*}$port_reference -max 9.0 $register_outputs
set_output_delay {*}$port_reference -min 0.0 $register_outputs

# scan chains, 40% of the chain clock's period each side
source [file join [file dirname [info script]] scan_chains.tcl]
foreach chain [lsort -integer [dict keys $scan_chain_clock]] {
    if {[dict get $scan_chain_clock $chain] eq "cfg_clk"} {
        set reference $port_reference
        set budget [expr {0.4 * $cfg_period}]
    } else {
        set reference $core_reference
        set budget [expr {0.4 * $clk_period}]
    }
    set_input_delay  {*}$reference -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$reference -min 0.0     [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$reference -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$reference -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# ===========================================================================
# Resets
# ===========================================================================

# The resets have no clock of their own. Each is given its domain's clock at
# zero delay so that its path has a start, and set_max_delay sets the bound.
# The delay counts from the clock's edge, not from the registers' mean
# arrival, so that the bound holds the wire from the pin and not the tree.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]

# rst_n is asynchronous to the board and passes a two-stage synchronizer
# (tlc_sync) in u_reset, so its path is bounded by one core period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes rst_n at any time, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is asynchronous to the board and passes a two-stage synchronizer
# (tlc_sync) in u_reset, so its path is bounded by one register port period.
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# The synchronizer takes cfg_rst_n at any time, so it has no hold relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n]

# ===========================================================================
# Register port crossings between cfg_clk and clk
# ===========================================================================

# The four-phase handshake passes the request flag through a tlc_sync into
# clk, and address and write data are held stable while it is up. Each
# cfg_clk to clk path is bounded by one clk period, independent of latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation; the handshake holds the data.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# The acknowledge flag returns through a tlc_sync into cfg_clk, and read data
# is held stable while it is up. Each clk to cfg_clk path is bounded by one
# clk period, less than the cfg_clk period, independent of latency.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# Asynchronous clocks have no hold relation; the handshake holds the data.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
