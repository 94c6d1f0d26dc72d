..
   ===========================================================================
   plan.rst : anabranch-tlc specification, floorplan and clocking
   ===========================================================================

=======================================================
anabranch-tlc Transmit-Leakage Canceller: Specification
=======================================================

1. Design
=========

anabranch-tlc removes the leakage of four transmitters from the eight receive
channels of an imaging radar. Each transmitter sends a binary phase code at one
chip per core clock cycle. Antenna coupling and bumper reflections add every
code, delayed and scaled, to every receiver. The canceller regenerates the four
codes, models each transmitter-to-receiver coupling as a complex filter of
``TAPS`` taps, subtracts the sum of the four replicas from every received sample
and adapts the taps by sign-data normalized LMS. One sample per receiver is
processed in every cycle.

The design is built in IHP SG13G2 as one hardened partition, ``tlc_slice``,
placed four times, and the top level ``tlc``. One layout serves two speed
grades, 133.33 MHz and 150 MHz (Section 18).

The main figures are given in the following table.

==========================  =============================================
Item                        Value
==========================  =============================================
Transmitters, receivers     4, 8
Taps per path (``TAPS``)    8 (the RTL accepts 6, 7 or 8)
Sample format               12-bit two's complement I and Q
Core clock ``clk``          133.33 MHz (7.5 ns) or 150 MHz (6.666 ns)
Register clock ``cfg_clk``  50 MHz, asynchronous to ``clk``
Stored profiles             16 per coupling path, in SRAM
Tap memory                  16 x RM_IHPSG13_2P_256x32_c2_bm_bist
Raw-to-cleaned latency      4 cycles
Error-to-tap-write latency  5 cycles
Memory BIST                 March C-, 10N, 5,146 cycles for all 16 macros
==========================  =============================================

1.1 Blocks
----------

The partition ``tlc_slice`` serves one transmitter. Instance ``u_slice<t>``
serves transmitter ``t``. The top contains the code generators, the spine
registers between the top and each partition, the arm sums, the junction that
forms the cleaned samples and the errors, the memory BIST controller, the
register port and the reset and test control.

The RTL hierarchy below is used by the floorplan and clock scripts.

=================  ==================  ===================================================
Instance           Module              Content
=================  ==================  ===================================================
``u_reset``        ``tlc_reset``       core and register-port reset synchronizers
``u_reg_port``     ``tlc_reg_port``    ``cfg_clk`` side of the register port
``u_reg_file``     ``tlc_reg_file``    registers, host tap access sequencer
``u_frame``        ``tlc_frame_ctrl``  ``frame_start`` input, reload counter, chip counter
``u_code_gen<t>``  ``tlc_code_gen``    generator of transmitter ``t``
``u_spine<t>``     ``tlc_spine``       spine registers of partition ``t``, both directions
``u_arm_short``    ``tlc_arm_sum``     replica sum of partitions 0 and 1
``u_arm_long``     ``tlc_arm_sum``     replica sum of partitions 2 and 3
``u_sample_in``    ``tlc_sample_in``   raw sample input register
``u_junction``     ``tlc_junction``    alignment, subtraction, error, normalization
``u_sample_out``   ``tlc_sample_out``  cleaned sample output register
``u_bist``         ``tlc_bist_ctrl``   March C- sequencer and fail register
``u_slice<t>``     ``tlc_slice``       partition of transmitter ``t``
=================  ==================  ===================================================

Inside ``tlc_slice`` the units are named as follows.

========================================================================================  ====================  ================================================
Instance                                                                                  Module                Content
========================================================================================  ====================  ================================================
``u_ports``                                                                               ``tlc_slice_ports``   input registers and output registers at the pins
``u_code``                                                                                ``tlc_code_history``  chip lead and code history
``u_lane<m>``                                                                             ``tlc_lane``          lane ``m`` (receivers 2m and 2m+1)
``u_lane<m>/u_ram``                                                                       ``tlc_tap_ram``       SRAM wrapper, macro clock gate
``u_lane<m>/u_engine``                                                                    ``tlc_tap_engine``    sweep, profile load, write-back, host, BIST port
``u_lane<m>/u_taps``                                                                      ``tlc_tap_bank``      working taps of the two receivers, clock gates
``u_lane<m>/u_tree<j>`` ``tlc_replica_tree`` replica tree ``j`` (0: I of 2m, 1: Q of 2m,                        2: I of 2m+1, 3: Q of 2m+1)
========================================================================================  ====================  ================================================

Wrappers ``tlc_tap_ram`` (the macro), ``tlc_clock_gate`` (kit cell
``sg13g2_slgcp_1``) and ``tlc_sync`` (two-stage synchronizer) hold every
macro, clock gate and synchronizer.

2. Number Formats
=================

All samples, taps and errors are two's complement. The formats are given in
the following table.

======================  ====  ==========================================
Quantity                Bits  Range or rule
======================  ====  ==========================================
raw and cleaned sample  12    -2,048 to +2,047 per component
stored tap (SRAM)       16    -32,736 to +32,735 after an update
working tap             10    -511 to +511
partition replica       14    sum of ``TAPS`` working taps, no overflow
arm sum                 15    sum of two partition replicas, no overflow
error                   16    exact, no overflow
normalized error        12    saturated
magnitude mean          16    unsigned
======================  ====  ==========================================

``sat12(x)`` clamps ``x`` to -2,048 to +2,047. ``>>>`` is an arithmetic right
shift, which rounds toward minus infinity. A SRAM word holds the I tap in bits
15:0 and the Q tap in bits 31:16.

The working tap is the stored tap divided by 64, rounded half up and clamped::

    working = clamp((stored + 32) >>> 6, -511, +511)

The clamp matters only for host writes, because an update saturates the stored
tap to -32,736 to +32,735, whose rounded values are -511 and +511.

3. Code Generators
==================

Each transmitter has its own generator, built as in "VLSI Implementation of a
Non-Linear Feedback Shift Register for High-Speed Cryptography Applications",
Section 2, with one output bit per cycle. Three maximal-length LFSRs, A, B and
C, feed an encoded majority function, which a 6-bit selector LFSR S picks anew
in every cycle.

3.1 LFSRs
---------

Each LFSR is a Fibonacci register ``s[n-1:0]`` that shifts left::

    s <= {s[n-2:0], s[n-1] ^ s[k-1]}

The lengths and feedback taps are given in the following table. Each
polynomial is primitive.

====  ==  ==  ===============  ===========
LFSR  n   k   Polynomial       Output bit
====  ==  ==  ===============  ===========
A     23  18  x^23 + x^18 + 1  s[22]
B     29  27  x^29 + x^27 + 1  s[28]
C     31  28  x^31 + x^28 + 1  s[30]
S     6   5   x^6 + x^5 + 1    whole state
====  ==  ==  ===============  ===========

A seed of zero gives a register that stays at zero. The hardware accepts it, and
the code is then constant.

3.2 Encoded majority functions
------------------------------

An encoded majority function of three inputs has exactly four true minterms.
There are 70 such functions. They are numbered 0 to 69 in increasing order of
their truth table ``T``, where the function's value is ``T[{a, b, c}]`` with
``a`` the most significant index bit. The selector state ``S`` (1 to 63 for a
nonzero seed) is the number of the function in use. The chip bit is::

    chip = T_S[{A[22], B[28], C[30]}]

The truth tables of functions 0 to 63 are given in the following table, eight
to a row.

======  ==  ==  ==  ==  ==  ==  ==  ==
Number  +0  +1  +2  +3  +4  +5  +6  +7
======  ==  ==  ==  ==  ==  ==  ==  ==
0       0F  17  1B  1D  1E  27  2B  2D
8       2E  33  35  36  39  3A  3C  47
16      4B  4D  4E  53  55  56  59  5A
24      5C  63  65  66  69  6A  6C  71
32      72  74  78  87  8B  8D  8E  93
40      95  96  99  9A  9C  A3  A5  A6
48      A9  AA  AC  B1  B2  B4  B8  C3
56      C5  C6  C9  CA  CC  D1  D2  D4
======  ==  ==  ==  ==  ==  ==  ==  ==

A chip bit of 0 sends +1 and a chip bit of 1 sends -1.

3.3 Reload and chip sequence
----------------------------

