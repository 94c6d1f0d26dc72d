..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

================================
anabranch-tlc: Integration Notes
================================

1. Hand-off Views
=================

1.1 Views
---------

The block is handed to chip integration as the top, ``tlc``, with four
instances of the hardened partition ``tlc_slice`` inside. Both levels of
release 1.6 are new layouts, closed at 6.666 ns for two speed grades
(Section 9), with the spare cells planned in release 1.3 (Section 8).
``make handoff``
builds the views from the routed layouts and the sign-off runs as it finds
them, checks them and collects them in ``build/handoff/``, one folder a level.
It reruns no placement or routing, and it stops if an input is missing or
older than the layout it is made from, or if a sign-off netlist is not that of
the routed database. The views are listed in the following table.

=================  =========  ===============================================  ===============  =================
View               Level      File                                             Corners          Modes
=================  =========  ===============================================  ===============  =================
Layout (GDS)       tlc        ``tlc/tlc.gds``                                  \-               \-
Abstract (LEF)     tlc        ``tlc/tlc.lef``                                  \-               \-
Timing (Liberty)   tlc        ``tlc/tlc_<corner>.lib``                         slow, typ, fast  func
Netlist            tlc        ``tlc/tlc.v``                                    \-               \-
Parasitics (SPEF)  tlc        ``tlc/tlc_<corner>.spef``                        slow, fast       \-
Constraints (SDC)  tlc        ``tlc/tlc_<mode>_<corner>.sdc``                  slow, fast       func, shift, bist
Constraints (SDC)  tlc        ``tlc/tlc_150_<mode>_<corner>.sdc``              slow, fast       func, shift, bist
Layout (GDS)       tlc_slice  ``tlc_slice/tlc_slice.gds``                      \-               \-
Abstract (LEF)     tlc_slice  ``tlc_slice/tlc_slice.lef``                      \-               \-
Timing (Liberty)   tlc_slice  ``tlc_slice/tlc_slice_<corner>.lib``             slow, typ, fast  func
Netlist            tlc_slice  ``tlc_slice/tlc_slice.v``                        \-               \-
Parasitics (SPEF)  tlc_slice  ``tlc_slice/tlc_slice_<corner>.spef``            slow, fast       \-
Constraints (SDC)  tlc_slice  ``tlc_slice/tlc_slice_<mode>_<corner>.sdc``      slow, fast       func, shift, bist
Constraints (SDC)  tlc_slice  ``tlc_slice/tlc_slice_150_<mode>_<corner>.sdc``  slow, fast       func, shift, bist
Flat timing        both       ``timing/``                                      slow, fast       func, shift, bist
Flat timing        both       ``timing_150/``                                  slow, fast       func, shift, bist
Scan chains        both       ``scan_chains.rst``                              \-               \-
=================  =========  ===============================================  ===============  =================

The constraints and flat timing come once for each speed grade, those of the
150 MHz grade with ``150`` in their names (Section 9). The other views serve
both grades. ``MANIFEST.txt`` gives every file with its level, kind, corner,
mode and grade, the commit that it was built from, with ``-dirty`` appended
where the work tree had changes, and its SHA-256 digest. The corners are those of the following table.

======  ==========================  =====================
Corner  Cells                       SRAM
======  ==========================  =====================
slow    ``slow_1p08V_125C``         ``slow_1p08V_125C``
typ     ``typ_1p20V_25C``           ``typ_1p20V_25C``
fast    ``fast_1p32V_m40C``         ``fast_1p32V_m55C``
======  ==========================  =====================

