..
   ===========================================================================
   release13.rst : spares, revision byte and metal-only ECO, release 1.3
   ===========================================================================

=====================================================================
Runs N1 to N7, V1 to V4 and F11 to F13: Spare Cells and Release 1.3
=====================================================================

1. Cause
========

Release 1.2 was signed off, but as a block for tape-out it had three faults
(design review E8 to E10). Its seed change stood as a patch over release
1.1's sources with 324 inverters on the routed top that only complemented
old flops. ``ID`` read 0x544C_4301 in every release, and synthesis folded the
constant into the read logic. No spare cell was held, so any later change of
logic would add cells and change the device layers.

2. Fix
======

- The seed change is folded into ``rtl/``, the model, the bench and the
  cases; both levels are laid out anew.
- ``ID[7:0]`` is the revision (0x02), from a tie-high and a tie-low cell per
  bit that synthesis and the flow hold (specification, Section 17.1).
- Spare groups in both levels (``flow/lib/spares.tcl``), placed after global
  placement over the planned areas' registers, held from repair and held in
  place after legalization (Section 17.2).
- A metal-only ECO stage (``flow/tlc/eco_metal.tcl``) and its rehearsal
  (``eco/rehearsal.patch``, ``signoff/tlc_rehearsal.toml``).

3. Runs
=======

N1 placed and routed the partition with 16 spare groups. The routed
utilization rose from 51.58% to 51.92% (2,264 um2 of spares and a little
more repair), under the specification's 52%. N2 signed it off: SIGNOFF PASS,
setup +1.049 ns, hold +0.081 ns.

N3 was the first top with spares (48 corner groups of 8 inverters, 64 along
the paths, 6 by the register port): setup +0.216 ns, hold +0.073 ns at
sign-off (slack and electrical checks). A review of the plan given only the
requirements and the plan then found that the corner's 384 inverters were
counted, not placed against the change they must carry (finding E11). The
project's capacity check, which runs release 1.2's 162 seed bits through
the ECO stage's choice of spares on the routed top, showed it::

    FAIL: u_reg_file.g_seed[0].seed_c_reg[16] finds 0 free spare inverters within 100 um
    spare capacity check: FAIL, 12 registers short

N4 gave the corner groups 12 inverters. The capacity check passed, but setup
fell to -0.107 ns. N5 kept 8 per corner group and added 23 groups of
inverters alone over the seed registers (radius 60 um): capacity passed
(324 of 1,128 inverters, farthest 88.2 um), and setup read -0.018 ns on the
path from ``u_spine3.replica_i[42]`` to ``u_arm_long.sum_i[57]``, 2.9 mm
along the long arm::

    u_spine3.replica_i[42]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)    0.4737    3.1342
    rebuffer7913/X (sg13g2_buf_1)                            0.3870    3.5212   slew 0.3466
    load_slew16948/X (sg13g2_buf_4)                          0.5136    4.0348   215.6 fF
    ...
    u_arm_long.sum_i[57]$_DFF_PP0_/D                                   9.2859   slack -0.018

The drive-1 buffer that starts the wire was left by the route ECO's weak-
driver rule, which took only edges over 0.60 ns on the flow's extraction,
while sign-off reads such edges about 1.3 times slower. N6 lowered the rule
to 0.25 ns: 13 weak drivers on paths within 0.5 ns were upsized, and setup
read +0.239 ns, hold +0.059 ns. N7 was N6's whole sign-off: every check but
the record passed, whose figures were still release 1.2's; the figures were
written with ``--record``.

