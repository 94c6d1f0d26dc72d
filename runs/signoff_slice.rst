..
   ===========================================================================
   signoff_slice.rst : sign-off runs of the routed partition
   ===========================================================================

=================================
Runs G1 to G5: Partition Sign-off
=================================

1. Runs
=======

Each run judged the routed DEF, the GDS streamed from it and the synthesized
netlist, with the partition's three modes at the slow, typical and fast
corners. The whole runs took 15 minutes each on 8 cores, of which the kit's
DRC deck with its extra rules took 13.

Run G1 was on layout R2. It failed two checks of the layout's own and one of
the project's:

::

    FAIL  electrical   27 of 28 items passed, 79 s
            fail port_buffers: 135 ports meet logic with no buffer or pad between: ...
    FAIL  rtl          6 of 7 items passed, 120 s
            fail sync/rst_n: the design's JSON says "sync": true, but rst_n
            resets registers only asynchronously
    SIGNOFF FAIL tlc_slice (not signed off): 26 passed; failed: rtl, electrical, record

The port buffers were added in layout R3 (``clock_route.rst``, Section 4), and
run Q1 (slack, electrical and clocks only) passed on it. The reset's
description belongs to the design description, which gives ``rst_n`` as a
synchronous reset while the RTL clears the registers through it
asynchronously. It stands in the pending list. The record check failed
because no figures had been recorded for the partition.

Run G2, on R3 with ``--record``, wrote the figures and failed only gatesim,
on the final netlist's ``test=host`` run. The testbench file changed while
G2 ran: the synthesized netlist's runs were compiled at 01:13 from one
version, the final netlist's at 01:14 from a newer one with a new check of
held tap writes. A run of bench and gatesim alone on the same layout, with
the testbench at rest, passed all 18 items. Run G3, on the same layout, then
ended open with the reset's description alone:

::

    PASS  drc          3 of 3 items passed, 813 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tlc_slice (not signed off): 28 passed; open: rtl; not
    applicable: frozen, rebuilt, levels, goals, faults

The GDS carried the time of its writing, so each stream of the same database
gave other bytes, which the sign-off report's input digest does not follow.
It is now written without time stamps. Run G4 judged the same routed DEF with
that GDS and ended as G3 did. Its inputs (the routed DEF, the GDS, the
synthesized netlist and the three mode constraints) are those that the flow
rebuilds from the current files.

2. Figures
==========

The figures of the three whole runs are given in the following table.
Slack is the worst over the modes func, bist and shift, setup at the slow
corner with maximum RC and hold at the fast corner with minimum RC.

=================================  ===========  ===========  ===========
Figure                             G1 (R2)      G2 (R3)      G3, G4 (R3)
=================================  ===========  ===========  ===========
Setup slack (ns)                   +1.355       +1.261       +1.261
Hold slack (ns)                    +0.082       +0.081       +0.081
Macro read path, setup (ns)        --           +1.355       +1.355
Clock latency (ns)                 1.171        1.156        1.156
Clock skew (ns)                    0.136        0.141        0.141
Port register skew (ns)            0.085        0.080        0.080
Clock slew at typical (ps)         54           54           54
Utilization                        51.69%       51.70%       51.70%
Cell area (um2)                    408,002      408,095      408,095
Router violations                  0            0            0
DRC markers                        0            0            0
LVS                                pass         pass         pass
IR drop, each rail                 0.028%       0.041%       0.041%
Power (mW)                         43.8         43.4         43.4
Verdict                            FAIL         FAIL         OPEN
=================================  ===========  ===========  ===========

The worst setup path of G2 and G3 is the recovery check from ``rst_n`` to the
read capture registers, whose input now passes a port buffer. The worst
macro read path runs from ``u_lane3.u_ram.u_macro/A_DOUT[19]`` to its capture
register, which sits at the pin with no wire delay to speak of (0.3 ps).

3. Own checks
=============

The checks that sign-off does not make ran on layout R3 and G4's report. Each
was seen to fail once on a bad input, as the following table gives.

=====================================  =======================  ==========================================
Check                                  Result on R3             Seen to fail on
=====================================  =======================  ==========================================
Utilization against 52%                51.70%, pass             the limit set to 50% (51.69% over it)
Macro-path setup slack, 0.300 ns       +1.341 ns, pass          a margin of 1.5 ns (256 pins under it);
                                                                a missing SPEF