All four generators reload together at the reload edge ``R`` (Section 4.2).
At ``R`` each LFSR takes its seed register. The chip register of the generator
holds chip ``j`` of the frame after edge ``R + j + 1``, so chip 0 is the
function of the seed states. Every LFSR then shifts once per cycle. The chip
counter ``j`` counts from 0 at the reload and stops at 65,535.

Chip ``j`` of transmitter ``t`` is active when ``t``'s bit of ``TX_ENABLE``
was set at the reload and either ``FRAME_LENGTH`` is 0 or ``j`` is less than
``FRAME_LENGTH``. An inactive chip contributes zero to the replica and gives no
tap update. Before the first reload after a core reset every chip is inactive.

3.4 Reset seeds
---------------

The seed registers reset to values for which the four codes are unrelated, so
the transmitters can be enabled without writing seeds and every coupling path
still adapts to its own taps. Register ``X`` of transmitter ``t`` resets to
the state that ``X`` reaches ``floor((t + 1) * P / 5)`` shifts after state 1,
where ``P = 2^n - 1`` is its period. Neighbouring starts lie a fifth of a
period apart (rounded down, so 12 or 13 shifts on S, more than the largest
relative lag of 7), and no start is the all-zero state. The reset values are
given in the following table.

===========  ============  ==============  ==============  ============
Transmitter  ``SEED_A``    ``SEED_B``      ``SEED_C``      ``SEED_S``
===========  ============  ==============  ==============  ============
0            0x5D_E9E1     0x00ED_D1A2     0x0781_6A04     0x05
1            0x37_A3B9     0x1109_6CA4     0x153A_8003     0x23
2            0x2E_C8FD     0x01AC_0E8D     0x1870_5043     0x2D
3            0x14_7D90     0x1C78_4E3A     0x2664_BD93     0x35
===========  ============  ==============  ==============  ============

The shift counts behind them are given in the following table.

===========  ===========  =============  =============  ====
Transmitter  A            B              C              S
===========  ===========  =============  =============  ====
0            1,677,721    107,374,182    429,496,729    12
1            3,355,442    214,748,364    858,993,458    25
2            5,033,164    322,122,546    1,288,490,188  37
3            6,710,885    429,496,728    1,717,986,917  50
===========  ===========  =============  =============  ====

Release 1.1 reset every register of transmitter ``t`` to ``t + 1``. States 2
and 4 follow state 1 by one and two shifts, so transmitters 1 and 3 sent the
code of transmitter 0 one and two chips ahead of it, and a system that enabled
the transmitters before writing seeds got taps that mixed the paths of
transmitters 0, 1 and 3. Release 1.2 changed the reset values as a
functional ECO on release 1.1's routed top, and release 1.3 holds them in the
RTL (Section 16).

With chips taken as +1 and -1, the correlation of codes ``c_t`` and ``c_u``
over a frame of ``N`` active chips at lag ``d`` is::

    R_tu(d) = (1 / N) * sum over j of c_t(j) * c_u(j + d)

Tap ``k`` of transmitter ``t`` adapts with chip ``n - k`` of ``t`` and meets
the leakage of tap ``k'`` of transmitter ``u`` at the relative lag ``k - k'``,
so the cross-correlation counts for ``d`` from ``-(TAPS - 1)`` to
``TAPS - 1`` for each of the six pairs, and each code's own sidelobes for
``d`` from 1 to ``TAPS - 1``. The code delay adds no relative lag, because one
``CODE_DELAY`` serves every transmitter and the four generators reload
together. For unrelated codes each value is close to normal with standard
deviation at most ``1 / sqrt(N)``. The values are taken at ``N`` of 256 to
32,768 in powers of two and at 65,535, the largest ``FRAME_LENGTH``, which
gives 9 x (6 x 15 + 4 x 7) = 1,062 values. The bound is ``4.91 / sqrt(N)``,
since ``1,062 x erfc(4.91 / sqrt(2)) = 0.00097`` keeps the chance that
unrelated codes cross it anywhere under 0.001. Frames under 256 chips are not
bounded: the bound there is 0.307 or more, and each of a receiver's 32 taps
then adapts from fewer than eight chips. A frame with ``FRAME_LENGTH`` 0 is
bounded up to 65,535 chips, and the bound makes no claim on longer frames.

The largest values of the reset seeds of releases 1.2 and 1.1 are given in
the following table. The model's correlation command gives them, passes on
the new seeds and fails on the former ones.

======  ======  ===============  ===============  ===============  ===============
N       Bound   Cross, 1.2       Sidelobe, 1.2    Cross, 1.1       Sidelobe, 1.1
======  ======  ===============  ===============  ===============  ===============
256     0.3069  0.1836           0.1523           0.9961           0.1211
512     0.2170  0.1113           0.0918           0.9980           0.0938
1,024   0.1534  0.0703           0.0664           0.9990           0.0635
2,048   0.1085  0.0483           0.0518           0.9995           0.0425
4,096   0.0767  0.0442           0.0410           0.9998           0.0334
8,192   0.0542  0.0360           0.0248           0.9999           0.0243
16,384  0.0384  0.0230           0.0143           0.9999           0.0171
32,768  0.0271  0.0143           0.0169           1.0000           0.0143
65,535  0.0192  0.0082           0.0059           1.0000           0.0086
======  ======  ===============  ===============  ===============  ===============

On a workload of four transmitters on the reset seeds, with a distinct
coupling on each of the 32 paths, adaptation from ``mu_shift`` 0 and 10,000
cycles, each path's taps approach its own coupling with the new seeds. With
the former seeds the cleaned power falls as far, because the taps of
transmitters 0, 1 and 3 form the right replica as a group, but each of those
paths ends with a mix of the three couplings at shifted lags. The tap error
of a transmitter is the sum of ``|w - h|^2`` over its paths and taps, over the
sum of ``|h|^2``, with ``w`` the working tap at the end and ``h`` the
coupling. The last row holds frames of 256 chips every 300 cycles, 123 of them
on one profile, with couplings drawn from -40 to +40 working-tap units, taps
after 120 frames and power over the last three. The figures are the
reference model's, in dB, and are given in the following table.

==========================  =======  =======  =======  =======  ==============
Seeds and frames            Tx 0     Tx 1     Tx 2     Tx 3     Cleaned to raw
==========================  =======  =======  =======  =======  ==============
1.2, 10,000 cycles          -43.3    -49.0    -45.5    -45.0    -39.6
1.1, 10,000 cycles          -2.3     -0.9     -44.7    -3.5     -35.1
1.2, 123 frames of 256      -49.3    -42.4    -42.9    -41.7    -40.6
==========================  =======  =======  =======  =======  ==============

4. Sample Pipeline
==================

4.1 Raw to cleaned
------------------

Edges are counted from the raw sample input register. The raw-to-cleaned path
holds exactly four registers, so a sample on ``raw_*`` in cycle ``c`` leaves on
``clean_*`` in cycle ``c + 4``.

====  ======================================================  ==============
Edge  Register                                                Place
====  ======================================================  ==============
E1    raw sample and ``raw_valid`` (``u_sample_in``)          notch edges
E2    alignment register (``u_junction``)                     junction
E3    ``clean = sat12(e)`` and the error ``e = raw - S - L``  junction
E4    output register driving ``clean_*`` (``u_sample_out``)  long arm's end
E4    normalized error register, the top error register       junction
====  ======================================================  ==============

``S`` and ``L`` are the short and long arm sums. ``clean_valid`` is
``raw_valid`` delayed by four cycles. The replica is formed whether or not
``raw_valid`` is high.

4.2 Replica lead and reload offset
----------------------------------

The replica of sample ``n`` must be in the arm-sum registers after edge
``E2(n)``. The replica lead ``L_R`` is the number of registers from the
generator's chip register to the arm sum, both counted. It is 12, as the
following table shows.

===  =======================  ==================================
No.  Register                 Unit
===  =======================  ==================================
1    chip register            ``u_code_gen<t>``
2    spine code register      ``u_spine<t>``
3    code input register      ``u_slice<t>/u_ports``
4-7  four lead registers      ``u_slice<t>/u_code``
8    history position 0       ``u_slice<t>/u_code``
9    tree stage 1             ``u_slice<t>/u_lane<m>/u_tree<j>``
10   replica output register  ``u_slice<t>/u_ports``
11   spine replica register   ``u_spine<t>``
12   arm sum                  ``u_arm_short``, ``u_arm_long``
===  =======================  ==================================

