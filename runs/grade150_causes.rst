..
   ===========================================================================
   grade150_causes.rst : release 1.3's layouts timed at 6.666 ns
   ===========================================================================

=====================================================
Run H1: Release 1.3 at the 150 MHz Grade, Path Causes
=====================================================

1. Run
======

Run H1 timed release 1.3's routed layouts (run F11's build at commit
8f55b56, released at 99ccdfa) with the core clock at 6.666 ns in func and bist,
the shift clock at 50 ns and ``cfg_clk`` at 20 ns, from the 150 MHz grade's
constraints of commit 78610d6. No layout was made. Each mode was timed at slow
and fast in three ways: flat, with both levels and their sign-off parasitics,
the partition alone, and the top with each partition as the Liberty cell of
its timing view. The same sessions with the 133 MHz constraints give the
figures at 7.5 ns, which agree with F11's within 1 ps.

Each session runs ``tests/flat/path_classes.tcl``. It files every failing
setup endpoint under the unit of its start and of its end (the instance path
down to the unit, such as ``u_spine3`` or ``u_slice2/u_lane1``, with a macro
as a unit of its own) and splits the worst path of each class into clock,
cell and wire delays read from the timer's full report. The split must add up
to the report's arrival and required times, and the endpoint count must equal
the timer's. The script was seen to fail on a partition folder without
parasitics::

    PATHS FAIL: missing build/causes/negative/missing/parasitics/slow_1p08V_125C.spef

2. Results
==========

The figures of both grades are given in the following table (ns, setup at
each corner, TNS and failing setup endpoints, then hold). No hold endpoint
fails in any session, and every hold TNS is zero.

==========  =====  ======  =======  =======  =====  ======  =====  =====  ======  ======
Timing      Mode   Corner  Setup    Setup    TNS    TNS     Fail   Fail   Hold    Hold
                           7.5      6.666    7.5    6.666   7.5    6.666  7.5     6.666
==========  =====  ======  =======  =======  =====  ======  =====  =====  ======  ======
Flat        func   slow    +0.239   -0.595   0      -4.054  0      19     +0.184  +0.184
Flat        func   fast    +2.956   +2.169   0      0       0      0      +0.044  +0.044
Flat        bist   slow    +0.239   -0.595   0      -4.054  0      19     +0.184  +0.184
Flat        bist   fast    +2.956   +2.169   0      0       0      0      +0.044  +0.044
Flat        shift  slow    +26.773  +26.773  0      0       0      0      +0.186  +0.186
Flat        shift  fast    +28.456  +28.456  0      0       0      0      +0.044  +0.044
Partition   func   slow    +1.048   +0.214   0      0       0      0      +0.226  +0.226
Partition   func   fast    +3.171   +2.670   0      0       0      0      +0.081  +0.081
Partition   bist   slow    +1.048   +0.214   0      0       0      0      +0.226  +0.226
Partition   bist   fast    +3.171   +2.670   0      0       0      0      +0.081  +0.081
Partition   shift  slow    +27.003  +27.003  0      0       0      0      +0.262  +0.262
Partition   shift  fast    +28.671  +28.671  0      0       0      0      +0.085  +0.085
Top, views  func   slow    +0.239   -0.595   0      -4.054  0      19     +0.228  +0.228
Top, views  func   fast    +2.971   +2.184   0      0       0      0      +0.059  +0.059
Top, views  bist   slow    +0.239   -0.595   0      -4.054  0      19     +0.228  +0.228
Top, views  bist   fast    +2.971   +2.184   0      0       0      0      +0.059  +0.059
Top, views  shift  slow    +26.755  +26.755  0      0       0      0      +0.228  +0.228
Top, views  shift  fast    +28.471  +28.471  0      0       0      0      +0.059  +0.059
==========  =====  ======  =======  =======  =====  ======  =====  =====  ======  ======

Setup fails at slow in func and bist only, on the same 19 endpoints of the
top's own logic in the flat session and in the top by views. The worst
slack falls by exactly the 0.834 ns taken off the period, since the uncertainty,
the derates and the clock trees are those of 7.5 ns. The partition alone
keeps +0.214 ns (``u_lane2.u_tree3.half_first[11]`` in the replica tree).
The top by views finds the same 19 endpoints with the same slacks, to the
picosecond, so the partitions' views hold for them at the new period.

3. Failing Paths by Class
=========================

The four classes of the flat session, func at slow, are given in the
following table. Bist gives the same four, and the top by views the same
figures.

===  ==============  =================  ========  ========  =========
#    Start unit      End unit           WNS (ns)  TNS (ns)  Endpoints
===  ==============  =================  ========  ========  =========
1    ``u_spine3``    ``u_arm_long``     -0.595    -3.804    14
2    ``u_spine0``    ``u_arm_short``    -0.086    -0.109    2
3    ``u_spine3``    ``u_reg_file``     -0.065    -0.065    1
4    ``u_arm_long``  ``u_junction``     -0.052    -0.076    2
===  ==============  =================  ========  ========  =========

