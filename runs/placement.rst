..
   ===========================================================================
   placement.rst : placement runs of both levels
   ===========================================================================

=======================================
Runs P0 to T2: Placement of Both Levels
=======================================

1. Partition
============

Run P0 placed an earlier update engine that formed the error select, the
shift by ``mu_shift``, the negation and the 17-bit tap sum in one cycle. It
missed the placement goal at global placement:

::

    u_ports.ctrl_mu_shift_q[3] -> error select -> shift -> negate -> add
        -> u_lane0.u_engine.s_sum_i[15]    35 cells, 7.2 ns, slack -0.502 ns

The path starts at the partition's pin edge and ends at the rear macros. The
engine now registers the tap and the signed step at E7 and forms the
saturated sum into the write register at E8, which leaves the write at E9 and
the five-cycle error-to-write latency unchanged (specification, Section 6.3).

Run P1, on the committed RTL, met the goal with margin. Its worst path is
``u_code.active_q[4]`` into a replica tree's second half, 24 cells.

============================  ======  ==========================
Figure                        P0      P1
============================  ======  ==========================
Cells after synthesis         16,967  17,190
WNS, global placement (ns)    -0.502  +0.844
WNS, detailed placement (ns)  --      +1.300
Utilization                   --      50.8%
Scan chains                   --      704 to 705 flops, 5 chains
============================  ======  ==========================

The outline was sized from the synthesized cells, the exact area that the
scan flops add (51,137 um2, 17% of the cells) and 10% for the tree and
repair, with the four macros, at 52%. The core is 1,525.92 x 982.80 um and
the die 1,549.92 x 1,013.04 um, lower than the plan's 1,150 um because the
cells came to 306,000 um2 rather than the 420,000 um2 the plan assumed.

2. Top
======

Run T0 placed the top on P1's views with WNS -0.31 ns after electrical repair
alone. Run T1 synthesized the top with a late derate of 1.10 and high effort
(17,691 cells), and its placement read -0.44 ns. Its worst endpoints were
not in the junction but on the scan ports:

::

    u_slice1/scan_in[3]   required 6.84   arrival 7.28   slack -0.44
    u_slice3/scan_in[4]   required 6.84   arrival 7.00   slack -0.16
    scan_out[0]           required 4.28   arrival 4.37   slack -0.09

These run from the left edge to the far partitions along the arms, and the
detailed-placement stage made no setup repair. With setup repair added to
that stage, run T2 has WNS +0.24 ns, TNS 0 and hold +0.10 ns before the tree.
The junction's running-mean path, which synthesis reported as its latest,
meets at placement.

============================  ======  ======  ======
Figure                        T0      T1      T2
============================  ======  ======  ======
Top cells after synthesis     17,985  17,691  17,691
WNS, global placement (ns)    -0.50   -0.82   -0.82
WNS, detailed placement (ns)  -0.31   -0.44   +0.24
TNS (ns)                      -0.97   -0.74   0
Plain channel (um)            12.4    12.4    12.4
============================  ======  ======  ======

3. Not yet run
==============

Clock trees, routing, extraction and the fast corner were not part of these
runs, so hold and the macro-path slack are still to be measured.