The four lead registers give each partition's engines five cycles of notice of
a new frame before its first chip reaches the taps (Section 7.1).

``frame_start`` marks the cycle in which chip 0 is sent. Let ``F`` be the edge
at which the ``frame_start`` input register captures it. The first sample that
carries chip 0's leakage is on ``raw_*`` ``CODE_DELAY`` cycles after
``frame_start``, so it is registered at ``E1 = F + CODE_DELAY``. The generators
therefore reload at::

    R = F + CODE_DELAY - L_R + 1 = F + CODE_DELAY - 11

which is ``CODE_DELAY - L_R + 2`` cycles after the cycle in which
``frame_start`` was high. ``CODE_DELAY`` must be at least ``L_R`` = 12, and a
smaller value written to the register acts as 12. With that, sample ``n`` of
the frame is registered at ``E1(n) = R + n + 11``.

``frame_profile`` is captured with ``frame_start``. A ``frame_start`` is
accepted only when no reload is pending and at least 32 cycles have passed
since the last reload. Otherwise it is ignored. Note that frames must therefore
start at least ``CODE_DELAY - 11 + 32`` cycles apart.

4.3 Replica
-----------

The replica of transmitter ``t`` for receiver ``r`` and sample ``n`` is::

    rep_I[t][r](n) = sum over k = 0 .. TAPS-1 of  a(n-k) * (chip(n-k) ? -wI[t][r][k] : +wI[t][r][k])

with ``a`` the chip's active bit and ``w`` the working taps as they stand when
tree stage 1 computes sample ``n`` (edge ``R + n + 9``). The Q replica uses
``wQ``. Each arm sum adds the replicas of its two partitions, and the junction
subtracts both arm sums from the raw sample.

5. Errors and Normalization
===========================

For receiver ``r`` the junction forms at E3 the exact error of each component::

    e = raw - S - L                 (16 bits)
    clean = sat12(e)

At E4 it forms the normalized error and updates a running mean of the error
magnitude, both per receiver::

    a     = |e_I| + |e_Q|
    shift = 0                       if mean < 256
          = msb(mean) - 7           otherwise (0 to 8)
    en    = valid ? sat12(e >>> shift) : 0        (I and Q alike)
    mean <= valid ? mean + ((a - mean) >>> 4) : mean

``msb`` is the index of the highest set bit, ``valid`` is the sample's
``raw_valid``, and ``mean`` on the right-hand side is the value before this
sample. ``mean`` is reset to 0 by a core reset. An invalid sample therefore
gives a zero error, which updates no tap, and leaves the mean unchanged.

The normalized errors of all eight receivers (192 bits) are broadcast to every
partition through one spine register each.

6. Adaptation
=============

6.1 Update rule
---------------

Tap ``k`` of the path from transmitter ``t`` to receiver ``r`` is updated with
the normalized error of sample ``n`` and chip ``n - k`` of ``t``::

    u     = en >>> CONTROL.mu_shift
    step  = a(n-k) ? (chip(n-k) ? -u : +u) : 0
    tap  <= clamp(tap + step, -32,736, +32,735)

I and Q taps are updated with ``en_I`` and ``en_Q`` alike. Adaptation runs while
``CONTROL.adapt`` is 1. Every sweep read that is not suppressed (Section 7.2) is
then written back, also when the step is 0, so a host-written word outside
-32,736 to +32,735 is clamped at its first write-back.

6.2 Sweep
---------

SRAM ``m`` of a partition holds the taps of receivers ``2m`` and ``2m+1`` for
all 16 profiles at word address ``{profile[3:0], slot[3:0]}``. Slot ``s``
holds tap ``k = s mod TAPS`` of receiver ``2m + s / TAPS`` (integer division),
so slots ``2 x TAPS`` to 15 are unused. The engine of each lane sweeps the
slots ``0, 1, .., 2 x TAPS - 1`` and again, one per cycle, so each tap is
refreshed every ``2 x TAPS`` cycles.

After a profile load or a BIST hold the sweep resumes at the lane's restart
slot. The restart slot is 0 after a core reset and advances by one, from
``2 x TAPS - 1`` back to 0, at every frame that the partition takes
(``code_first``), before that frame's load. With fixed seeds every frame
repeats one code, and a sweep that always resumed at one slot would update
each tap from the same ``N / (2 x TAPS)`` samples of every frame of ``N``
chips, an iteration that diverges on short frames. Advancing the slot moves
those samples by one chip a frame, so each tap sees every sample of the frame
over ``2 x TAPS`` frames of one profile.

The sweep reads on port A in every cycle in which port A is not needed for a
profile load (Section 7) and BIST is not holding the engines. The read data is
captured at the macro pins and loads the working tap of that slot one cycle
later. The sweep continues while adaptation is off, so the working taps follow
host writes within ``2 x TAPS`` cycles.

6.3 Update pipeline
-------------------

The read of a tap and its write-back are paired with one error. The sweep read
issued at the macro edge ``E5(n)`` pairs with the error of sample ``n``. The
path from the top error register to the tap write takes exactly five cycles.

====  ==================================================================  ==========================
Edge  Step                                                                Place
====  ==================================================================  ==========================
E4    normalized error register (top error register)                      junction
E5    spine error register; macro samples the port A read address         spine; macro
E6    partition error input register; ``A_DOUT`` capture register         partition pins; macro pins
E7    tap and signed step registered                                      engine
E8    write register ``clamp(tap + step)``, drives ``B_DIN``, ``B_ADDR``  engine, at the macro pins
E9    SRAM write                                                          macro
====  ==================================================================  ==========================

Read and write of one address are four cycles apart and an address recurs every
``2 x TAPS`` cycles (at least 12), so no forwarding is needed. The write-back
carries the profile of its read. A read is written back when ``ctrl_adapt``, as
it reaches the partition's input register together with that read's error, is
1, and ``ctrl_mu_shift`` is taken with ``ctrl_adapt``. The step is split from
the sum because the error select and shift start at the partition's pin edge,
far from the rear macros.

With ``E1(n) = R + n + 11`` the pairing is: the sweep read at macro edge
``R + n + 15`` is written back at ``R + n + 19`` with the error of frame sample
``n`` and chip ``n - k``.

7. Profiles
===========

7.1 Profile switch
------------------

A profile takes effect with the chip stream, not at ``frame_start``. Every
accepted frame loads the profile given by ``frame_profile``, even when it equals
the current one. The partition learns of the frame from ``code_first`` and
``code_profile``, which travel with chip 0.

When chip 0 of the new frame reaches history position ``k``, tap ``k`` of every
receiver is loaded from the new profile. Each lane reads tap ``k`` of receiver
``2m`` on port A and of receiver ``2m+1`` on port B. The edges relative to the
reload ``R`` are given in the following table, for ``k = 0 .. TAPS-1``.

=========  =====================================================
Edge       Event
=========  =====================================================
R + 3      ``code_first`` in the partition's input register
R + k + 5  load read address ``{new profile, slot}`` registered
R + k + 6  macro samples the load reads on ports A and B
R + k + 7  read data captured at the macro pins
R + k + 8  working tap ``k`` of all eight receivers loaded
R + k + 9  tree stage 1 computes sample ``k`` with new tap ``k``
=========  =====================================================

Sample ``n`` of the new frame is therefore cancelled with new taps at positions
``k <= n`` and old taps (which multiply chips of the previous frame) at
positions ``k > n``. No sample is cancelled with a mix of two profiles on the
same chips.

7.2 Sweep and write-back around a switch
----------------------------------------

The last sweep read before the switch is at macro edge ``R + 5`` and uses the
old profile. Port A and port B carry load reads from ``R + 6`` to
``R + TAPS + 5``. The sweep resumes at ``R + TAPS + 6`` at the restart slot
(Section 6.2), which this frame has advanced, with the new profile.

Write-backs are suppressed for every sweep read from macro edge ``R + 2`` to
``R + TAPS + 13``, which are those paired with frame samples ``-13`` to
``TAPS - 2``. This keeps port B free for the load reads and discards every
error whose replica used taps of the old profile on chips of the new frame. The
first write-back belongs to sample ``TAPS - 1``, the first whose replica used
only the new profile.