The worst path of each class is made of the delays in the following table
(ns). Launch is the late clock arrival at the launching register and capture
the early one at the capturing register, both with the 5% derates, and skew
is capture less launch. CRPR is the reconvergence credit. Logic counts every
cell that is not a buffer, so the inverters placed by repair as repeaters
(three in class 3, two in class 4) count as logic. Wire is the net part of
every arc. The uncertainty is 0.225 ns in every class.

===  ======  =======  ======  =====  =====  ===========  ==========  =====  =====  ======
#    Launch  Capture  Skew    CRPR   Clock  Logic        Buffers     Wire   Setup  Slack
                                     to Q   (cells)      (cells)
===  ======  =======  ======  =====  =====  ===========  ==========  =====  =====  ======
1    2.660   2.243    -0.417  0.147  0.478  4.707 (18)   1.057 (4)   0.123  0.401  -0.595
2    2.627   2.257    -0.371  0.147  0.611  4.487 (17)   0.807 (3)   0.082  0.316  -0.086
3    2.649   2.242    -0.407  0.147  0.583  2.860 (12)   2.033 (8)   0.450  0.321  -0.065
4    2.540   2.309    -0.231  0.147  0.540  5.217 (31)   0.172 (1)   0.056  0.425  -0.052
===  ======  =======  ======  =====  =====  ===========  ==========  =====  =====  ======

The script's lines for func at slow are these::

    1   u_spine3     u_arm_long      -0.595   -3.804     14
    2   u_spine0     u_arm_short     -0.086   -0.109      2
    3   u_spine3     u_reg_file      -0.065   -0.065      1
    4   u_arm_long   u_junction      -0.052   -0.076      2
    1    2.660  2.243 -0.417  0.478   4.707/18     1.057/4     0.123  0.000  0.000  0.401  0.225  0.147  -0.595
        u_spine3.replica_i[42]$_DFF_PP0_/Q -> u_arm_long.sum_i[57]$_DFF_PP0_/D

4. Causes
=========

Class 1 holds the top bits (10 to 14) of ``u_arm_long``'s 15-bit sums of
receivers 1, 2, 3 and 6, each launched from bit 0 or 1 of a replica register
in ``u_spine3``. The arm sum is a 14-bit signed addition per receiver, which
synthesis built at 7.5 ns as a ripple chain. The worst path passes 18 gates
of the carry chain (a21oi, o21ai, a22oi and others) and two repeaters,
5.14 ns from the adder's first input to ``sum_i[57]``. Ahead of the chain the
replica bit crosses 1.8 mm, from its register at x = 3,708 um to the adder at
x = 1,876 um, on two drive-4 buffers, the second of them driving 214 fF over
1.4 mm. That crossing takes 0.74 ns from the register's output, of which
0.10 ns is wire delay and the rest the buffers' delay into the wire::

    0.47806    3.13824 ^ u_spine3.replica_i[42]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
    0.25864    3.40145 ^ rebuffer7913/X (sg13g2_buf_4)
    0.38589    3.79739 ^ load_slew16948/X (sg13g2_buf_4)
    0.08435    3.88174 ^ _24405_/B (sg13g2_nand2_1)
    ...
    0.23082    9.02157 v _24462_/Y (sg13g2_o21ai_1)
    0.00422    9.02578 v u_arm_long.sum_i[57]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)

Class 2 is the same adder in ``u_arm_short``, bits 13 and 14 of receiver 4's
I sum from bit 0 of ``u_spine0``'s replica. Its chain is 17 gates and two
repeaters, and the replica bit crosses 1.2 mm (y = 816 um to 1,886 um) on one
buffer in 0.54 ns. It misses by 86 ps.

Class 3 is bit 6 of the register file's read data, launched by
``u_spine3.host_ack``. The acknowledge crosses 2.6 mm from ``u_spine3``
(x = 3,899 um) to the read logic beside the register file (x = 1,277 um)
through two inverters of drive 4 and 8, which drive 185 fF and 260 fF, in
0.80 ns. Six gates on, it becomes the load select of the 32 read-data
registers, which stand within 160 x 310 um. On its way there the select
passes a pair of buffers placed 1.0 mm north (y = 2,045 um) of their driver
and of the gates they feed (y = 1,009 to 1,111 um), so the net runs up and
back for about 2.5 mm of wire and 1.43 ns. The path holds the most buffer
delay (2.03 ns in 8 buffers) and the most wire delay (0.45 ns) of the four
classes and only nine gates of logic, so its causes are the misplaced buffer
pair and the long acknowledge net, not logic depth.

Class 4 is bits 1 and 6 of receiver 0's cleaned I sample in ``u_junction``,
launched by bit 0 of ``u_arm_long``'s sum. The junction subtracts both arm
sums from the raw sample in a carry-save step and a 16-bit adder, and
saturates the difference to 12 bits from its top five bits. Synthesis built
the adder as a ripple chain: the path passes 26 gates, mostly nor2 pairs,
from bit 0 to the top bit's xnor2 in 4.08 ns, and then the saturation test,
whose select drives all 12 bits of the sample (a repeater and three gates,
0.99 ns). Its wire is 0.06 ns, so the cause is the logic depth alone.