The top's timing views are written from the routed top with the sign-off
parasitics, and hold the partitions through their own timing views. The
partition's views are timed on sign-off's extraction of the routed
partition, and agree with flat timing of both levels within 0.001 ns in every
port group at slow and fast at both grades (run F21), against the specification's 0.02 ns
(section 14.4; the project's view check in ``make signoff``). Each
corner is written in a session of its own, because with several corners loaded
the fast view takes the slow corner's delays. The views of both levels are
written in functional mode and without the boundary drivers, so that the chip
counts its own drivers once. A view whose supply voltage or clock minimum
periods are out of corner order fails the hand-off.

The top's abstract blocks every layer from Metal1 to TopMetal2 over the whole
die, the notch included. Its signal pins lie on the die edges and on the two
edges of the notch, on the layers given in the following table.

=======================  ==================  ====
Edge                     Layers              Pins
=======================  ==================  ====
left                     Metal3, Metal5      148
right                    Metal3, Metal5      193
notch, vertical edge     Metal3, Metal5      97
notch, horizontal edge   Metal2, Metal4      96
=======================  ==================  ====

The supplies ``VDD`` and ``VSS`` are pins on the TopMetal2 lines of the grid,
65 and 66 lines across both arms, and lie within the TopMetal2 blockage. The
hand-off checks every pin of the abstract against the routed database, with
the count of supply lines, and fails on a pin that is missing, on another
layer or away from an edge.

1.2 Constraints
---------------

The constraints are handed off per level, mode and corner. Each file is
written from the final timing session of its level (netlist, parasitics and
the mode's constraints after the clock tree, with propagated clocks), so that
clocks, case analysis, port delays, exceptions and design rules are all in it
and no other file is sourced. The port delays count from the mean clock arrival at
the registers, which the file names as a reference pin. The register nearest
that mean differs between corners, so each corner has its own file. At the
fast corner a file of the slow corner moved the top's setup slack by 27 ps.

A fresh session reads each file with the netlist and parasitics of its level.
It must give the same setup and hold slack as the original constraints within
1 ps, time the same number of endpoints, and give the same slew, load and
fanout slack. A file that sources another file or names a path under
``/opt`` fails.

1.3 Port budgets of the top
---------------------------

The budgets of the top's ports are given in the following table. Those of the
functional ports are set in anabranch-tlc Transmit-Leakage Canceller:
Interface, Section 1, and hold in every mode.
Scan ports get 40% of their chain's clock period on each side, P being 7.5 ns
for ``clk`` (6.666 ns at 150 MHz) and 20 ns for ``cfg_clk`` in func and bist,
and 50 ns for both in shift.

=================================  =========  ===========  ============  ========
Ports                              Direction  Clock        Max (ns)      Min (ns)
=================================  =========  ===========  ============  ========
``raw_valid``, ``raw_i``,          in         ``clk``      3.0           0.0
``raw_q``
``clean_valid``, ``clean_i``,      out        ``clk``      3.75          0.0
``clean_q``
``frame_start``,                   in         ``clk``      3.4           0.0
``frame_profile``
``reg_req``, ``reg_write``,        in         ``cfg_clk``  9.0           0.0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``         out        ``cfg_clk``  9.0           0.0
``scan_in[0]`` to ``scan_in[27]``  in, out    ``clk``      0.40 P        0.0
and their ``scan_out``
``scan_in[28]``,                   in, out    ``cfg_clk``  0.40 P        0.0
``scan_out[28]``
=================================  =========  ===========  ============  ========

``rst_n`` and ``cfg_rst_n`` enter two-flop synchronizers. Each is bounded by
one period of its own clock from the clock's edge, independent of the tree, and
has no hold check. ``test_mode`` and ``scan_en`` are held by case analysis in
each mode and carry no delay. Every input is driven by ``sg13g2_buf_4`` and
every output carries 10 fF.

1.4 Port budgets of the partition
---------------------------------

Both sides of every partition port hold a register at the pin, so the period
is split by a fixed share. The top keeps 40% of it, for its spine register's
clock-to-output, the wire to the pin and the difference between the two trees,
and the partition keeps 60%. ``rst_n`` keeps 25% outside and 75% inside,
because inside it reaches the macros' pins through the engine registers'
clears. The delays count from the mean clock arrival at
the partition's registers, so the partition's insertion delay cancels. The
budgets are given by interface in the following table, with P the mode's
period (7.5 ns in func and bist, 6.666 ns at 150 MHz, 50 ns in shift).

==================================================  =========  ========  ========
Ports                                               Direction  Max (ns)  Min (ns)
==================================================  =========  ========  ========
``rst_n``                                           in         0.25 P    0.10
``code_*``                                          in         0.40 P    0.10
``error_i``, ``error_q``                            in         0.40 P    0.10
``ctrl_*``                                          in         0.40 P    0.10
``host_req``, ``host_write``, ``host_lane``,        in         0.40 P    0.10
``host_addr``, ``host_wdata``
``bist_*`` but ``bist_fail``                        in         0.40 P    0.10
``scan_in``                                         in         0.40 P    0.10
``replica_i``, ``replica_q``                        out        0.40 P    0.00
``host_ack``, ``host_rdata``                        out        0.40 P    0.00
``bist_fail``                                       out        0.40 P    0.00
``scan_out``                                        out        0.40 P    0.00
==================================================  =========  ========  ========

The maximum is 3.0 ns in func and bist (2.666 ns at 150 MHz) and 20 ns in
shift, and for ``rst_n`` 1.875 ns (1.667 ns at 150 MHz). The minimum
delays set the hold windows. The top must not change an input earlier than
0.10 ns after the partition's mean clock arrival, and each output must stay
valid until that arrival. ``test_mode`` and ``scan_en`` are held by
case analysis. The partition's own constraints drive every input with
``sg13g2_buf_4`` and load each output with the largest load that the top's
layout puts on its group: 30 fF on the replicas, 20 fF on the host and BIST
outputs and 75 fF on ``scan_out``, with output edges under 0.25 ns. The
layout puts a buffer on every port but ``test_mode`` and ``scan_en``, and the
``clk`` pin drives one buffer beside it, so the pin's load is that buffer's
input.

2. Bring-up Sequence
====================

After both resets have been released, software should:

1. run BIST once (``BIST_CONTROL.start``) and check ``BIST_STATUS``,
2. keep the reset seeds, whose four codes are unrelated (specification,
   Section 3.4), or write other distinct seeds (``SEED_*``),
3. write the stored taps of the profiles in use through ``TAP_ADDR`` and
   ``TAP_DATA``, or leave them at zero after BIST and let adaptation learn,
4. write ``CODE_DELAY``, ``FRAME_LENGTH`` and ``TX_ENABLE``,
5. write ``CONTROL`` with ``adapt`` and ``mu_shift``.

Frames then start with ``frame_start`` and ``frame_profile``. Frames must be
at least ``CODE_DELAY - 11 + 32`` cycles apart, or the later one is ignored.
Tap access is refused while adaptation runs, so software clears
``CONTROL.adapt`` before reading or writing taps.

3. Memory BIST Map
==================

``BIST_STATUS.fail`` holds one bit per macro. Bit ``4t + m`` belongs to the
macro in the following instance, for partition ``t`` (transmitter ``t``) and
lane ``m`` (receivers ``2m`` and ``2m + 1``)::

    u_slice<t>/u_lane<m>/u_ram/u_macro

The partition places lane 0 front left, lane 3 front right, lane 1 rear left
and lane 2 rear right, with the pin edge at the front. A run lasts 5,146
cycles and overwrites every stored profile.

4. Scan Map
===========

Scan shift runs at 20 MHz with ``test_mode`` and ``scan_en`` high. The top
has 29 chains, summarized in the following table. Each chain is given with
its ports, clock, length and first and last flop in anabranch-tlc: Scan
Chains, which the hand-off traces in the routed top and partition and checks
against the lengths that the layout flow reported.

==========  =======  ============================  ==========
Ports       Clock    Chain                         Flops
==========  =======  ============================  ==========
``5t + c``  clk      partition ``t``, chain ``c``  704 or 705
20 to 27    clk      top core-domain flops         615 or 616
28          cfg_clk  top register-port flops       79
==========  =======  ============================  ==========

Partition chains are stitched inside the hardened netlist and are identical in
every instance, and the top adds no flop to them. Each begins at the flop
nearest its ``scan_in`` pin and ends at the flop nearest its ``scan_out``
pin, a port or replica-tree register beside the pin edge, so its output
leaves the partition from beside the pin. Synchronizer flops and the
partitions' reset spine registers are in no chain. The macro clocks are gated
off while ``test_mode`` is high, so shifting leaves every stored word
unchanged.

5. Clocks and Resets
====================

``clk`` and ``cfg_clk`` are asynchronous. Both resets are asserted and
released on their own clock through two-flop synchronizers, so each clock
must run while its reset is low, for at least 4 cycles. The only crossings
are those of the register port (see the specification, Section 12).

``clk`` is distributed as the specification plans it (section 14.1): a
buffered trunk from the pin to a root in front of ``u_slice2``, an H of
equal wire length to the four partition ``clk`` pins, and a second tree from
the root for the top's registers, balanced to the partitions' insertion
delay. The insertion delay of each clock from its pin to the registers,
measured flat on the final layouts of both levels of release 1.6 (run F21,
the project's clock-tree check), is given in the following table. Figures
are late arrivals with the constraints' 5% derate, in ns, and skew is the
spread over the set. The tree is the same at both grades.

=======================  =====  ===========  ===========  ===========  ===========
Set                      Pins   Slow mean    Slow skew    Fast mean    Fast skew
=======================  =====  ===========  ===========  ===========  ===========
``clk``, top registers   5048   2.649        0.191        1.205        0.135
``clk``, partitions      14208  2.559-2.599  0.249 each   1.168-1.199  0.145 each
``clk``, every register  19256  2.598        0.305        1.188        0.176
``clk``, SRAM clocks     64     2.505        0.155        1.165        0.124
``cfg_clk``              89     0.891        0.040        0.412        0.021
=======================  =====  ===========  ===========  ===========  ===========

The top's registers include its 118 spare flops, which sit on the trees
from the start. The latest ``clk`` register lies 2.746 ns after the pin at
slow and 1.288 ns at fast, within the specification's bound of 3.0 and 1.4
ns. The partition alone has an insertion delay of 1.269 ns at slow and
0.551 ns at fast from its ``clk`` pin, with 0.249 and 0.145 ns of skew, so
the top reaches the partitions' ``clk`` pins about 1.29 to 1.33 ns after
its own ``clk`` pin at slow and 0.62 to 0.65 ns at fast. The clock edge is
at most 0.226 ns at every pin of both trees at every corner, against the
0.26 ns limit of the 150 MHz grade (run F21, the project's clock slew
check).

6. Power and Supplies
=====================

The power on the sustained workload of the testbench at the typical corner
(run F21 of release 1.6, sign-off's power check on the kit's Liberty
revision 0.1.4, switching activity from the simulation of each level at the
grade's period) is given in the following table.

==============================  ==========  ==========  ================================
Level                           133.33 MHz  150 MHz     Note
==============================  ==========  ==========  ================================
``tlc_slice``, one instance     44.5 mW     50.1 mW     the SRAMs included
``tlc``, the top's own cells    89.5 mW     100.6 mW    the clock tree included
``tlc``, with four partitions   267.7 mW    300.9 mW    the partitions by their own runs
==============================  ==========  ==========  ================================

At 150 MHz the power grows with the clock, by 12.4%.

The top's figure for the partitions rests on their own runs, whose activity
comes from the partition's testbench rather than from the top's, so it is an
estimate. The supplies are ``VDD`` (1.2 V) and ``VSS``, on 65 and 66
TopMetal2 lines of the top's grid, which chip assembly joins to its own
grid or bumps. The static drop was fed over every one of those lines, not
from bumps: 0.109% of the supply at the top and 0.028% in a partition at
133.33 MHz, 0.123% and 0.031% at 150 MHz, against shares of 1.5% each.

7. Fill and Density
===================

Neither level carries metal or active fill, and the kit's density rules were
not run. The block keeps every cell row filled with plain filler cells, and
fill and the density check are left to chip assembly, which fills the whole
die at once. The kit's other DRC rules pass on both levels (run F21, without
the extra rules), and the whole deck with its extra rules passes on the GDS of
both levels (run F22).

8. Revisions and Spare Cells
============================

8.1 Revision
------------

``ID`` reads 0x544C43 in its upper bits and the layout's revision in bits
[7:0]. The revision of each release is given in the following table.

=========  ===========  ========  ================================================
Release    Commit       Revision  Told apart by
=========  ===========  ========  ================================================
1.0, 1.1   ff36d7a,     0x01      seed registers reset to ``t + 1``
           4bfa74d
1.2        0812775      0x01      seed registers reset a fifth of a period apart
1.3        99ccdfa      0x02      ``ID``
1.4        e658ef8      0x02      not by ``ID``: the same RTL in a new layout
1.5        d4c0c23      0x02      not by ``ID``: release 1.4's layout, new bench
1.6        --           0x02      not by ``ID``: a new layout with RTL changes
=========  ===========  ========  ================================================

Every revision bit has a tie-high and a tie-low cell beside the register
file (``u_reg_file.u_revision.bit_source[b].u_high`` and ``.u_low``), so a
later revision is set by a change of metal and via layers alone
(specification, Section 17.1).

8.2 Spare cells
---------------

Both levels hold groups of spare cells for changes after tape-out, placed
before routing, with inputs tied low by the group's own tie cells and
outputs open (specification, Section 17.2). Cells are named
``spare_<area>_<group>_<kind>_<n>``, ties ``spare_<area>_<group>_tie_<n>``.
The groups are given in the following table.

==========  =============  ======  ===========================================  =====
Level       Area           Groups  Cells of a group                             Bound
==========  =============  ======  ===========================================  =====
tlc         ``corner``     49      8 ``sg13g2_inv_1``, 2 ``sg13g2_nand2_1``,    60 um
                                   2 ``sg13g2_nor2_1``, ``sg13g2_mux2_1``,
                                   ``sg13g2_buf_8``, ``sg13g2_dfrbpq_1``
                                   on ``clk``, 3 ``sg13g2_tielo``
tlc         ``seeds``      23      8 ``sg13g2_inv_1``, 1 ``sg13g2_tielo``       70 um
tlc         ``path``       66      as ``corner``                                110 um
tlc         ``port``       5       as ``corner``, the flop on ``cfg_clk``       110 um
tlc_slice   ``engine``     13      4 ``sg13g2_inv_1``, one each of NAND2,       210 um
                                   NOR2, MUX2, BUF8 and the flop on ``clk``,
                                   2 ``sg13g2_tielo``
==========  =============  ======  ===========================================  =====

Bound is the farthest that any register of the area lies from the centre of
its nearest group on the routed layout (own check). The spare flops are in
no scan chain. The groups of the top are shown in the following picture, in
green, and those of the partition in ``doc/layout.rst``.

.. image:: images/tlc_spares.png
   :alt: Spare groups of the routed top


9. Speed Grades
===============

9.1 Grades and constraints
--------------------------

Release 1.6, as releases 1.4 and 1.5, is one layout that serves two speed grades,
133.33 MHz and 150 MHz (specification, Section 18). The views, netlists, parasitics and GDS
are the same for both. Each grade has its own constraints and flat timing in
the hand-off: ``tlc/tlc_<mode>_<corner>.sdc`` and ``timing/`` for
133.33 MHz, ``tlc/tlc_150_<mode>_<corner>.sdc`` and ``timing_150/`` for
150 MHz, and the partition's files alike. The 150 MHz files run ``clk`` at
6.666 ns in func and bist and keep every other clock, budget and margin,
with the transition limits of the grade (0.26 ns on clocks, 0.66 ns on the
top's data).

9.2 What the chip must time at 150 MHz
--------------------------------------

The port budgets keep their values in ns at both grades, so the outside
keeps its share of every boundary and the block takes the whole 0.834 ns of
the shorter period. The shares are given in the following table, counted
from the mean clock arrival at the block's registers.

================================  ====================  ====================
Boundary, outside and inside      133.33 MHz            150 MHz
================================  ====================  ====================
Front end to ``raw_*``            3.0 ns, 4.5 ns        3.0 ns, 3.666 ns
``clean_*`` to the correlator     3.75 ns, 3.75 ns      3.75 ns, 2.916 ns
``frame_*`` inputs                3.4 ns, 4.1 ns        3.4 ns, 3.266 ns
Register port on ``cfg_clk``      9.0 ns, 11.0 ns       9.0 ns, 11.0 ns
Scan ports in func and bist       3.0 ns each side      2.666 ns each side
================================  ====================  ====================

The chip must time these boundaries, its clock tree to the block's ``clk``
pin and its own paths around the block at 6.666 ns with the 150 MHz
constraints. The block's insertion delay is the same at both grades: the
latest ``clk`` register lies 2.75 ns after the pin at slow and 1.29 ns at
fast (Section 5). Scan shift stays at 20 MHz, and the memory BIST runs
5,146 cycles at the core clock, 34.3 us at 150 MHz.

The testbench runs ``cfg_clk`` 500 ppm off 20 ns, so that its edges meet
every phase of ``clk`` at both grades, and times every register-port check
from the crossing's own edges (interface document, Section 2.3). A
chip-level test of the register port should likewise sweep the phase of
``cfg_clk`` rather than rely on a fixed one.
