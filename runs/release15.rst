..
   ===========================================================================
   release15.rst : the testbench at every phase, release 1.5
   ===========================================================================

==========================================================
Runs W1, W2, R10 and F17 to F19: Release 1.5, Every Phase
==========================================================

1. Aim
======

Release 1.4's testbench ran ``cfg_clk`` at exactly 20 ns, so at 7.5 ns its
edges met ``clk`` at three phases only, and its ``host`` run judged tap
writes against an acknowledgement time that it had learned for each phase.
At 6.666 ns the phase drifts by 2 ps a cycle and the run failed (run H8),
which left the 150 MHz grade open. Release 1.5 reworks the bench so that its
checks hold at any phase, sweeps the phase at both grades, and signs release
1.4's layout off at both grades with it. No RTL, constraint, flow or layout
input changed.

2. Testbench (W1, W2)
=====================

W1 (commit f53dbad) made ``cfg_clk`` a free oscillator 500 ppm slower than
20 ns and timed every register-port check from the crossing's own edges C
and R (interface document, Section 2.3). On release 1.4's build every bench,
coverage, gate-level and mutant run passed at both grades, and the three
faults of each grade were caught::

    PASS  bench        16 of 16 items passed, 140 s
    PASS  gatesim      24 of 24 items passed, 185 s
    PASS  faults       3 of 3 items passed, 141 s

A review of W1 against release 1.4's bench found eight weaknesses, W1 to W8
of the design review, each shown by a design change that W1 passed. W2
(commits a7dbe3a to d0b7a69) answers them. The changed designs and the
check that now catches each are given in the following table.

==========================================  ==========================  ==========================
Design change                               7.5 ns                      6.666 ns
==========================================  ==========================  ==========================
race held two cycles                        load two cycles after the   the same
                                            access holds the slot
withdrawn access not discarded              ``ID`` read after a port    not reached (below)
                                            reset reads 0
core serves 20 cycles after a core reset    flag on S + 1               the same
port takes nothing for 8 cycles after its   C on the third edge after   the same
reset                                       the reset
every tap access one cycle late             racing writes, clash scan   unheld access at h = 0
held write's data changed at a load's       clash write read back       the same
start
port takes a request before the flag falls  early burst, data and C     the same
race not held (``tests/faults``)            clash scan                  the same
load does not hold a write                  load hold, clash scan,      the same
(``tests/faults``)                          read-back
``cfg_clk`` at three phases or one          phase count                 phase count
(``tests/faults``)
==========================================  ==========================  ==========================

A core that lets an access withdrawn by a register-port reset acknowledge
the next request is not reached at 6.666 ns. With a reset of four
``cfg_clk`` cycles the next request is taken at least six ``cfg_clk`` edges
after C, about 18 ``clk`` cycles, while a load holds the withdrawn access at
most ``TAPS`` + 1 = 9 cycles after its R + 10. Wider frame offsets and other
phases did not reach it either.

W2 also moved the register transfer's judges into one process. Inlined into
every call of the driver, they had taken the simulator's build of the bench
from 4 s to 260 s, which the gate-level and mutant runs repeat.

The tenths of the ``clk`` period that each run's crossing checks met are
given in the following table, from the runs' own report lines at d0b7a69.
The ``host`` and ``resets`` runs fail on any unmet tenth, and ``resets``
also on any unmet tenth at each in-flight reset position.

=================================  ===================  ===================
Run, checks                        7.5 ns               6.666 ns
=================================  ===================  ===================
``host``, every transfer           0 to 9, 956          0 to 9, 956
``resets``, every transfer         0 to 9, 952          0 to 9, 970
port reset, each in-flight place   0 to 9, 15 or 16     0 to 9
                                   trials a place
core reset in a register write     0, 3 to 7            4 to 9
core reset in a tap write          3 to 9               0 to 9
core reset in a held tap write     3 to 7               0 to 9
=================================  ===================  ===================

Two reports from a run at 7.5 ns read::

    INFO crossing phases met: 0 1 2 3 4 5 6 7 8 9 (956 transfers)
    INFO tap writes during profile loads held by at least 0 0 -1 -1 -1 0 -1 -1 5 5 8 0 -1 0 0 0 0 0 0 0 -1 0 0 -1 cycles

The core-reset rounds try each cycle of a transfer once, so they meet
fewer tenths, as do the writes held by 4 cycles or more (three of 24, at
tenths 2 to 4 at 7.5 ns). The runs of all twelve take 5.8 s at 7.5 ns and
5.6 s at 6.666 ns. Coverage stays at 100% of lines and branches at both
grades, and the mutants' draw is given in ``mutants.rst`` (M4): 28 of 30
and 19 of 20 at 133.33 MHz, 28 of 30 and 18 of 20 at 150 MHz, where mutant
102 changes no output.

3. Record Pass (R10)
====================