7.3 Profile switch during BIST
------------------------------

A frame that comes while BIST holds the engines still updates the partition's
current profile. Load reads that fall while BIST holds the engines are
skipped, and the others are made.

8. Host Tap Access
==================

The host reads and writes stored taps through ``TAP_ADDR`` and ``TAP_DATA``
(see the interface document). Access uses port B and is served only while
``CONTROL.adapt`` is 0 and BIST is idle. A request made otherwise is
acknowledged without effect, sets ``STATUS.tap_error``, and a read returns 0.

In the partition a served request waits, without being acknowledged, in the
following cases, in this order of priority:

1. a profile load is in progress or starts in the cycle of the access (the
   load keeps port B from its first read to its last),
2. a write-back is in flight (possible only for a few cycles after adaptation
   is turned off),
3. the access is a write to the address that the sweep reads on port A in the
   same cycle, which holds it for one cycle.

A write is stored before the acknowledgement, and a sweep read of the same word
in any later cycle returns the new value.

9. Memory BIST
==============

9.1 Algorithm
-------------

BIST runs March C- on all 16 macros in parallel through each macro's own BIST
port, first a full pass on port A, then a full pass on port B. The march uses
solid backgrounds (all zeros and all ones) and one operation per cycle.

=======  =====  ==========
Element  Order  Operations
=======  =====  ==========
M0       up     w0
M1       up     r0, w1
M2       up     r1, w0
M3       down   r0, w1
M4       down   r1, w0
M5       up     r0
=======  =====  ==========

One port pass is 10 x 256 = 2,560 cycles. The read and the write of one element
on one address are issued in consecutive cycles.

9.2 Sequence
------------

A write of 1 to ``BIST_CONTROL.start`` starts the sequence when BIST is idle.
The phases, counted at the BIST controller's output registers, are given in the
following table. The hold phase is in those registers from the edge that
performs the start write. The partitions' input registers take the sequence
two edges after the controller's, and the registers at the macro pins three
edges after.

=========  ======  ====================================================================
Phase      Cycles  Pins
=========  ======  ====================================================================
hold       8       ``ctrl_bist_hold`` = 1, engines stop, write-backs drain
enable A   2       ``A_BIST_EN`` = 1, all enables low
march A    2,560   March C- on port A
disable A  2       enables low, ``A_BIST_EN`` = 1 in the first cycle, 0 in the second
enable B   2       ``B_BIST_EN`` = 1, all enables low
march B    2,560   March C- on port B
disable B  2       enables low, ``B_BIST_EN`` = 1 in the first cycle, 0 in the second
flush      10      last compares reach ``BIST_STATUS``; hold released in the last cycle
=========  ======  ====================================================================

The run lasts 5,146 cycles from the cycle in which the start write takes effect
to the cycle in which ``BIST_STATUS.done`` is set, and ``BIST_CYCLES`` records
the count. The limit is 16,000 cycles.

``MEN`` and ``BIST_MEN`` of a port are low in at least the cycle before and the
cycle after every edge of that port's ``BIST_EN``, as the macro datasheet
requires. An assertion in ``tlc_tap_ram`` checks this rule at every macro.

9.3 Compare and result
----------------------

Every read is compared in the partition with the expected background on the
capture register of the port under test. A mismatch sets the macro's fail flag,
which reaches ``BIST_STATUS.fail[4t+m]`` for macro ``m`` of partition ``t``.
The fail bits are cleared at the start of a run and are sticky until the next.

BIST overwrites every stored profile. While BIST runs, the engines issue no
access, write-backs stop, host tap access is refused and the working taps keep
their values. The last sweep read is on the edge after the partition's
``ctrl_bist_hold`` input register rises, and the sweep resumes at the restart
slot on the second edge after it falls. The sweep then reloads the working
taps from the SRAM, so the host must write the profiles again.

10. Resets
==========

10.1 Core reset ``rst_n``
-------------------------

``rst_n`` is synchronized in ``u_reset`` by two flops without reset, so the
core reset asserts and releases on a clock edge. The registers of the top's
core domain take this reset, with three exceptions. The register that holds
read data for the register port has no reset, because the other clock may
still be reading it, and neither has the partition select of a tap access,
which steers that register's input. The spine registers towards the top have
none, because they copy the partition's output registers, which the
partition's reset clears. The output registers of ``clean_*`` take the reset
through a reset-free register of their own beside them, one cycle later,
because the core reset's tree spans the die. Each partition takes the reset
through one reset-free spine register whose input is the core reset, and
every partition register takes it but the BIST address and data registers at
the macros, which act only while a BIST enable is high.

A register that the reset clears changes shortly after the edge at which the
reset asserts, through its clear pin. Every path from such a change to a pin
that no reset clears at that edge (the macros' inputs, the output ports and
the registers without reset) is timed with the clear arcs enabled, at every
corner and mode, and meets the limits of the other paths, so no macro pin
changes inside the macro's setup and hold window. The engine control
registers that drive ``MEN``, ``WEN``, ``REN`` and ``*_BIST_EN`` clear shortly
after an edge, so the next macro edge sees no access, and a write that was
due at that edge is lost rather than corrupted. Stored profiles survive a
core reset.

A core reset clears the generators, the frame state, the pipeline, the mean,
the BIST controller and the register file (which returns to its reset values).
``clean_valid``, ``clean_i`` and ``clean_q`` are 0 from the third edge after
``rst_n`` falls until the first sample after the reset reaches them. After a
core reset that acts for a single cycle as ``test_mode`` falls (Section 11),
``clean_i`` and ``clean_q`` can be other than 0 on the one invalid sample
before that first sample.
Working taps clear to 0 and the sweep reloads them from profile 0, starting at
slot 0 on the second edge after the partition's ``rst_n`` rises. A register
port request that is still raised when the core leaves reset, because the core
had taken it before the reset or it was raised during the reset, is served
after the reset. A register access is then performed on the reset values. A
``TAP_DATA`` access is refused like any refused tap access (Section 8),
because the reset has cleared the ``TAP_ADDR`` that it was meant for. The core
treats a request as raised after the reset once it has seen the request flag
low on a ``clk`` edge after the release. A tap write that the reset cut
reaches its word only if the partition's reset comes after the write's macro
edge (interface document, Section 3). The core serves no register access in
the first 16 cycles after the reset ends, so that an acknowledgement still
crossing to ``cfg_clk`` cannot make one request be served twice.

The minimum length of ``rst_n`` is 4 ``clk`` cycles. ``clk`` must run during
the reset.

10.2 Register-port reset ``cfg_rst_n``
--------------------------------------

``cfg_rst_n`` is synchronized in the ``cfg_clk`` domain in the same way. It
clears the ``cfg_clk`` side of the register port: ``reg_ack`` falls and the
request flag falls. A transfer in progress in the core domain is completed
there and its acknowledgement is discarded. A new request is taken only after
the core's acknowledgement flag has fallen. The minimum length is 4 ``cfg_clk``
cycles.

10.3 Transfers and resets
-------------------------

No port accepts a transfer while the logic behind it is in reset. While the
core domain is in reset ``clean_valid`` is 0 and no register access is
performed, and a request waits until the core leaves reset. An acknowledgement
that the core raised before the reset began is still crossing to ``cfg_clk``
and can raise ``reg_ack`` up to three ``cfg_clk`` cycles into the reset, with
the data of that access. A second crossing to prevent it would gain nothing,
because the access was performed before the reset. Once the register-port reset
has passed its synchronizer, ``reg_ack`` is 0 and ``reg_req`` is ignored
(interface document, Section 3).

11. Test Mode and Scan
======================

``test_mode`` is static during test. When it is high the clock gates of the
working taps are forced open, the macro clocks are gated off (so scan shift
cannot write a macro) and both synchronized resets are held inactive.
``test_mode`` masks the synchronizers' outputs, so a reset still held in a
synchronizer when ``test_mode`` falls then acts. Raised for a few cycles
during a BIST march, it stops the macro clocks, so the writes of those cycles
are lost and every macro reports a fail; the testbench uses this to check the
fail path of every macro.
``scan_en`` selects shift.