V1 ran the metal-only stage with the rehearsal's first patch (``CODE_DELAY``
reset 13): 2 spares, 6 nets, no cell changed. CI then showed that a reset
delay of 13 moved every case and bench run that rests on the reset delay,
so V2 took 8 instead, which acts as 12: bit 2 of ``CODE_DELAY`` changes,
and the stage takes ``spare_seeds_19_inv_1_5`` and ``_6`` (22.8 and 23.3 um
away) and moves revision bit 0 to its tie-high cell. The stage was seen to
stop with a 5 um reach (the line is F11's)::

    FLOW STOP: register u_reg_file.code_delay[2] needs 2 spare sg13g2_inv_1 within 5 um, and 0 are free there

V3 signed the changed top off against release 1.3's routed top, base layers
frozen. Every check passed but the goals::

    FAIL  goals        7 of 8 items passed
            fail cells_removed: 1 (at most 0)

The frozen table itself read 0 changes in placement and base layers. The
cell counted as removed was the old revision source of bit 0, which the stage
had left with no net on its output (``.L_LO()`` in the final netlist). The
two tie cells of a bit now exchange nets, so the old source keeps an open
net, as the unused one had; V4 (frozen, goals and equivalence alone) then
read 0 cells added, removed, resized and moved and 19 nets rerouted, of a
ceiling of 35.

F11 was one ``make signoff`` from a clean checkout of 8f55b56 in 82
minutes: 21 of 21 steps passed, with SIGNOFF PASS for ``tlc_slice`` (30
checks), ``tlc`` (31 checks, the kit's whole DRC deck) and the rehearsal
``tlc_rehearsal`` (32 checks, frozen table and goals included), and the
layouts of both levels equal, byte for byte, to those of N1 and N7. While
it ran, the partition's mutant draw was read again: survivor 29 showed a gap
in the bench (``runs/mutants.rst``, M3), which commit 99ccdfa closes with a
check in the ``bist`` run. F12 ran ``signoff run --release`` at both levels
at 99ccdfa on F11's build, so that the release's own bench is judged on the
same layouts, and F13 built the hand-off views on the same build.

4. Results
==========

The figures of release 1.2 (F8) and of release 1.3 are given in the
following table, the latter from F11, whose layouts equal N2's, N7's and V4's.

==========================================  ==================  ==================
Figure                                      Release 1.2 (F8)    Release 1.3
==========================================  ==================  ==================
partition setup / hold (ns)                 +1.146 / +0.086     +1.049 / +0.081
top setup / hold (ns)                       +0.397 / +0.075     +0.239 / +0.059
flat setup slow / hold fast (ns)            +0.397 / +0.075     +0.239 / +0.044
latest clk register slow / fast (ns)        2.603 / 1.217       2.707 / 1.255
clock edge, worst (ns)                      0.171               0.225
data edge at the top (ns)                   0.619               0.700
partition utilization                       51.58%              51.92%
top cells placed (spares)                   --                  32,969 (2,331)
partition cells placed (spares)             --                  22,390 (176)
power on the workload (mW)                  261.1               264.2
IR drop top / partition                     0.123% / 0.030%     0.132% / 0.040%
rehearsal: cells added, nets rerouted       (324, 718)          0, 19
==========================================  ==================  ==================

The hold margin at the fast corner fell by 31 ps flat and the data edge rose
by 81 ps, both within their limits; the new placement around the spares is
the cause, and neither was taken further.

5. Report excerpts
==================

The last lines of F11's steps and of F12's runs are these::

    F11  SIGNOFF PASS tlc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    F11  SIGNOFF PASS tlc: 31 passed; not applicable: frozen, rebuilt, faults
    F11  PASS  frozen       7 of 7 items passed        (tlc_rehearsal)
    F11  PASS  goals        8 of 8 items passed        (tlc_rehearsal)
    F11  SIGNOFF PASS tlc_rehearsal: 32 passed; not applicable: rebuilt, faults
    F11  signoff: 21 passed, 0 failed
    F12  SIGNOFF PASS tlc_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
    F12  SIGNOFF PASS tlc: 31 passed; not applicable: frozen, rebuilt, faults                 (--release)
    F13  TIMING PASS: 6 runs; SCAN PASS: 29 chains, 19,095 flops; manifest of 4c234ec, clean

F13's first hand-off at 99ccdfa rewrote the generated scan chain table,
whose top chains start and end at other flops in the new placement, so the
manifest named a dirty tree. The table was committed (4c234ec, documents
only) and the hand-off made again there.

6. Not checked
==============

The rehearsal's changed netlist was not shifted in the own scan simulation;
its chains are those of the base, whose netlist was. No spare gate,
multiplexer, buffer or flop was used by a change.
