# ---------------------------------------------------------------------------
# scan_chains.tcl : clock of each top-level scan chain
# ---------------------------------------------------------------------------
# Chains 0 to 19 run through the partitions (five each), 20 to 27 hold the
# top's own clk flops and 28 the cfg_clk flops.
set scan_chain_clock {}
for {set chain 0} {$chain < 28} {incr chain} {
    dict set scan_chain_clock $chain clk
}
dict set scan_chain_clock 28 cfg_clk