Each partition has five scan chains of at most 800 flops, stitched in the
hardened netlist and identical in every instance. They reach the top ports
``scan_in[5t+c]`` and ``scan_out[5t+c]`` for chain ``c`` of partition ``t``.
The top adds up to eight chains of its own core-domain flops (ports 20 to 27)
and one chain of ``cfg_clk`` flops (port 28). Every chain holds flops of one
clock domain on the rising edge, and no chain ends on a synchronizer's first
stage. The synchronizer flops and the partitions' reset spine registers are
kept out of the chains, so shifting never resets a partition. Scan shift runs at 20 MHz on ``clk`` and ``cfg_clk``.

Each partition chain begins and ends at a register beside the pin edge: its
head is the flop nearest its ``scan_in`` pin and its tail the flop nearest its
``scan_out`` pin, and the rest run down one half of the chain's column and
back up the other. The tail is a port register or a replica-tree register
beside the pin edge, so ``scan_out`` is driven from beside the pin through its
output buffer alone.

The scan ports carry the core clock's budget, 40% of the period, in every
mode. In ``shift`` it is the shift clock's 20 ns. In ``func`` and ``bist``
the scan outputs show the chains' last flops and the scan inputs reach no
register past the scan multiplexers, but the ports are timed rather than
excepted. A false path from a chain's last flop would also cover its
functional paths, which in a partition start beside the pin edge, and a port
without a budget leaves the constraints incomplete.

12. Clocks and Modes
====================

The clocks are given in the following table.

===========  ==========  =====  =====================================
Clock        func, bist  shift  Drives
===========  ==========  =====  =====================================
``clk``      7.5 ns      50 ns  everything but the register port
``cfg_clk``  20 ns       50 ns  ``cfg_clk`` side of the register port
===========  ==========  =====  =====================================

The 150 MHz grade runs ``clk`` at 6.666 ns in func and bist and keeps the
rest of the table (Section 18).

The modes are ``func`` (functional), ``shift`` (scan shift) and ``bist``
(memory BIST at core clock). Setup is timed at slow, 1.08 V, 125 C and hold at
slow and fast, with 225 ps setup and 50 ps hold uncertainty and 5% OCV.

Port budgets count from the mean arrival of the clock at the registers, as
the constraints give it by a reference register whose clock arrives at that
mean. An input delay of 3.0 ns therefore means 3.0 ns after the clock edge
that the registers see, and the output budget of the cleaned samples (3.75
ns) leaves 3.525 ns after that edge, uncertainty taken. Since the reference
is a register, launch and capture share the tree down to the point where the
reference's branch parts, as for any register path.

The only crossings are those of the register port. The request flag and the
acknowledgement flag each cross through a ``tlc_sync``. The address, write
data and write bit are held in ``cfg_clk`` registers while the request flag is
up, and the read data is held in a ``clk`` register while the acknowledgement
flag is up, so they cross as qualified data.

13. Floorplan
=============

13.1 Partition
--------------

The partition is drawn with its pin edge on top.

============  ============================  ============================================
Item          Value                         Reason
============  ============================  ============================================
Outline       1,554.24 x 1,035.72 um        385,067 um2 of SRAM and 306,118 um2 of cells
                                            at synthesis, plus 51,369 um2 for scan flops
                                            and 16% for tree and repair, at 52%
SRAMs         two columns of two, all MX    pins face the pin edge
Rear channel  about 120 um between rows     rear engines, read capture at their pins
Central gap   124.32 um between columns     rear engines to the main region, and the
                                            outline under its 1,610,000 um2 goal
Main region   front row to pin edge         trees, working taps, front engines, ports
Pins          Metal2 and Metal4, top edge,  lanes line up with their receivers' spine
              3.36 um raster, by lane       wires, on tracks in both orientations
============  ============================  ============================================

Utilization is (cells + macros) / core on the routed layout.

13.2 Top
--------

The top is an L. Its bounding box holds the receive front end in the inner
corner as a hard placement and routing blockage on every layer. The short arm
runs along the left edge and holds ``u_slice0`` at the corner and ``u_slice1``
above it, both R270 with pins facing right. The long arm runs along the bottom
and holds ``u_slice2`` and ``u_slice3``, both R0 with pins facing up. The spines
run along the notch side of each arm and meet at the junction in the inner
corner. The control corner lies under ``u_slice0`` and holds the code
generators, the register port, the BIST controller and the test logic. Raw
samples enter on the two notch edges near the junction, cleaned samples leave
at the right end of the long arm, and control, frame, register-port and test
pins sit on the left edge beside the control corner. Plain channels between
partitions are at most 40 um.

Each arm sum lies beside the partition nearer the corner, so 2 x 240 bits reach
the junction instead of 4 x 224.

The spine is 600 um wide. Global routing overflowed at the corner of the L
with 450 um, and the width was set from its congestion map. The die is then
4,768.32 x 3,345.30 um, the plain channels are 12.48 um, and the front end's
notch takes about a third of the bounding box. With 10% for tree and repair,
the routed partition came to 52.7% against the 52% target, so the outline
allows 15%, which gives 51.7%.

14. Clock Tree and Power
========================

14.1 Core clock distribution
----------------------------

``clk`` enters on the left edge at the control corner. A buffer beside the
pin drives a trunk along the control strip and up the short arm's spine to
the root, which lies on the long arm's tap line in front of ``u_slice2``. From
the root a buffered H reaches the four partition taps. The short arm's node
lies between the ``clk`` pins of ``u_slice0`` and ``u_slice1``, the long arm's
between those of ``u_slice2`` and ``u_slice3``, and the root is placed so that
both nodes are equally far from it by wire. Each node is 781 um from the two
taps on either side, because the partition pins sit at the middle of identical
edges. Every partition ``clk`` pin is therefore the same wire length and the
same number of buffers from the chip's pin, and the taps are balanced by the
geometry alone. The segments are listed in the following table, with the
buffers as the clock script places them.

===========================  ==============================  ==========  ==========================
Segment                      From, to                        Length      Buffers
===========================  ==============================  ==========  ==========================
Trunk                        ``clk`` pin, root               2,785 um    4: at the pin, then evenly
Short arm                    root, short-arm node            1,384 um    2: at the root and halfway
Long arm                     root, long-arm node             1,384 um    2: at the root and halfway
Partition taps               node, 60 um in front of a pin   781 um      1 at the node, for each tap
Register trunk, each arm     root, node (beside the H)       1,384 um    2, as the arms
Spine roots                  node, middle of the spine       824-837 um  2: at the node and halfway
Corner groups                root, centre of the registers   279-1,062   1 at the root, 2 over 0.8 mm
Output region                long-arm node, its registers    1,609 um    3: at the node, then evenly
===========================  ==============================  ==========  ==========================

Every buffer of the distribution is a drive-16 buffer, no two farther apart
than 0.8 mm. The trunk's nets reach no register, so they are routed on
Metal5 across and Metal4 or TopMetal1 along the arms, at twice the width and
spacing on Metal4 and Metal5. The clock script finds every position by query:
the pins of the partitions, the ``clk`` port, the core and the register groups.

The top's registers hang on a second tree from the root, behind the buffers
that every one of them shares (below). It follows the partitions' H to the
two nodes, and a root buffer near the middle of each spine feeds that
spine's registers, so that a spine and its partition share everything up to
the root. The output region hangs on the long arm's node. The groups of the
corner (control, junction, both arm sums and the raw inputs) go from the
register tree's root straight to the centre of their registers. Below
each group's root buffer the tree builder makes the leaf clusters, eight
registers at most to a leaf, as the kit's fanout limit binds clock nets too.

A partition's registers lie its insertion delay behind its ``clk`` pin, 1.20
ns at slow and 0.53 ns at fast by its timing view. The top's registers are
brought to the same arrival by buffers in series. The delay that every group
lacks goes on the register tree's root, which all of the top's registers
share, and the rest on each group's own root. The corner groups are closer to
the root than the spines, so they carry four to seven such buffers and the
spines none or one. The output region is clocked 0.10 ns later than the mean.
Its registers drive the cleaned-sample ports, whose hold is read against the
mean arrival over every register, while their setup keeps over 2 ns.
Balancing the spines to their partitions' port registers, with the spine
roots on the partition taps, would save 0.05 ns of OCV on the spine to
partition boundary, which has over 2 ns in hand, and cost as much on the
paths between the spines and the corner, which are the longest of the top.

