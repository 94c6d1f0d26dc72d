..
   ===========================================================================
   eco_seeds.rst : the reset-seed ECO on the signed-off top, release 1.2
   ===========================================================================

==================================================
Runs X1 to X3 and F8 to F10: the Reset-Seed ECO
==================================================

1. Cause
========

With the reset seeds of release 1.1, every seed register of transmitter ``t``
reset to ``t + 1``. States 2 and 4 follow state 1 by one and two shifts, so
transmitters 1 and 3 sent transmitter 0's code one and two chips ahead of it.
A system that enables the transmitters before writing seeds then adapts taps
that mix the paths of transmitters 0, 1 and 3. The model shows it on a
workload of four transmitters on the reset seeds: the cleaned power falls as
far as with unrelated codes, because the three transmitters' taps form the
right replica as a group, but each of their paths ends 0.7 to 3.1 dB from
its coupling, that is as far from it as the coupling is from zero
(specification, Section 3.4).

2. Fix
======

The seed registers reset to states a fifth of each register's period apart
(specification, Section 3.4). The change is a functional ECO on the routed
top of release 1.1, which stays buildable as it was.

- Patch (``eco/reset_seeds.patch``, 11 files): the register file's reset
  values, the model's reset state, its correlation command
  (``model/code_correlation.py``) and workload command
  (``model/reset_workload.py``), the cases and the testbench checks that read
  the seeds, two new testbench runs and their cases (``reset_codes``,
  ``reset_seeds``) and five new model tests. make applies it to a copy in
  ``build/eco``.
- Synthesis of the patched RTL, register by register against the start's:
  162 of 4,930 registers with a reset change their reset value (53 of LFSR A,
  54 of B, 45 of C, 10 of S), all asynchronous, and no other register or
  name differs. The ceilings of the ECO's sign-off were set from this count
  before the ECO's layout stage was written (specification, Section 17.3).
- Layout (``flow/tlc/eco_seeds.tcl``, make target ``eco-seeds``): an
  inverter ahead of D and one after Q of each changed flop, the functional
  loads on the second, the scan path on the flop's own output; fill taken out
  within 20 um of each new cell, every other cell locked during placement,
  the wires of the changed nets destroyed and routed again incrementally,
  then the top ECO's edge and weak-driver repair on a fresh extraction, on
  the new cells' nets.

3. Runs
=======

