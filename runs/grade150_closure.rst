..
   ===========================================================================
   grade150_closure.rst : both levels closed at 6.666 ns
   ===========================================================================

===========================================================
Runs H2 to H10: One Layout Closed at 6.666 ns for 150 MHz
===========================================================

1. Cause
========

Run H1 (``grade150_causes.rst``) timed release 1.3's layouts at 6.666 ns.
Flat setup fell to -0.595 ns at slow, on 19 endpoints of the top in four
classes. The worst class ran from ``u_spine3`` to ``u_arm_long``: 1.8 mm of
spine, then the arm sum's 15-bit adder as a ripple chain of 18 gates
(5.14 ns). The partition kept +0.214 ns on the replica trees, behind a code
bit that fans out to every tree of its lane.

2. Runs
=======

Each run laid out both levels from synthesis, or the top alone where the
partition was unchanged, and was judged by flat timing at 150 MHz on
sign-off's own extraction of both levels (``make flat-timing GRADE=150``).
The runs are given in the following table. H3 to H6 were made on settings
of the working tree that were not committed; the table gives them.

====  =======================================================  ==========  ==========  ==========  ==========
Run   Change                                                   Partition   Flat setup  Flat hold   Spine3 to
                                                               setup       slow        fast        arm sum
====  =======================================================  ==========  ==========  ==========  ==========
H2    synthesis and layout at 6.666 ns, clock edge 0.27 ns     +0.343      +0.221      +0.050      +0.221
H3    clock edge limit 0.26 ns (finding G6)                    +0.168      +0.055      +0.050      +0.055
H4    partition synthesized with a 10% late derate, top 20%    +0.463      +0.111      +0.053      +0.111
H5    top derate back to 10%, arm sums clocked 0.15 ns late    +0.463      -0.262      +0.040      -0.261
H6    synthesis budget of 3.6 ns from spine to arm sum         +0.463      +0.456      +0.025      +0.879
H7    top's routed hold margin 0.07 to 0.10 ns                 +0.463      +0.438      +0.041      +0.896
H9    partition at high effort, capture bands, 16% growth      +0.325      +0.127      +0.076      +0.767
H10   synthesis budget of 3.6 ns into the junction             +0.325      +0.321      +0.067      +0.660
====  =======================================================  ==========  ==========  ==========  ==========

Partition setup is the flow's own figure after routing, at slow. H2's
commit is 78610d6, H7's c59fc68 and H10's b1bd846. H9 ran on H10's partition
with H7's top.

H2 synthesized both levels for 6.666 ns and laid them out against the
grade's constraints. It passed at once, with +0.221 ns flat, but the arm
sum's adder was still a carry chain of about 20 gates. Synthesis had timed
it at 3.97 ns with no wire, and saw room for it.

H3 took the clock edge limit from 0.27 to 0.26 ns, since 4% of 6.666 ns is
0.267 ns (review finding G6). The trees came out otherwise, and both the
partition (+0.168 ns) and the arm sums (+0.055 ns) lost slack. That loss
belonged to placement, not to the limit, so the limit stays. The result
showed how little margin the ripple adder left.

H4 gave the partition's synthesis the 10% late derate that the top already
had. The replica trees then came out shallower behind the code bits, and
the partition's routed setup went to +0.463 ns. The top's derate of 20%
changed no adder, so it went back to 10%.

H5 clocked both arm sums 0.15 ns after the mean. On H4 the spine-to-arm
paths kept +0.11 to +0.34 ns and the arm-to-junction paths +0.47 to
+0.55 ns, so the shift looked free. The new pad buffers moved the placement,
and the long arm's adder spread out: ``u_spine3`` to ``u_arm_long`` read
-0.261 ns. The offset was dropped.

H6 gave synthesis a budget of its own, read by synthesis alone
(``constraints/tlc/synthesis_budgets.sdc``). It allows 3.6 ns from a spine's
replica register to an arm sum. The adder is then built with carry
look-ahead: 2.37 ns by synthesis with no wire, against 3.97 ns for the
ripple chain, for 381 more cells at the top (18,163). The worst spine-to-arm
path went to +0.879 ns flat, and the junction's own paths (+0.483 ns) became
the top's worst. Hold at fast fell to +0.025 ns, on the raw inputs into
``u_sample_in``. The flow had repaired them to 0.07 ns on its own
extraction.

H7 raised the top's routed hold margin to 0.10 ns, and the raw inputs read
+0.041 ns at fast on sign-off's extraction. Their setup keeps over 3 ns.

The partition of H4 to H7 failed sign-off's outline goal in the record pass
(R2, first try): the synthesis at 6.666 ns had 1% more cell area than
release 1.3's, and the core grew by one row::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.6111e+06 (at most 1.61e+06)