``cfg_clk`` drives the register port's 83 registers in the control corner
through its own tree from its pin, built by the tree builder, 1.02 ns deep at
slow and 0.45 ns at fast. Its crossings to ``clk`` are bounded by the
constraints' maximum delays.

14.2 Insertion delay and OCV cost
---------------------------------

A stage of the distribution is a drive-16 buffer with up to 0.8 mm of
double-width Metal4 or Metal5 behind it. By the kit's layer figures that wire
gives about 0.34 ohm/um and 0.2 fF/um, but sign-off's extraction reads
resistance several times higher (section 14.4), up to about 1 ohm/um. 0.8 mm
then adds about 0.16 pF and an RC of 0.02 to 0.06 ns to the buffer's own 0.12
ns, so a stage takes 0.15 to 0.20 ns at slow. Seven stages from the pin to a
partition pin give 1.05 to 1.4 ns, and the partition adds its 1.20 ns and its
0.20 ns of skew, so its latest register lies at most 2.8 ns after the pin.
The insertion delay of the latest register is bounded at 3.0 ns at slow and
1.4 ns at fast, and the project's clock-tree check fails beyond it. The bound
follows from this structure, with 0.2 ns in hand, and not from the period, so
it is the same at both grades. The period sets only what the latency costs
in OCV, which every timed path carries (the table below and Section 18.2). The measured figures are given in the following table, as late
arrivals with the 5% derate on sign-off's extraction (run K6). The four
partition pins lie within 0.015 ns of each other, read at the entry buffer
inside each.

=============================  ===========  ===========
Point                          Slow (ns)    Fast (ns)
=============================  ===========  ===========
Root                           0.67         0.29
Register tree's root           1.19         0.54
Partition ``clk`` pins         1.26-1.28    0.58-0.60
Registers, mean                2.48         1.13
Registers, latest              2.60         1.22
=============================  ===========  ===========

With 5% OCV on each side, a path pays 5% of the launch clock's and of the
capture clock's insertion delay below the point where they part, and the
timer gives back the part that they share. The cost of each boundary is
therefore about a tenth of the register latency below their common point, as
the following table gives.

=====================================  ==================  ===========  ===========
Boundary                               Paths part at       Slow setup   Fast hold
=====================================  ==================  ===========  ===========
Spine to partition, and back           root                0.17 ns      0.08 ns
Spine to junction and arm sums         register tree root  0.12 ns      0.06 ns
Junction to spines (error broadcast)   register tree root  0.12 ns      0.06 ns
Partition to scan and output ports     root                0.17 ns      0.08 ns
Corner group to corner group           register tree root  0.12 ns      0.06 ns
=====================================  ==================  ===========  ===========

For the ports the parting point is that of the reference register's branch
(section 12). Flat timing of run K7 gives the worst of each boundary at slow
as the following table shows.

=====================================  =============
Endpoints                              Setup slack
=====================================  =============
Partition scan outputs                 0.88 ns
Top scan outputs                       0.74 ns
Arm sums                               0.40 ns
Junction                               0.53 ns
Cleaned samples (hold at fast)         0.16 ns
Spine registers (hold at fast)         0.08 ns
=====================================  =============

Release 1.0 built the top's tree with the tree builder alone. It reached the
partition pins 4.2 to 4.3 ns after the ``clk`` pin and the registers at 5.5
ns, and paths across the die parted at about 2.6 ns, so they paid 0.25 to 0.29
ns. The port budgets hold the costs above with room, since a spine register
uses about 0.5 ns of its 3.0 ns share into a partition.

14.3 Power and transition limits
--------------------------------

The partition routes Metal1 to Metal5, with Metal5 straps across the SRAM
supply pins and TopMetal1 straps carrying its supply pins. The top routes to
TopMetal1, with its grid on TopMetal1 and TopMetal2. TopMetal2 lines wider than
5 um keep 5 um of spacing where they run side by side for over 50 um. The 3%
static drop is shared as 1.5% in the partition and 1.5% in the top.

The top's buses run up to about 3 mm, from ``u_slice3`` to the junction, so
their repeaters are planned rather than left to repair after routing. The
limits below hold at the slow corner. The clock limit is set in the
constraints of both levels and the data limit in those of the top, since the
partition's wires are short and its data edges keep the kit's own limits.

==========================  =========  =========  ========================================
Limit                       133 MHz    150 MHz    Reason
==========================  =========  =========  ========================================
Data transition             0.75 ns    0.66 ns    a tenth of the period, rounded down
Clock transition            0.30 ns    0.26 ns    4% of the period, rounded down, about
                                                  twice the partition's leaf edges
Repeater pitch, data        1.0 mm     1.0 mm     0.43 ns edge with a drive-4 buffer
Repeater pitch, clock       0.8 mm     0.8 mm     the distribution of section 14.1
==========================  =========  =========  ========================================

The constraints of each grade set its own limits, and the layout is built to
the tighter ones. The pitch follows from the wire RC of the layers that carry
the spine, on average 2.1 ohm/um and 0.17 fF/um. A buffer of drive 4 at the
slow corner gives an edge of about 1.55 ns/pF, so 1 mm of wire (0.17 pF)
takes 0.29 ns at the driver. The distributed wire adds a rise time of about
0.9 RC, or 0.32 ns, and the two combine to about 0.43 ns at the far end. At
1.5 mm the edge would grow to about 0.84 ns, over either limit. Extracted
edges on the routed top came out 1.34 times the global route's estimate on
the median pin and 1.64 times at the 90th percentile, so repair before
routing holds every edge to 60% of the limit, 0.40 ns by the estimate at
0.66 ns. On the spine's wires that places a repeater about every
millimetre. The clock's distribution gets a buffer at the pin and one at
most every 0.8 mm.

The spine registers and the port buffers are placed at their pins before
global placement and held there while the placer works. Left to the placer,
a spine register sat up to 1.2 mm along the partition's edge from its pin,
and a port buffer up to 2.5 mm from its port, so that a partition port or an
outside driver took the longest wire.

14.4 Timing views of the partition
----------------------------------

The top is laid out and timed against the partition's abstract and its timing
views, one Liberty file for each corner, each written in a session with that
corner alone. A view is timed with the partition's constraints, their 5%
derates included, without drivers on its ports, and on sign-off's own
extraction of the routed partition at the corner's RC. Sign-off and flat
timing read that extraction too. The partition's ``clk`` pin drives one buffer
beside it, so its load is that buffer's input, as the view gives it.

Each view gives every output two clock-to-output arcs, the earliest and the
latest path, and every input its setup and hold constraints, so the top
reads the latest arc for setup and the earliest for hold. The project's own
check (tests/views) compares both sides with flat timing.

With the same cells, derates and extraction on both sides, a view differs
from flat timing of the same layout only by the interpolation of its tables
in edge and load and by the lumped load at the pin. Both stay under 1% of a
clock-to-output of about 2.5 ns at slow, so the view must agree with flat
timing within 0.02 ns for every port group at slow and fast, or err on the
safe side (a later output, or more setup or hold asked at an input). The
view's insertion delay is judged against the mean of the partition's
registers, since the top balances its own registers to it. The latest and
the earliest register lie the partition's skew, 0.20 ns at slow, around that
mean, and are not held to the view's figure.

Views written from the flow's own extraction read the wires' resistance at
about a quarter of sign-off's, so release 1.0's views gave outputs up to 0.27
ns earlier and hold up to 0.05 ns smaller than flat timing. With sign-off's
extraction the views agree within 0.003 ns (run K6).

15. Sizes and Margins
=====================

Sixteen profiles need ``16 x 2 x TAPS`` words of each 256-word macro, so
``TAPS`` above 8 would overwrite profiles, and ``tlc_slice`` rejects it at
elaboration. The first synthesis gave 17,190 cells per partition at 8 taps,
the nearest of 6 to 8 to the estimate of 19,000, so ``TAPS`` is 8 and the
planned partition size is corrected to about 17,200 cells. The top came to
about 17,700 cells against an estimate of 12,000, because every partition port
is registered on both sides (2,100 spine registers) and the junction holds
962 registers; its planned size is corrected to about 18,000 cells.