The new bench moves the workload's window by about 4.8% (``cfg_clk`` runs
500 ppm slow), beyond the record check's 2%, and power by under 0.3%. R10
recorded the bench and power figures of every configuration on release
1.4's build, and every figure of ``tlc_rehearsal-150``, which had no row, in
a run without its decks::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL tlc_rehearsal-150 (not signed off): 28 passed; not applicable: record; not run: drc, lvs, rebuilt, levels, faults

4. Release Run (F17)
====================

F17 is one ``RELEASE=1 make signoff`` from a clean checkout of commit
d4c0c23 into a new folder, with ``build/`` empty and the locked files beside
it, so that synthesis, both layouts, the views and the rehearsal were built
anew. ``RELEASE=1`` gives each level's sign-off the release bars
(``signoff run --release``), which admit nothing open and run the kit's DRC
deck without its extra rules on dies of over 10,000 cells. The rehearsal's
sign-off at 133.33 MHz runs the whole deck. It took 88 minutes and ended
``33 passed, 0 failed``. The sign-off verdicts are given in the following table.

=======================  ============  ======  ==========  =========  ========
Configuration            Verdict       Checks  Setup (ns)  Hold (ns)  Power
=======================  ============  ======  ==========  =========  ========
``tlc_slice``            SIGNOFF PASS  30      +1.069      +0.084     44.1 mW
``tlc_slice-150``        SIGNOFF PASS  30      +0.373      +0.084     49.6 mW
``tlc``                  SIGNOFF PASS  32      +1.061      +0.069     267.5 mW
``tlc-150``              SIGNOFF PASS  32      +0.535      +0.069     300.8 mW
``tlc_rehearsal``        SIGNOFF PASS  32      +1.061      +0.069     267.5 mW
``tlc_rehearsal-150``    SIGNOFF PASS  32      +0.535      +0.069     300.8 mW
=======================  ============  ======  ==========  =========  ========

The last lines of the four level runs read::

    SIGNOFF PASS tlc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tlc_slice-150: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tlc: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS tlc-150: 32 passed; not applicable: frozen, rebuilt

The top's faults passed at both grades (each turns the ``host`` run from
pass to fail in a copy of the project), and mutants caught 28 of 30 and 19
of 20 at 133.33 MHz and 28 of 30 and 18 of 20 at 150 MHz at the top, 29 of
30 and 18 of 20 in the partition at both grades.

Every own step passed. Its logs equal F14's line for line, apart from
folder names and run times, for the routed-layout, spare, IR, flat timing,
clock slew, clock tree, view and scan checks at both grades, so every layout
figure is release 1.4's (``release14.rst``, Section 3). The four-state
simulation checked 5,813 cycles (5,775 in F14), since its register driver
is the bench's. The partition's routed DEF and GDS equal F14's byte for
byte, and the top's DEF too. The top's GDS differs from F14's only in the
dates of its library and cell records, so the whole deck's clean result on
F14's GDS holds for it.

The rehearsal's DRC ran the kit's whole deck (862 rules, in a sign-off of
2,201 s) with no marker, and at 150 MHz its deck without the extra rules
(590 rules). At both grades it added, removed, resized and moved no cell and
rerouted 8 nets against the ceiling of 35. Its flat timing at 150 MHz equals
the base's (setup +0.321 ns at slow, hold +0.067 ns at fast), and its
netlist shifted through all 29 chains with no unknown or wrong bit::

    SIGNOFF PASS tlc_rehearsal: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS tlc_rehearsal-150: 32 passed; not applicable: rebuilt, faults

5. Hand-off (F18)
=================

F18 ran ``make handoff`` on F17's build in the same clean checkout of
d4c0c23. It built every view of both levels, the constraints of both grades
(each read back in a fresh session with the same slack, endpoints and
design rules, 24 times ``SDC PASS``), flat timing of both grades in every
mode at slow and fast (12 times ``FLAT PASS``), and traced 29 chains of
19,095 flops (``SCAN PASS``). The scan chain table it writes equals the one
committed, and the manifest names d4c0c23 on a clean tree, with 56 files,
each with its grade and digest.

CI from a clean clone of d4c0c23, with an empty ``HOME`` and the locked
files beside it, ended ``18 passed, 0 failed`` in 15 minutes, run beside
F17.

6. Whole Deck (F19)
===================

The release bars leave the kit's extra DRC rules out, so F19 ran
``signoff run --only drc`` with each level's configuration on F17's GDS
files after the release run, the partition's first. Both ran the whole deck
of 862 rules with no marker::

    PASS  drc          3 of 3 items passed, 598 s
    SIGNOFF PARTIAL tlc_slice (not signed off): 1 passed; not run: ...
    PASS  drc          3 of 3 items passed, 1804 s
    SIGNOFF PARTIAL tlc (not signed off): 1 passed; not run: ...

7. Not Run
==========

The 150 MHz configurations ran the deck without its extra rules. Their
GDS files are the ones that F19 checked with the whole deck. Each core-reset round tries each cycle of a
transfer once, so it meets fewer tenths than the port-reset trials.

