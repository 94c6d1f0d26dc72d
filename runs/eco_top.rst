..
   ===========================================================================
   eco_top.rst : ECO on the routed top for flat timing
   ===========================================================================

=========================================
Runs T14 and T15: ECO on the Routed Top
=========================================

1. Cause
========

After run T13 both levels passed sign-off, but flat timing of both levels
missed setup by 18 ps in func and bist at the slow corner, on one path of the
register file's read multiplexer:

::

    u_spine1.host_ack -> rebuffer3399 (buf_4) -> _14123_ (and4_2)
        -> rebuffer6023 (buf_1)   slew 1.418 ns  delay 1.217 ns
        -> fanout8294, fanout8556 (buf_1)
        -> fanout8560 (buf_1)     slew 1.049 ns  delay 0.814 ns
        -> _14177_ (a22oi_1) -> _14911_ (nand3_1) -> hold buffer
        -> u_reg_file.core_rdata[31]          slack -0.018 ns

Timed alone, with the partitions by their views, the top met it by 51 ps;
flat, the clock reached the launching spine register 0.52 ns later than the
capturing register file, 70 ps more than the views give. Two buffers of drive
1 drove long wires with edges over a nanosecond.

2. Fix
======

The ECO stage (``flow/tlc/eco_route.tcl``, ``make eco-route-top``) starts
from the routed database, extracts, and upsizes to drive 4 every buffer or
inverter of drive 1 or 2 whose output edge is slower than 0.6 ns on a path
within 0.5 ns of slack. It then legalizes the changed cells, reroutes the
touched nets incrementally, repeats the antenna rounds, fills and checks as
the route stage does. On this layout it upsized exactly the two buffers
above. The GDS and sign-off now take the ECO's database.

3. Result
=========

The figures before and after are given in the following table.

====================================  ======  ========
Figure                                T13     T14, T15
====================================  ======  ========
Top setup, sign-off, slow (ns)        +0.051  +0.507
Top hold, sign-off, fast (ns)         +0.045  +0.045
Flat setup, func and bist, slow (ns)  -0.018  +0.370
Flat hold, fast (ns)                  +0.009  +0.009
Drivers upsized                       --      2
====================================  ======  ========

Run T14 passed every check but ``record``, because the setup slack moved by
more than the recorded margin; run T15 is the whole run with ``--record``.
Both ran on a global and detailed route rebuilt at eight threads, after the
settings file gained the ECO's settings; the earlier top layouts were built
at four threads.

The flat hold margin of 9 ps at the fast corner is thin but met; the
partition's own hold margin is 81 ps.

4. Report of T15
================

Run T15 (commit fbdac10) is the whole run of the top on the ECO's layout, with
``--record``. Its console report, one line a check:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  bench        14 of 14 items passed, 49 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  crossings    7 of 7 items passed, 73 s
    PASS  placement    3 of 3 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 108 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  parasitics   3 of 3 items passed, 162 s
    PASS  electrical   28 of 28 items passed, 164 s
    PASS  slack        66 of 66 items passed, 166 s
    PASS  corners      15 of 15 items passed, 167 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  macros       7 of 7 items passed, 203 s
    PASS  clocks       24 of 24 items passed, 269 s
    PASS  constrained  26 of 26 items passed, 269 s
    PASS  exceptions   3 of 3 items passed, 269 s
    PASS  sdc          30 of 30 items passed, 277 s
    PASS  gatesim      20 of 20 items passed, 278 s
    PASS  power        4 of 4 items passed, 307 s
    PASS  routing      6 of 6 items passed, 316 s
    PASS  ir           2 of 2 items passed, 385 s
    PASS  drc          3 of 3 items passed, 617 s
    PASS  lvs          10 of 10 items passed, 630 s
    PASS  mutants      2 of 2 items passed, 693 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tlc: 30 passed; not applicable: frozen, rebuilt, faults, record

