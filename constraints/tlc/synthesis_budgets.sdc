# ---------------------------------------------------------------------------
# synthesis_budgets.sdc : path budgets read by synthesis alone
# ---------------------------------------------------------------------------

# Replicas into the arm sums
# The arm sums stand at the corner end of u_slice0's and u_slice2's spines,
# so the replicas of u_slice1 and u_slice3 cross 1.2 to 1.8 mm of spine
# before the adder, which synthesis does not see. Release 1.3 built the adder
# as a ripple chain that took 5.1 ns on the routed top against 3.5 ns by
# synthesis's estimate (specification, section 18.3). At 6.666 ns the routed
# path leaves 4.4 ns for the register and the adder, so synthesis aims at
# 3.6 ns from register to register. This tightens the clock's own check and
# is not read by the layout or sign-off.
set_max_delay 3.6 -from [get_cells u_spine*.replica*] -to [get_cells u_arm_*.sum*]

# Arm sums and raw samples into the junction
# The junction subtracts both arm sums from the aligned raw sample and
# saturates the result in one cycle. Synthesis built the subtraction as a
# ripple chain of about 20 gates, 4.4 ns by its estimate and 5.8 ns on the
# routed top, which left +0.13 ns at 6.666 ns (specification, section 18.3).
# The same aim as the arm sums gives a carry look-ahead of 2.4 ns.
set_max_delay 3.6 -from [get_cells {u_arm_*.sum* u_junction.align*}] -to [get_cells {u_junction.clean* u_junction.*exact*}]