IR drop against the 1.5% share         0.041%, pass             a report of another layout; a drop of 2.2%
Scan chains, routing layers            5 chains of 704 to 705   R2 before the trace took delay cells;
                                                                a net moved to TopMetal1
Clock nets within a fanout of 8        pass                     a ninth capture register on one leaf
Macro clock subtrees                   skew 6 to 8 ps, pass     the same ninth register
Clock gate test enables                64 forced, 4 held low    one test enable disconnected
Scan enable buffer tree                3,523 flops, fanout 8    one scan enable disconnected
Setup at global route, -0.05 ns        +1.047 ns, pass          a floor of 5 ns
=====================================  =======================  ==========================================

The macro-path check read the router's extraction. On sign-off's slow SPEF
(maximum RC) it read +1.345 ns, and sign-off's own report gives +1.355 ns for
the same path. Of the 864 functional macro pins, 396 are tied to constants
(``A_DIN``, ``A_BM``, ``B_BM``, ``A_WEN``, ``A_DLY``, ``B_DLY``) and have no
path. The SDC does not limit clock slew, so no clock slew check of the
project's own is made. Sign-off's clocks check measured 54 ps at typical.

4. Report of G4
===============

The console report of G4 follows, one line a check, with the notes left out
and long lines cut.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  placement    3 of 3 items passed, 37 s
    PASS  crossings    4 of 4 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 79 s
    PASS  bench        13 of 13 items passed, 102 s
    PASS  parasitics   3 of 3 items passed, 118 s
    PASS  corners      15 of 15 items passed, 120 s
    PASS  electrical   28 of 28 items passed, 121 s
    PASS  slack        63 of 63 items passed, 122 s
    PASS  routing      6 of 6 items passed, 158 s
    OPEN  rtl          6 of 7 items passed, 162 s
            fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously [
    PASS  macros       7 of 7 items passed, 166 s
    PASS  exceptions   3 of 3 items passed, 229 s
    PASS  constrained  26 of 26 items passed, 229 s
    PASS  clocks       15 of 15 items passed, 229 s
    PASS  sdc          29 of 29 items passed, 230 s
    PASS  power        3 of 3 items passed, 243 s
    PASS  gatesim      20 of 20 items passed, 281 s
    PASS  ir           2 of 2 items passed, 284 s
    PASS  lvs          10 of 10 items passed, 291 s
    PASS  mutants      2 of 2 items passed, 351 s
    PASS  drc          3 of 3 items passed, 898 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN tlc_slice (not signed off): 28 passed; open: rtl; not applicable: frozen, rebuilt, levels, goals,

5. Not checked
==============

The kit's density rules were not run, since the partition carries no metal
fill. The SRAMs are black boxes to DRC and LVS. The IR drop is static and fed
over every TopMetal1 pin shape, so the top's own share is judged at the top.

6. Run G5: signed off
=====================

Run G5 (commit 0349fd8) judged the same layout after the design description was
corrected to give rst_n as an asynchronous reset ("sync": false),
which is how the RTL uses it. Every check passed, with the figures of G4.
It took 12 minutes on 8 cores. Its console report, one line a check:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  placement    3 of 3 items passed, 29 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  macros       7 of 7 items passed, 56 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  crossings    4 of 4 items passed, 63 s
    PASS  parasitics   3 of 3 items passed, 98 s
    PASS  corners      15 of 15 items passed, 100 s
    PASS  bench        13 of 13 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 104 s
    PASS  electrical   28 of 28 items passed, 106 s
    PASS  slack        63 of 63 items passed, 109 s
    PASS  clocks       15 of 15 items passed, 171 s
    PASS  exceptions   3 of 3 items passed, 171 s
    PASS  constrained  26 of 26 items passed, 171 s
    PASS  sdc          29 of 29 items passed, 172 s
    PASS  routing      6 of 6 items passed, 209 s
    PASS  power        3 of 3 items passed, 250 s
    PASS  gatesim      20 of 20 items passed, 263 s
    PASS  ir           2 of 2 items passed, 282 s
    PASS  lvs          10 of 10 items passed, 329 s
    PASS  mutants      2 of 2 items passed, 354 s
    PASS  drc          3 of 3 items passed, 740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS tlc_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