The specification's cell limits of 38,000 for ``tlc_slice`` and 24,000 for
``tlc`` are ceilings on each level's growth, not planned sizes. They are twice
the estimates, because synthesis settings alone move a cell count by half.
Both levels lie under them (16,769 and 18,842 cells at synthesis in release
1.4, whose synthesis aims at 6.666 ns).

The partition holds ``8 x TAPS x 20`` working-tap flops (1,280 at 8 taps)
among its 3,523 scan flops, so five scan chains of 704 or 705 stay under
800.

The SRAM read access at the slow corner is 5.3 to 5.5 ns, up to 5.8 ns with the
5% derate. With 225 ps uncertainty and the 300 ps macro-path slack, about 1 ns
is left for the wire and the capture setup, so every ``A_DOUT`` and ``B_DOUT``
bit is captured by a register at the macro pin with no logic between. The BIST
compare hangs on the outputs of those capture registers.

The BIST lasts 8 + 2 + 2,560 + 2 + 2 + 2,560 + 2 + 10 = 5,146 cycles.

16. RTL Freeze
==============

The RTL is frozen. Routing and sign-off of both levels asked for no RTL
change. From the freeze on, an RTL change needs a reason from a report, a
review or a failing test, given in its commit. Two such changes stand in
release 1.3. The reset seeds (Section 3.4) were made in release 1.2 as a
functional ECO on release 1.1's routed top, with the RTL change as a patch
applied to a copy; release 1.3 holds them in ``rtl/``, since the ECO's
inverter pairs existed only to complement the old flops (review findings E1
and E8). The revision byte of ``ID`` (Section 17.1) answers finding E9.

17. Revisions and Metal-only ECOs
=================================

A fix after tape-out should cost metal masks only. Release 1.3 therefore
carries a revision byte that metal can set, spare cells in both levels and
an ECO stage that uses them (findings E9 and E10).

17.1 Revision byte
------------------

``ID`` reads 0x544C43 in bits [31:8] and the revision in bits [7:0] (the
interface document, Section 2.2, gives the value of each release). Each
revision bit comes from ``tlc_revision``, which holds a tie-high and a
tie-low cell for every bit. The bit's net reaches one of them, and the other
stands beside it with an open output. Synthesis keeps all 16 cells, the flow
holds them and their nets against tie handling, repair and buffering, places
them in two rows at the middle of the register file's read logic, and holds
them there through the clock tree, routing and fill. A later layout sets a
bit to the other value by moving its net to the neighbouring cell, which
changes metal and via layers only.

17.2 Spare cells
----------------

The spares are planned from the changes that they must carry, given in the
following table.

=====================================  =====================================================
Change                                 Spares needed
=====================================  =====================================================
reset value of a register (control     two inverters for each changed bit, beside the
corner: register file, code            register (Section 17.3); release 1.2's change of
generators, frame control, BIST        162 bits took 324
controller, reset synchronizers)
a gate or two of control logic in the  a NAND2, a NOR2, a multiplexer or an inverter within
control corner, junction or spine      reach of any register; a drive-8 buffer for a net
                                       that the change lengthens; a flop for a new state bit
the same in the partition's update     as above, fewer, since the engines hold the only
engine and BIST path                   control logic of the partition
=====================================  =====================================================

Every register of a planned area has a spare group within the area's
radius, measured from the register's centre to the centre of the group's
cells at global placement. Legalization may move both, so the project's
spare check (``tests/layout/check_spares.tcl``) allows 10 um more on the
routed layout. The groups are placed where the registers stand, so their
number follows each layout. The groups of release 1.4, their contents and the
areas are given in the following table.

==========  ========================================  ======  ======  ======  ===============
Level       Area (registers)                          Radius  Bound   Groups  Cells per group
==========  ========================================  ======  ======  ======  ===============
tlc         control corner (1,006)                    50 um   60 um   49      8 INV, 2 NAND2,
                                                                              2 NOR2, MUX2,
                                                                              BUF8, flop
tlc         seed registers (356)                      60 um   70 um   23      8 INV
tlc         junction, spines, arms, sample registers  100 um  110 um  66      same
            (3,928)
tlc         register port, on ``cfg_clk`` (81)        100 um  110 um  5       same
tlc_slice   update engines (1,292)                    200 um  210 um  13      4 INV, NAND2,
                                                                              NOR2, MUX2,
                                                                              BUF8, flop
==========  ========================================  ======  ======  ======  ===============

A total count of inverters does not show that a change finds them within
reach, so the plan is held to release 1.2's change itself: its 162 seed bits,
run through the ECO stage's choice of spares (Section 17.3) on the routed
top, must each find two free inverters within 100 um (the project's capacity
check, ``tests/layout/check_spare_capacity.py``). The corner's groups alone
left 12 registers at the edge of the seed area short, so the seed registers
have groups of inverters alone besides, and the change then takes 324 of the
top's 1,144 inverters, the farthest 72.0 um away in release 1.4 (88.2 um in
release 1.3).

