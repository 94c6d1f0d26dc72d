..
   ===========================================================================
   release16.rst : three faults mended in one new layout, release 1.6
   ===========================================================================

====================================================================
Runs Y1 to Y7, B2, R11, R12 and F20 to F23: Release 1.6, Three Mends
====================================================================

1. Aim
======

Three faults were found in release 1.5. A ``TAP_DATA`` access cut by a core
reset was served again after the reset on the reset ``TAP_ADDR``, so it read
or wrote word 0 of partition 0 and was acknowledged as done. On repeated
frames of 256 chips with the reset seeds, adaptation diverged, because the
sweep resumed at slot 0 a fixed time after every load and so updated each
tap from the same 16 samples of every frame. And the registers that a core
reset clears change just after the edge on which it asserts, through their
clear pins, on paths that no check timed. Release 1.6 mends all three in the
RTL, the model, the testbench, the flow and the project's timing checks, in
one new layout of both levels.

2. Fault 1, a tap access cut by a core reset
============================================

The register file now holds a flag that the core reset sets and that clears
once the synchronized request flag is seen low. While it is set, a tap access
is refused: acknowledged without effect, ``STATUS.tap_error`` set, read 0. A
register access is still performed again on reset values. The write that
reached its word before the reset stays there; the interface document's
outcome table gives the edges.

The ``resets`` run cuts a tap write and a tap read of word 0x7DF after each
edge from R to R + 10, a write held by a load, and tap accesses raised during
the reset (run B2, commit 6f5690d). On release 1.5's RTL it fails, 217
errors at 133.33 MHz and 207 at 150 MHz, among them::

    word 0 of partition 0 reads 0xfd70ffee, expected 0x0160031f as no other word is written
    tap read of 0x7df ...: read 0x0160031f, expected 0 as refused

On the new RTL it passes at both grades, and prints for the write ``refused
rrrrrrrrrra, word ooonnnnnnnn``: the write reaches its word from a reset
after R + 3 on, as the table says.

3. Fault 2, repeated short frames
=================================

Each engine keeps a restart slot, 0 after a core reset and moved on by one at
every frame that the partition takes, and the sweep resumes there after a
load or a BIST hold. The reference model does the same (the former rule stays
as an option to show its failure), every case was written again, and the new
case ``reset_frames`` holds 123 frames of 256 chips 300 cycles apart on the
reset seeds with a dense coupling. The ``reset_seeds`` run performs it after
its own case and measures the cleaned power over the last three frames
against the raw. The figures are given in the following table, in dB.

================  =======  =======  =======  =======  ==============  ==============
Rule              Tx 0     Tx 1     Tx 2     Tx 3     Cleaned to raw  Bench (RTL)
================  =======  =======  =======  =======  ==============  ==============
resume at slot 0  +15.0    +16.4    +19.7    +18.8    +15.9           +15.9, fails
restart slot      -49.3    -42.4    -42.9    -41.7    -40.6           -40.6, passes
================  =======  =======  =======  =======  ==============  ==============

The tap errors are the model's; the bench's figure comes from the ports
alone and must be 30 dB under the raw.

4. Fault 3, the reset edge
==========================

Flat timing now enables the clear arcs after its usual figures and judges
every path through a clear pin into a pin that no reset clears at that edge:
the macros' functional pins (300 ps in func), their BIST pins, the output
ports but the scan outputs, and the inputs of registers whose clear is tied.
The macro slack check times the clear arcs too. Both were seen failing on a
clear arc planted 6 ns long on one engine address register, which no other
check sees.

Y1 rebuilt release 1.5's layout from commit d4c0c23 and ran the new checks
on it. Both fail, func at the slow corner (ns)::

    133.33 MHz  output -0.919  register -0.883  macro +1.033
    150 MHz     output -1.753  register -1.717  BIST  +0.199
    macro slack check, 150 MHz: B_WEN -0.231 (from rst_n), FAIL

The output path ran from the core reset's synchronizer through 2.8 ns of the
die-wide reset tree to ``clean_valid``. The register path ran into the
register port's read data register through the far spine's host
acknowledgement, which the reset cleared 3 ns after the edge. The partition
strung its reset into chains of buffers 3.5 ns long.

The runs that closed it are given in the following table, with the worst
reset-edge slack of each class at 150 MHz, func slow.

===  ==================================================  ======  ======  =======  ========  ===========
Run  Change                                              Macro   BIST    Output   Register  Partition
===  ==================================================  ======  ======  =======  ========  ===========
Y2   output registers cleared by a local copy of the     --      --      --       --        top
     reset, spine towards the top without reset                                             extraction
                                                                                            failed