Every class launches from a register that is clocked later than the one that
captures. With the derates, the capture arrives 0.23 to 0.42 ns before the
launch, the reconvergence credit gives 0.147 ns back, and the clock costs
0.08 to 0.27 ns per path. The part that is the trees' own is read from the
clock tree check of H1 (late means at slow): the spine registers are clocked
0.116 ns (``u_spine3``) and 0.095 ns (``u_spine0``) later than the arm sums,
and ``u_junction`` 0.068 ns later than ``u_arm_long``. Without any clock cost
class 1 would still fail by 0.325 ns, and classes 2 to 4 would pass by 0.03
to 0.20 ns.

5. Hold, Scan Shift and Memories
================================

Hold is the same at both grades. The worst is +0.044 ns flat at fast (raw
inputs into ``u_sample_in``), +0.081 ns in the partition alone and +0.059 ns
in the top by views. No hold path fails in any mode, and scan shift at
50 ns keeps +26.773 ns of setup and +0.044 ns of hold flat.

The memory paths of the partition alone, func at slow, are given in the
following table, against the 300 ps of macro-path slack of the
specification (section 15).

=====================================  ==========  ==========
Memory paths, worst setup (ns)         7.5 ns      6.666 ns
=====================================  ==========  ==========
Into ``A_*`` and ``B_*`` (``A_MEN``)   +5.377      +4.543
Out of ``A_DOUT`` and ``B_DOUT``       +1.343      +0.509
=====================================  ==========  ==========

The read path is the memory's own access, 5.567 ns from ``A_CLK`` to
``A_DOUT[25]`` of ``u_lane1``'s memory, into the capture register at the pin,
so it keeps 209 ps beyond the 300 ps at 6.666 ns.

6. Transitions and Clock Insertion Delay
========================================

The transitions at slow are given in the following table, against the
grade's limits of 0.66 ns for data and 0.27 ns for clocks. They are read with
the case values of ``test_mode`` and ``scan_en`` lifted, as sign-off's
electrical check reads them, because the timer computes no edge on a net that
case analysis holds.

=================================  ========  ========  =================================
Transition at slow                 Value     Limit     Pin
=================================  ========  ========  =================================
Top data, flat and by views        0.699 ns  0.66 ns   ``load_slew16924/A``
Top clock                          0.203 ns  0.27 ns   ``clkbuf_3_0__f_cfg_clk/A``
Partition clock                    0.225 ns  0.27 ns   ``u_slice0/clkbuf_2_0__f_clk/A``
=================================  ========  ========  =================================

The top's data edge fails by 39 ps on one net of the ``scan_en`` tree, where
a drive-1 buffer drives 108 fF (102 fF of wire). It is F11's worst data edge
at the top, 0.700 ns against 0.75 ns. The top by views counts three pins over
the limit, all on that net::

    load_slew16924/A                        0.660    0.699   -0.039 (VIOLATED)
    rebuffer15028/A                         0.660    0.696   -0.036 (VIOLATED)
    rebuffer15027/X                         0.660    0.695   -0.035 (VIOLATED)

Inside the partition the data edges keep the kit's limits, as its own
constraints set them. The worst is 1.629 ns at slow, on
``u_lane1.u_engine.a_tap[2]``, which passes there. Flat timing reads the top's
data limit on every pin, so the flat session counts 4,935 pins over a limit,
nearly all of them inside the partitions.

The latest ``clk`` register is reached 2.707 ns after the pin at slow, under
the bound of 3.0 ns (specification, section 14.2), as in F11. The skew over
every register is 0.275 ns late.

7. Fixes
========

Classes 1, 2 and 4 call first for synthesis with the grade's period, so that
the arm sums and the junction's subtraction are built as faster adders than
ripple chains. Class 3 and the crossings of classes 1 and 2 call for
placement along the data flow, which keeps the read select's buffers beside
their gates and puts the arm sums' adders nearer the spine registers that
feed them. The
acknowledge net of class 3, the replica crossings and the ``scan_en`` net
call for buffering and upper layers on long nets. The clock tree comes last,
with the spine registers clocked about 0.1 ns after the arm sums.

8. Not Checked
==============

The typical corner was not timed, and no sign-off was run at 6.666 ns. The
project's clock slew check was not used, because at the time of the run it
stopped on the grade's constraints, where the clock limit is a variable::

    CLOCK FAIL: unparsed line in constraints/tlc/tlc.sdc: set_max_transition -clock_path $clock_edge [all_clocks]

The clock edges above come from the path-class sessions instead. The
partition's views were written at 7.5 ns and not made again, which the same
failing paths and slacks in the flat session and the top by views allow.