Inputs are tied low by tie cells of the group, at most eight pins each (the
library's fanout limit), and outputs stay open. Gates, ties and tie nets are kept from repair, buffering, resizing
and removal, and every spare is held in place once legalized. The spares of
the top take 2,367 cells (383 of them ties) and 23,377 um2; those of the
partition 143 cells (26 ties) and 1,840 um2, the same in every instance. The
partition's routed utilization, spares counted, is 51.94% against 52%, on a
die of 1,609,757 um2.

A spare flop (``sg13g2_dfrbpq_1``) has its clock pin on ``clk`` (``cfg_clk``
for the register port's groups), so it is a sink of the clock tree from the
start and a change that uses it leaves the tree as it is. Its data and reset
are tied low, and it is in no scan chain: the chains stay 5 x 704 to 705
flops in the partition, identical in every instance, and 8 x 615 to 616 and
79 at the top. A change that uses a spare flop adds one register that scan
does not reach and leaves every chain as it is.

17.3 Metal-only ECO stage
-------------------------

``flow/tlc/eco_metal.tcl`` takes the final routed top and the synthesis of a
patched RTL. It compares the two syntheses' registers, their reset values
and the revision bits. Synthesis maps plain flops, whose only asynchronous
control is a reset, so a register that resets to 1 is kept as its complement
in a flop that resets to 0, and a register whose reset value changes holds
the complement of what its flop held. The stage gives such a flop the two
nearest free spare inverters within 100 um, one ahead of D and one after Q,
which drives the functional loads, while the scan path keeps the flop's own
output. The flops are scan flops with the scan multiplexer inside the cell,
so the inverter ahead of D sits on the functional data alone. Registers with
the fewest free spares in reach are served first. A changed revision bit moves its net to the other tie cell. Only the
touched nets lose their wires and are routed again. No cell is added,
removed, moved or resized, and fill stays, so the base layers are those of
the start. The stage stops with a message where a synchronous reset value
changes, where too few free spares lie within reach, where any cell changed
kind, place or orientation, and where a rerouted net breaks the antenna rule
(a diode would be a new cell). Synthesis builds the patched logic anew, so
the stage does not compare gates; sign-off's equivalence of the result with
the patched synthesis and with the patched RTL shows that nothing else
changed.

The stage carries these two kinds of change only. Every register of the
control corner has an asynchronous reset, but a synchronous reset value
would need a NAND2 or NOR2 as well, and a change of logic needs its gates
mapped by hand onto the spares. The stage stops on the first; a change of
logic it does not map, and sign-off's equivalence of the result with the
patched synthesis fails. The spare gates, multiplexers, buffers and flops
wait for a script written for the change. No
spare diode is held, so a rerouted net that breaks the antenna rule stops
the stage. The partition has no metal-only stage: a change there would be
made on the partition's routed database and its views written again.

17.4 Rehearsal
--------------

The rehearsal patch (``eco/rehearsal.patch``, not a release) sets the
revision to 0x03 and the reset value of ``CODE_DELAY`` from 12 to 8, which
changes one register bit (R = 1, bit 2) and one revision bit (B = 1). A
delay under 12 acts as 12, so only a read of ``CODE_DELAY`` shows the change
and the bench's cases keep their timing; 13 was tried first and moved every
case that runs on the reset delay. Its sign-off
holds the layout to the release's final routed top: ports, pin shapes and
order, outline, the place of every cell, the clock tree and the base layers.
Its ceilings are derived from the patch before the stage runs. A changed
register reroutes its D and Q nets, the two new nets and the tie nets of its
two spares, which may be two (6R), a revision bit its own net (B), and the
router may take up to four neighbours of each, an allowance rather than a
figure derived from the router. The ceilings are given in the following
table.

==============  =======  ========================
Figure          Ceiling  Derivation
==============  =======  ========================
cells_added     0        spares only
cells_removed   0        none
cells_resized   0        none
cells_moved     0        none
nets_rerouted   35       (6R + B) x 5
==============  =======  ========================

The rehearsal was made on release 1.5's layout and runs at commit 0cba8cf,
where it is signed off at both grades, ``tlc_rehearsal`` at 133.33 MHz and
``tlc_rehearsal-150`` at 150 MHz with that grade's constraints. Its netlist
keeps the base's scan chains and is shifted through every chain in the own
scan simulation, as the base's is. Later layouts keep its files outside the
build.

18. Speed Grades
================

One layout of both levels serves two grades. The 133.33 MHz grade is the
product of releases 1.0 to 1.3. The 150 MHz grade runs the core clock at one
chip per receive sample for a front end that samples faster. The layout is
closed at the faster grade and signed off at both, each with its own
constraints and limits.

18.1 Constraints
----------------

The constraints of both grades are given in the following table. Only the
core clock in func and bist and the limits derived from it differ.

==========================================  ==================  ==================
Item                                        133.33 MHz          150 MHz
==========================================  ==================  ==================
``clk`` in func and bist                    7.5 ns              6.666 ns
``clk`` and ``cfg_clk`` in shift            50 ns               50 ns
``cfg_clk`` in func and bist, asynchronous  20 ns               20 ns
Uncertainty, setup and hold                 225 ps, 50 ps       225 ps, 50 ps
OCV                                         5%                  5%
``raw_*`` inputs                            3.0 ns              3.0 ns
``clean_*`` outputs                         3.75 ns             3.75 ns
``frame_*`` inputs                          3.4 ns              3.4 ns
``reg_*`` on ``cfg_clk``                    9.0 ns              9.0 ns
Scan ports, each side                       40% of the period   40% of the period
Partition ports, outside share              3.0 ns              2.666 ns
``rst_n`` and ``cfg_clk`` to ``clk`` bound  7.5 ns              6.666 ns
Clock transition (Section 14.3)             0.30 ns             0.26 ns
Data transition at the top (Section 14.3)   0.75 ns             0.66 ns
Latest ``clk`` register (Section 14.2)      3.0 ns, 1.4 ns      3.0 ns, 1.4 ns
Macro-path setup slack in func              300 ps              300 ps
==========================================  ==================  ==================

Port budgets count from the mean clock arrival at the registers at both
grades (Section 12). The mode files of the 150 MHz grade carry ``_150`` in
their names and read the grade table ``constraints/grades.tcl``, which gives
each grade's period and transition limits. Latencies, throughput, the BIST
bound in cycles, utilization, the die, the channels, the layers, the IR
share and the scan chains are those of the requirements at both grades.

18.2 Margins at 6.666 ns
------------------------

Each margin that the period moves is given again below, at 6.666 ns.

=================================  =============================================================
Item                               At 150 MHz
=================================  =============================================================
Partition port boundary            2.666 ns outside, of which a spine register and its wire
                                   use about 0.5 ns; 4.0 ns inside for the wire to the port
                                   register and its setup
SRAM read                          6.666 - 0.225 - 0.300 = 6.141 ns against 5.8 ns of derated
                                   access, so 0.34 ns for the wire, the capture register's
                                   setup and the clock difference; the capture registers sit
                                   at the pins (Section 15)
SRAM clock pulse                   the macro asks 0.4 ns of high and low phase against 3.33 ns
Synchronizer stage                 one period less clock-to-output and setup, about 5.9 ns
Register port crossing             bounded by one ``clk`` period each way (6.666 ns); the data
                                   are held while the flag crosses two ``clk`` registers
OCV of the insertion delay         a boundary that parts at the root (0.67 ns) pays about 10%
                                   of the 2.0 ns below it, 0.20 ns or 3% of the period
Raw-to-cleaned, error-to-write     4 and 5 cycles, 26.7 ns and 33.3 ns
Memory BIST                        5,146 cycles, 34.3 us
Hold                               unchanged, since the period does not enter it
Power                              the dynamic part grows with the clock, by 12.5%
=================================  =============================================================

18.3 Closure
------------

Release 1.3's layouts timed at 6.666 ns (run H1) missed setup by 0.595 ns
at slow, on 19 endpoints of the top in four classes: the long arm's sum from
``u_spine3``, the short arm's sum from ``u_spine0``, the register file's read
data behind ``u_spine3``'s host acknowledgement, and the junction's
subtraction from the long arm's sum. The first class held 14 of them. Its
paths cross 1.8 mm of spine and then the arm sum's 15-bit adder, which
synthesis had built at 7.5 ns as a ripple chain of 18 gates (5.1 ns). The
partition kept +0.214 ns on its replica trees. Hold and the shift mode kept
their margins.

The layout is now built for 6.666 ns with these changes, each judged by
flat timing on the routed layout (runs H2 to H10).

- Both levels are synthesized and laid out against the 150 MHz constraints.
- The partition's synthesis takes a late derate of 10% and high effort, as
  the top's does. The derate covers the wire and fan-out that synthesis
  cannot see, so the replica trees come out shallower behind the code bits,
  which drive every tree of their lane. High effort gives 1.7% less cell
  area, which keeps the outline under its goal.
- Each macro's 64 read capture registers are placed in a band 40 um deep
  along its pin edge, past the keep-out, which keeps them at the pins
  (Section 15) and their clock leaves within 0.05 ns of each other. The
  core is sized with 16% of growth over the synthesized cells, for the tree,
  repair and spares, which came to 15.4%.
- The top's synthesis reads a budget of its own
  (``constraints/tlc/synthesis_budgets.sdc``) of 3.6 ns from a spine's
  replica register to an arm sum. The routed path leaves 4.4 ns for the
  register and the adder after the crossing (0.74 ns), the clock difference
  (0.42 ns), the uncertainty and the setup time, and the adder took about
  1.45 times its synthesis estimate on the routed layout. The adder is then
  built with carry look-ahead in 2.4 ns by synthesis's estimate, for about
  380 more cells. The junction's subtraction and saturation, from the arm
  sums and the aligned raw sample to the cleaned sample and the exact
  difference, get the same budget: its ripple chain took 5.8 ns on the
  routed top and left +0.13 ns (run H9), and it is then built in 2.4 ns by
  the estimate, for about 680 more cells. The layout and sign-off do not
  read the budgets.
- The top's hold margin after routing is 0.10 ns, since 0.07 ns on the
  flow's extraction read 0.025 ns at fast on sign-off's.

Clocking the arm sums 0.15 ns late was tried and dropped (run H5): the new
pad buffers moved the placement and the long arm's sum lost 0.37 ns. The
RTL is unchanged, so every latency and the replica lead stay as they are.

On release 1.4's layout flat timing at 150 MHz keeps +0.321 ns of setup at
slow, on a partition's scan output in func mode, and +0.067 ns of hold at
fast. The replica trees keep +0.373 ns, the macro read paths +0.500 ns
against the 300 ps asked, and the latest ``clk`` register lies 2.623 ns after
the pin (run F14).

18.4 Testbench at 150 MHz
-------------------------

The testbench runs at each grade's period. ``cfg_clk`` is a free oscillator
500 ppm slower than 20 ns, so its edges walk through the ``clk`` period at
both grades, and every check of the register port counts ``clk`` cycles from
the crossing's own edges (interface document, Section 2.3). The bench of
release 1.4 ran ``cfg_clk`` at exactly 20 ns and learned an acknowledgement
time for each phase. At 7.5 ns it met three phases only, and at 6.666 ns,
where the phase drifts by 2 ps a cycle, its ``host`` run failed on phases it
had not learned (run H8). The bench of release 1.5 passes at both grades, and
its ``host`` and ``resets`` runs meet every tenth of the ``clk`` period
(run W1).
