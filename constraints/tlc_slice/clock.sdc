# -----------------------------------------------------------------------------
# clock.sdc : core clock, margins and derates of every mode
# -----------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 0.225 [get_clocks clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Clock transition limit of the grade, as at the top; the partition's wires
# are short, so its data edges keep the kit's limits
set_max_transition -clock_path $clock_edge [all_clocks]
