..
   ===========================================================================
   closure_top.rst : transition limits, repeaters and the top's repair
   ===========================================================================

==================================================
Runs T16 to T39: Transition Limits on the Top
==================================================

1. Cause
========

Run T13's flat miss was a spine path of drive-1 buffers on wires of about a
millimetre, with edges of 1.42 and 1.05 ns, mended in T14 by upsizing two
drivers. The constraints set no transition limit, so sign-off held data
edges only to the kit's 2.5 ns, and the last whole run (F1) read 2.274 ns at
the slow corner on ``u_spine3.slice_error_i[64]``. The clock trunk from the
``clk`` pin reached the tree's root with a 0.615 ns edge, the port's outside
driver taking 2.7 mm of wire.

The specification now derives a clock limit of 0.30 ns for both levels and a
data limit of 0.75 ns for the top, and the constraints set them. Runs T16 to
T38 found what the top's flow needed to meet them, and run T39 is the top of
the committed flow on the partition of run R5. T16 to T38 started from the
same synthesized netlist and the partition views of run R4, which held the
data limit inside the partition too and came to 52.2% utilization, over the
target, so the partition keeps only the clock limit (R5, 51.73%). Each row of
the table changed the flow as its text says, and every change kept was
carried into the next run.

2. Runs
=======

The figures are the flow's: slack at the slow corner after detailed
placement, after global route, after the first extraction of the routed
layout, and at the end of the stage that each run reached.

=====  ==========================================  ========  ========  ========  ========
Run    Change                                      Placed    Global    Routed    Final
=====  ==========================================  ========  ========  ========  ========
T16    limits, 1 mm longest wire at placement      +0.66     -1.78     -2.204    stopped
T17    no longest wire, the slew limit alone       +1.04     -0.77     -2.463    stopped
T18    spine registers at their pins               +0.76     -0.88     -1.181    stopped
T19    stray buffers sent back to their pins       +0.59     +0.29     +0.069    -0.955
T20    setup repaired with ``scan_en`` held low    +0.31     +0.49     +0.002    -0.76
T21    T20 without the longest wire and strays     +1.04     +0.16     -0.276    stopped
T22    T20 without the longest wire                +0.47     +1.04     +0.641    +0.05
T23    port buffers at their pins, clock trunk     +0.57     +0.40     +0.132    -1.28
T24    40% slew margin before routing              +0.97     +0.38     +0.045    -1.16
T25    T24 without port buffers, routed repair     +0.47     +0.51     +0.267    +0.27
T26    T24 with the routed repair                  +0.97     +0.38     +0.031    +0.41
T27    T26 with a 1.2 mm longest wire              +1.23     +0.47     +0.103    +0.10
T28    T26 with six rounds of routed repair        +0.97     +0.38     +0.031    +0.41
T29    ECO by sizing against the data limit        +0.97     +0.38     +0.031    +0.34
T30    constant nets tied at every load            +0.99     +0.81     +0.476    +0.35
T31    ``test_mode`` free in the flow              +0.44     +0.42     +0.202    +0.25
T32    ECO with repeaters and a second pass        --        --        --        +0.20
T33    port buffers kept from repair               +1.06     -0.14     -0.512    -0.16
T34    T32, ECO buffers at ports, four passes      --        --        --        +0.26
T35    ECO upsizing on near-critical paths         --        --        --        +0.19
T36    partitions' arcs derated 14% late           +0.44     --        -0.320    -0.10
T37    ECO upsizing on short flat paths            --        --        --        +0.09
T38    setup margins 0.3 and 0.6 before route      +0.83     -0.03     -0.258    -0.13
T39    committed flow, partition R5                --        --        +0.294    +0.17
=====  ==========================================  ========  ========  ========  ========

A dash marks a stage that the run took unchanged from the run before it.

3. Findings
===========

**Long wires at placement.** A longest unbuffered wire of 1 mm (T16, T18,
T19) or 1.2 mm (T27) found 2,600 to 3,100 long nets, the trees of the reset
and the scan enable among them, and strung chains of closely spaced buffers
on them. Every such run ended worse than the same run without it, so the
repeaters come from the slew limit alone: held to 60% of the limit by the
estimate, the repair cuts the spine's wires about every millimetre.

**Registers and buffers away from their pins.** Left to the placer, a spine
register sat up to 1.2 mm along the partition's edge from its pin and a port
buffer up to 2.5 mm from its port, so the partition's port or the outside
driver took the long wire (T17: the replica paths missed by 0.77 ns at global
route). The flow now sets every spine register beside its partition pin and
every port buffer at its port, holds them while the placer works (T18, T23),
and keeps the port buffers from being taken out by repair (T33).

**Stray buffers.** Legalization pushed buffers made by repair out of full
regions, up to 1.5 mm from every pin that they join (60 buffers over 100 um
away in T17, T18). Each buffer farther than 50 um from the box of its pins
now goes back to their middle before it joins a region, which left one over
100 um (T19).