X1 ran the repair on every net of the top, as the top's own ECO does. It
found eight edges between 0.45 and 0.48 ns that the start database had left
(under the 0.75 ns limit but over the repair's 0.45 ns share), none on the
ECO's nets, and upsized or buffered them. One of them, a flop of the long
arm's spine, moved 160 um because its larger size found no free site
nearby:

::

    ECO: u_spine3.replica_i\[33\]$_DFF_PP0_ sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, edge 0.451 ns
    [WARNING DPL-9537] On the routed layout 1 cell(s) moved over 12 rows,
    u_spine3.replica_i\[33\]$_DFF_PP0_ by 160.0 um, since no place was free nearer.

Since the start database passed sign-off, the repair was limited to the nets
of the ECO's own cells (X2). X2 then changed nothing but the 324 inverters,
and sign-off's frozen and equivalence checks alone passed on it. A review of
the ECO added guards (doc/design_review.rst, E5 and E6): the stage stops on
a changed synchronous reset, on a scan path that is not one direct pin and
on a cell outside its window, and it was seen stopping with a 5 um window.
X3 was the whole sign-off of the changed top with ``--record``. Its mutants
check could not run, because the patched cases were written again while it
ran, and that check passed on its own afterwards (section 5).

4. Figures
==========

The ECO's changes, from sign-off's frozen check and the stage's report, are
given in the following table.

===========================  ===========  =======  ====================================
Figure                       Ceiling      X3       Note
===========================  ===========  =======  ====================================
cells_added                  340          324      ``sg13g2_inv_1``, 1,763.6 um2
cells_removed                0            0
cells_resized                16           0
cells_moved                  16           0
nets_rerouted                972          718      324 new, 324 reconnected, 70 others
frozen: ports, pins, order   no change    pass
frozen: outline, placement   no change    pass     fill refilled under the same names
frozen: clock tree           no change    pass
farthest cell from register  20 um        9.12 um
===========================  ===========  =======  ====================================

The ECO touched the device layers and Metal1 of the 324 new cells, and the
routing on Metal1 to Metal5. TopMetal1 and TopMetal2 did not change. The
routed wire grew by 315 um on Metal1, 1,057 on Metal2, 3,036 on Metal3, 564
on Metal4 and 55 on Metal5, with 1,552 more vias. All 324 new cells joined
the control corner's region, at most 9.12 um from their flops.

Flat timing of both levels before (release 1.1, run F6) and after the ECO
(run X3's extraction) is given in the following table, in ns. Both read the
kit's Liberty revision 0.1.4.

=====  ======  =============  =============  ============  ============
Mode   Corner  Setup before   Setup after    Hold before   Hold after
=====  ======  =============  =============  ============  ============
func   slow    +0.397         +0.397         +0.246        +0.246
func   fast    +2.463         +2.430         +0.075        +0.075
shift  slow    +26.236        +26.236        +0.246        +0.247
shift  fast    +28.265        +28.264        +0.075        +0.075
bist   slow    +0.397         +0.397         +0.246        +0.246
bist   fast    +2.463         +2.430         +0.075        +0.075
=====  ======  =============  =============  ============  ============

The edges did not move: the worst clock edge at any pin of both trees is
0.171 ns before and after (the project's clock-slew check, limit 0.30 ns),
and the worst data edge at the top 0.619 ns at slow before (run L3) and after
(run F8), on ``clean_valid`` (sign-off, limit 0.75 ns). The new inverters'
own edges stay under the repair's share of 0.45 ns, so the repair added and
resized nothing.

The code correlation of the reset seeds, from the model's correlation
command, is given in the following table for three of the nine frame
lengths (all nine are in the specification, Section 3.4). The bound is
4.91 / sqrt(N).

======  ======  ==========================  ==========================
N       Bound   1.1: cross / sidelobe       1.2: cross / sidelobe
======  ======  ==========================  ==========================
256     0.3069  0.9961 / 0.1211 (fail)      0.1836 / 0.1523 (pass)
4,096   0.0767  0.9998 / 0.0334 (fail)      0.0442 / 0.0410 (pass)
65,535  0.0192  1.0000 / 0.0086 (fail)      0.0082 / 0.0059 (pass)
======  ======  ==========================  ==========================

5. Verification
===============

The patched testbench passes its 12 runs, among them ``reset_codes`` and
``reset_seeds``, and the release's bench passes unchanged on the release's
RTL. On the release's RTL, the two new runs fail, and so do ``workload``,
``host`` and ``resets`` on their seed reads. A seed register with one bit
changed in the patched RTL fails five runs. Coverage of the patched copy is
100% of lines and branches; its mutants were caught 28 of 30 and 19 of 20 in
control logic, with the survivors that ``runs/mutants.rst`` already
explains. Sign-off's gate-level runs passed on the patched synthesis and on
the changed layout, and its equivalence checks proved the changed layout
equal to the patched synthesis and to the patched RTL.

6. Release 1.2
==============

F8 was ``make signoff`` from a clean checkout of commit 0812775, in 49
minutes. It rebuilt the partition and release 1.1's top line for line (their
DEFs equal run F6's), applied the ECO (its DEF equals X3's), and passed its
17 steps:

::

    == slice_signoff: signoff run signoff/tlc_slice.toml
       | SIGNOFF PASS tlc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == eco_signoff: signoff run signoff/tlc_seeds.toml
       | SIGNOFF PASS tlc_seeds: 32 passed; not applicable: rebuilt, faults
    signoff: 17 passed, 0 failed

The changed top's own checks all passed on its layout: flat timing in every
mode at slow and fast (the figures of section 4), clock slew at every pin of
both trees (worst 0.171 ns against 0.30 ns) and the clock-tree figures
(latest register 2.603 ns at slow and 1.217 ns at fast, as in release 1.1),
the views against flat timing (within 0.001 ns in every port group), scan
shift through all 29 chains of the changed netlist, the four-state, BIST
fault and error-latency simulations on the patched RTL, the TopMetal2
spacing, floorplan and IR split checks (drop 0.123% at the top, 0.030% in a
partition). Sign-off gave setup +0.397 ns and hold +0.075 ns at the top, and
+1.146 ns and +0.086 ns in the partition, with power 261.1 mW at typical.

F9 ran ``signoff run --release`` at both levels on F8's build, one after
the other, in 13 minutes: SIGNOFF PASS for ``tlc_slice`` (30 checks) and for
``tlc_seeds`` (32 checks, its record check comparing within 2% of the figures
that X3 recorded).

F10 ran ``make handoff`` on F8's build from the same clean checkout: every
view of the changed top and the partition in 32 seconds, with the manifest
naming commit 0812775 on a clean work tree and the ECO:

::

    # functional ECO eco/reset_seeds.patch, sha256 2bfaf5de2895ce5dc797d67dd2f3974aa8df0ef3b2003c6ee07692cc212f6dc2, on the routed top of release 1.1