Synthesis at high effort, as the top already had, gave 1.7% less cell area
at the same estimate (16,773 cells, 303,892 um2 of cells). Its first layout
then stopped in the partition's clock script, because the placer had pulled
some of lane 3's read capture registers into the rear channel::

    macro subtree: read capture registers of u_lane3.u_ram.u_macro spread over 0.198 ns, over 0.05

Each macro's 64 capture registers now stand in a 40 um band along its pin
edge, and their leaves spread by 0.006 to 0.010 ns. The routed utilization
read 51.99%, since the tree, repair and spares had added 15.4% to the
synthesized cells against the 15% that sized the core. With 16% the die is
release 1.3's, 1,605,283 um2, at 51.72%. This is H9. Its new partition views
moved the top's placement, and the junction's paths, which H1 had seen fail
as a ripple subtraction, read +0.127 ns.

H10 gave the junction the same budget of 3.6 ns from the arm sums and the
aligned raw sample to the cleaned sample and the exact difference. The
subtraction and saturation then take 2.40 ns by synthesis's estimate
against 4.41 ns, for 683 more cells (18,846 at the top), and the paths into
the junction read +1.391 ns. The top's worst flat setup is +0.321 ns, on a
partition's scan output in func mode, and the replica trees of the
partitions follow at +0.373 ns.

The worst spine-to-arm path before the budget (H4) and after it (H7), at
slow, is given below::

    H4  u_spine3.replica_i[29] -> u_arm_long.sum_i[44]   22 cells   arrival 8.402   slack +0.111
    H7  u_spine3.*             -> u_arm_long.*                                       slack +0.896

3. Classes at 6.666 ns after the Fixes
======================================

No setup endpoint fails on H10. The classes of endpoints under 0.7 ns,
flat, func at slow, are given in the following table, as the class script
(``tests/flat/path_classes.tcl`` with ``FLAT_CLASS_SLACK=0.7``) gives them.
Each partition instance has the same classes.

===================================  ==============================  ========  =========
Start                                End                             WNS (ns)  Endpoints
===================================  ==============================  ========  =========
``u_slice1/u_ports``                 port ``scan_out``               +0.321    4
``u_code``                           ``u_lane1`` replica trees       +0.373    6
``u_code``                           ``u_lane0`` replica trees       +0.470    6
macro of lane 2                      its capture registers           +0.499    64
macro of lanes 0, 3 and 1            their capture registers         +0.508    64 each
``u_junction``                       ``u_junction``                  +0.535    7
===================================  ==============================  ========  =========

The memory read paths keep +0.499 ns against the specification's 300 ps of
macro-path slack. H1's four classes now keep +0.649 ns (``u_spine0`` to
``u_arm_short``), +0.660 ns (``u_spine3`` to ``u_arm_long``), +0.813 ns (the
spines to the register file) and +1.391 ns (the arm sums to the junction).

4. Sign-off's Timing Checks
===========================

The slack, clocks, electrical, sdc, constrained and exceptions checks of
sign-off were run on H2 and H7 at 150 MHz (``--only``). All passed. H10 is
signed off whole in R2 and the release run. The figures are given in the
following table.

=====  ======================  ==========  ==========
Run    Level                   Setup (ns)  Hold (ns)
=====  ======================  ==========  ==========
H2     ``tlc_slice-150``       +0.395      +0.079
H2     ``tlc-150`` by views    +0.222      +0.054
H7     ``tlc_slice-150``       +0.510      +0.084
H7     ``tlc-150`` by views    +0.489      +0.066
=====  ======================  ==========  ==========

5. The Bench at 150 MHz (H8)
============================

The bench passes every run at 6.666 ns but ``test=host``, which fails with
40 errors at both levels::

    ERROR at 71374.3 ns: a tap write during a load met a clock phase not seen before
    partition 0 lane 1: a tap write to the word the sweep reads was not held (21 cycles, base 21)

The bench learns the acknowledgement time of a tap write for each phase of
``cfg_clk`` against ``clk``, in 0.1 ns steps, and aims later writes by it.
At 7.5 ns against 20 ns the phases repeat after three ``cfg_clk`` cycles. At
6.666 ns against 20 ns they drift by 2 ps a cycle, so later writes meet
phases the bench has not learned and miss the cycle they aim at. Run H8 ran
the same host run with ``+cfg_period_ns`` at 19.998 ns (three ``clk``
cycles, one phase), 17.776 ns (eight to three, three phases, as at 7.5 ns)
and 20.0 ns. The first two pass and the third fails as above, so the design
holds the behaviour that the run checks at the grade's period, and the fault
is the bench's. The bench is locked, so ``test=host`` stands open at 150 MHz
in ``tb/pending`` for both levels. Its gate-level runs and the mutant runs at
150 MHz carry the same run. H8 was a diagnosis, not a test of the project.

6. Not Checked Here
===================

The whole sign-off of both levels at both grades, the decks and the power
are in the record pass R2 and the release run (``release14.rst``).