Y3   tie net rerouted when the read-back splits it       +0.881  -0.867  -0.224   -2.015    --
Y4   reset trees by place, timed clears on a subtree     +1.627  -0.817  -0.091   -1.415    --
Y5   partition select and BIST address and data          +1.736  +1.714  +0.595   +0.091    52.35%,
     without reset, the top's repair times the edge                                         die over
Y6   restart decode, subtree alone, gap 124.32 um        --      --      --       --        51.79%,
                                                                                            B_MEN 0.070
Y7   whole partition tree of small buffers               +2.005  +1.923  +0.628   +0.465    51.94%
===  ==================================================  ======  ======  =======  ========  ===========

Y2's top failed sign-off's extraction: ``spare_path_02_tie_1_net`` came back
from DEF with its driver cut off from its eight loads, while the flow's own
extraction and ``check_wiring`` saw it whole. The routing ECO now writes the
DEF, extracts it in a fresh session and routes again every net whose
resistors do not join its pins; in Y3 that net was routed again in one round.

Y5's partition read 52.35% utilization, and its die, grown by the floorplan
for the larger synthesis, 1,617,000 um2 against the 1,610,000 um2 goal. Y6
kept one restart register set per engine, moved only the timed clears and
widened the central gap by nine sites: 51.79%, but the clears that
synthesis had put behind inverter pairs stayed on repair's chains and
``B_MEN`` kept 0.070 ns of the 300 at 150 MHz. Y7 rebuilt the whole tree of
buf_1 leaves and buf_4 upper levels, with buf_4 and buf_8 for the 493
timed clears: 51.94%, macro slack +1.342 and +0.508 ns.

Y7 is the layout of release 1.6 (commit c2e5bb0 for its inputs). Its flat
timing at the slow corner in func, with the figures of release 1.5 (F17), is
given in the following table (ns).

======================  ==================  ==================
Figure                  133.33 MHz          150 MHz
======================  ==================  ==================
setup, func slow        +0.863 (+0.822)     +0.362 (+0.321)
hold, func fast         +0.060 (+0.067)     +0.060 (+0.067)
reset edge, macro       +2.839              +2.005
reset edge, BIST        +2.757              +1.923
reset edge, output      +1.462              +0.628
reset edge, register    +1.299              +0.465
reset edge, hold        +0.355 (fast)       +0.355 (fast)
======================  ==================  ==================

5. Record and release
=====================

R11 (commit 04d6fd5) wrote the sign-off figures of both levels at both grades
with ``signoff run --record --only``. F20, one ``RELEASE=1 make signoff``
from a clean checkout of that commit, passed 23 of 25 steps in 42 minutes:
both partition sign-offs and every own check passed, and both top sign-offs
passed every check but the record::

    FAIL  record       20 of 21 items passed, 0 s
            fail power_mw: 267.67, recorded as 89.497 (within 1.79)

R11 had taken the top's power while the partitions' sign-off folders held
their timing alone, so it counted the top's own cells. R12 took the figure
again on F20's build with ``--only power --record`` (267.7 and 300.9 mW,
commit 5be90a6).

F21 is one ``RELEASE=1 make signoff`` from a clean checkout of commit 5be90a6
with an empty build folder. Its synthesis netlists, the partition's DEF and
GDS and the top's DEF are byte for byte F20's, and the top's GDS differs
only in the dates of its records. It took 42 minutes and gave::

    SIGNOFF PASS tlc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tlc_slice-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tlc: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tlc-150: 32 passed; not applicable: frozen, rebuilt
    signoff: 25 passed, 0 failed

The release bars run the kit's DRC deck without its extra rules, so F22 ran
``signoff run --only drc`` with each level's own configuration on F20's GDS,
the whole deck of 862 rules::

    PASS  drc          3 of 3 items passed, 705 s     (partition)
    PASS  drc          3 of 3 items passed, 1994 s    (top)

F23 ran ``make handoff`` on F21's build. At commit 5be90a6 it wrote a new
scan chain table (the partition's chains now hold 707 and 708 flops), so
its manifest named a changed tree. With the table committed (e31f1f6) it
ran again in 51 s: every view of both levels, 24 constraint files and 12
flat timing runs passing, 29 chains with 19,160 flops traced, and a
manifest of 56 files naming e31f1f6 on a clean tree.

6. Not checked, or weak
=======================

- The held tap write cut by a core reset is placed by ``reg_ack`` to within
  7 to 9 cycles of hold, so a design that wrote its word one edge earlier
  passed that part of the run.
- The output monitor cannot tell a clear of ``clean_*`` later than the third
  edge, because the junction's registers already zero the outputs from then.
- The partition's utilization stands 0.06% under its limit.
- The reset-edge check leaves out registers that a reset clears, which take
  their value again from the clear, and the scan outputs.
