..
   ===========================================================================
   release14.rst : sign-off of both grades, release 1.4
   ===========================================================================

=================================================
Runs R2 and F14 to F16: Release 1.4 at Two Grades
=================================================

1. Aim
======

Release 1.4 is the layout of runs H10 (``grade150_closure.rst``), closed at
6.666 ns, signed off at 133.33 MHz with the configurations ``tlc_slice`` and
``tlc`` and at 150 MHz with their variants ``tlc_slice-150`` and
``tlc-150``. The rehearsal of the metal-only ECO runs on it as in release
1.3.

2. Record Pass (R2)
===================

R2 ran sign-off with ``--record`` on every configuration at commit e7b0dbd,
the partition whole and the tops without their decks, which a separate run
of ``--only drc,lvs`` checked on the same GDS. Its figures are those of
``runs/signoff.csv``. Its first try, on H7's partition, failed the outline
goal and led to H9::

    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 1.6111e+06 (at most 1.61e+06)

On H10 every check that ran passed at 133.33 MHz: ``tlc_slice`` whole
(29 checks), ``tlc`` without the decks (28), the decks of ``tlc`` (DRC with
the whole deck in 2,109 s, LVS), and ``tlc_rehearsal`` without the decks
(29, the frozen table and the goals among them). At 150 MHz the bench's
``host`` run failed at both levels, for the reason of run H8, and so did
the checks that repeat it::

    OPEN  bench        12 of 13 items passed, 104 s
            fail run/test=host: BENCH FAIL: 40 errors, after: ERROR at 71374.3 ns: a tap write during a load met a clock phase not seen before
    ERROR coverage     1 of 2 items passed, 104 s
    ERROR mutants      0 of 1 items passed, 186 s
    FAIL  gatesim      18 of 20 items passed, 245 s

Gate-level runs, coverage and mutants were then listed open at 150 MHz
beside the bench's ``host`` run (``tb/pending``), and every other check of
both 150 MHz variants passed. ``tlc-150`` failed ``levels`` only because
``tlc_slice-150`` had failed.

3. Release Run (F14)
====================

F14 is one ``make signoff`` from a clean checkout of commit e658ef8 into a
new folder, with ``build/`` empty, so that synthesis, both layouts, the
views and the rehearsal were built anew. Each stage rebuilt the same netlist
and layout as H10 (the partition's synthesis, routed netlist, DEF and slow
view compared equal).

It took 2 hours 29 minutes and ended ``30 passed, 0 failed``. The
sign-off verdicts are given in the following table.

=================  ========================  ======  ==========  =========  ========
Configuration      Verdict                   Checks  Setup (ns)  Hold (ns)  Power
=================  ========================  ======  ==========  =========  ========
``tlc_slice``      SIGNOFF PASS              30      +1.069      +0.084     44.3 mW
``tlc_slice-150``  SIGNOFF OPEN              26      +0.373      +0.084     49.7 mW
``tlc``            SIGNOFF PASS              31      +1.061      +0.069     268.0 mW
``tlc-150``        SIGNOFF OPEN              26      +0.535      +0.069     301.2 mW
``tlc_rehearsal``  SIGNOFF PASS              32      +1.061      +0.069     268.0 mW
=================  ========================  ======  ==========  =========  ========

The 150 MHz variants are open on the bench's ``host`` run and on the
gate-level, coverage and mutant runs that repeat it (run H8), and
``tlc-150`` also on ``levels``, since its partition's run is open::

    SIGNOFF OPEN tlc_slice-150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN tlc-150 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

The top's DRC ran the kit's whole deck (862 rules, 2,227 s) with no marker,
and LVS compared 283,683 instances and 34,203 nets with no open or short.
Mutants caught 29 of 30 and 18 of 20 in the partition, 28 of 30 and 19 of
20 at the top, with the survivors of release 1.3 (``runs/mutants.rst``).
The rehearsal used two spare inverters, the farthest 30.3 um from its
register, and routed 6 nets again; sign-off counted 8 rerouted nets against
the ceiling of 35, with no cell added, removed, resized or moved.

Every own step passed, at both grades where the grade matters. Flat timing
of both levels gave the figures in the following table (ns). Shift is the
same at both grades.

==========  =================  =================  =================  =================
Grade       Setup, slow        Setup, fast        Hold, slow         Hold, fast
==========  =================  =================  =================  =================
133.33 MHz  +0.822             +2.662             +0.244             +0.067
150 MHz     +0.321             +1.828             +0.244             +0.067
shift       +26.323            +28.332            +0.245             +0.067
==========  =================  =================  =================  =================

The rehearsal's changed top timed flat at 150 MHz gives the same figures as
the base. The latest ``clk`` register lies 2.623 ns after the pin at slow
and 1.229 ns at fast, the clock edge is at most 0.187 ns at every clock pin
of both levels in every mode and corner (limit 0.26 ns at 150 MHz), the
partition's views agree with flat timing within 0.001 ns, the macro paths
keep +1.334 ns at 133.33 MHz and +0.500 ns at 150 MHz, and the routed
partition is at 51.72% utilization on a die of 1,605,283 um2. The spares of
both levels lie within their bounds, and release 1.2's seed change takes 324
of the top's 1,144 spare inverters, the farthest 72.0 um away.

4. Release Bar (F15) and Hand-off (F16)
=======================================

F15 ran ``signoff run --release`` on F14's build at 133.33 MHz, each level
with an output folder of its own::

    SIGNOFF PASS tlc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tlc: 31 passed; not applicable: frozen, rebuilt, faults

F16 ran ``make handoff`` on F14's build from a clean checkout of cd5e7c0,
which differs from e658ef8 only in documents, records and the scan chain
table that the hand-off regenerates (the first hand-off, at 82e952b, named a
dirty tree for that reason). It built every view of both levels, the
constraints of both grades (each read back in a fresh session with the
same slack, endpoints and design rules, ``SDC PASS``), flat timing of both
grades in every mode at slow and fast (``FLAT PASS``), and traced 29 chains
of 19,095 flops. The manifest names cd5e7c0 on a clean tree, with 56 files,
each with its grade and digest.

CI from a clean clone of cd5e7c0, with an empty ``HOME`` and the locked
files beside it, ended ``17 passed, 0 failed`` in 12 minutes, the bench at
150 MHz open on the host run as listed.

5. Not Run
==========

``signoff run --release`` was not run at 150 MHz: the release bar admits
nothing open, and the host run stays open while the bench is locked.