**Estimated against extracted edges.** On T23's layout the extracted edges
were 1.34 times the global route's estimate on the median pin and 1.64 times
at the 90th percentile, so repair before routing keeps 40% of the limit in
hand (T24).

**Repair after routing.** The plain loop of repair, legalization and
incremental routing ended every round about 0.3 ns worse in setup (T19 to
T24: +0.641, +0.401, +0.296 in T22; +0.132, -0.218, -0.612 in T23), since it
repaired the changed nets on estimates. The layout tool's own routed repair,
called from its hooks, routes and extracts after each round and undoes the
rounds that end worse (T25 onward).

**Constant nets.** Synthesis gave the top one tie-high cell, buffered
through 24 buffers and inverters to the reset pins of 89 registers without
reset, over 1.4 mm. The flow's timer computes no edge on a constant net, so
repair never saw it, while sign-off read 1.65 ns on it (T28). Each of those
loads now has a tie cell of its own beside it (T30). ``test_mode``'s tree is
constant in every mode for the same reason, so the flow leaves it free and
untimed (T31).

**Sign-off against the flow's extraction.** On T31's layout sign-off read
edges 1.11 times the flow's extraction on the median pin over 0.45 ns, 1.15
times at the 90th percentile and 1.30 at most. The ECO stage therefore takes
every driver whose edge at a load exceeds 60% of the limit to its next drive
strength, or adds a repeater halfway to its loads where the driver is at its
largest or is a partition's port, in up to three passes (T29, T32, T33).

4. Sign-off Figures
===================

The sign-off runs on the layouts give the following figures: the quick runs
(``--only slack,electrical,clocks``) for T28 to T38, the whole run but the
deck for T39, with the project's flat timing of both levels.

=====  ===========  ==========  ====================================  ==============
Run    Setup (ns)   Hold (ns)   Data edges over 0.75 ns at slow       Flat setup
=====  ===========  ==========  ====================================  ==============
F1     +0.507       +0.045      no limit; worst 2.274 ns              +0.370
T28    +0.371       +0.077      305 pins, worst 1.656 ns (tie net)    --
T29    +0.379       +0.077      151 pins, worst 1.650 ns (tie net)    --
T30    +0.397       +0.076      26 pins, worst 1.547 (``test_mode``)  --
T31    +0.324       +0.078      23 pins, worst 0.825 ns               --
T32    +0.269       +0.078      9 pins, worst 0.898 ns                --
T34    +0.323       +0.078      none                                  --
T35    --           --          2 pins, worst 0.773 ns                -0.051
T36    +0.286       +0.073      none                                  -0.247
T37    --           --          2 pins, worst 0.871 ns                -0.144
T39    +0.208       +0.075      none                                  -0.069
=====  ===========  ==========  ====================================  ==============

5. Flat Setup
=============

On T39 flat timing of both levels misses setup at the slow corner in func and
bist by 69 ps on three endpoints, and passes everywhere else (hold +0.061 ns
at fast, against +0.009 ns in F1):

::

    scan_out[17] (output)                   9.44    9.51   -0.07 (VIOLATED)
    u_arm_long.sum_i[57]$_DFF_PP0_/D       12.33   12.38   -0.05 (VIOLATED)
    scan_out[19] (output)                   9.44    9.47   -0.04 (VIOLATED)

Timed alone with the partitions' views, the top keeps +0.309 ns on the path
to ``scan_out[17]`` and +0.208 ns on the arm sum. Flat, the chain tail in
``u_slice3`` (a read capture register whose output drives four loads with a
0.92 ns edge inside the partition) reaches the partition's pin 0.26 ns later
than the view gives, and the port's reference register is clocked 0.11 ns
earlier. The arm-sum path from ``u_spine3`` is launched 0.26 ns later flat
than alone. Four attempts missed: upsizing every weak driver with an edge
over 0.2 ns on near-critical paths (T35), a late derate of 14% on the
partitions' arcs in the flow (T36), upsizing every top cell on paths under
0.4 ns of flat slack found by a flat session before the ECO (T37), and higher
setup margins before routing (T38). Each moved other paths by as much as it
gained. T39 stays the best layout and the miss is listed in
``signoff/pending``.

The remaining cause is the partition's own scan output: its chain tails are
read capture registers at the macro pins, and with no transition limit inside
the partition their outputs are slow. Holding the partition's data edges to
the same 0.75 ns took its utilization over 52% (R4); a tighter budget on the
partition's scan outputs, or chain tails on registers away from the macro
pins, would be the next attempt, at a cost to the partition's layout.

6. Not Checked
==============

The kit's whole DRC deck ran on F1's GDS (run D1, 35 minutes, no marker);
on T39 it runs in the release run F2.
