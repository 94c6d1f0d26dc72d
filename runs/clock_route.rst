..
   ===========================================================================
   clock_route.rst : clock tree and routing runs of the partition
   ===========================================================================

=======================================
Runs C1 to R3: Partition Tree and Route
=======================================

1. Macro clock subtrees
=======================

Each macro's clock pins and its 64 read capture registers hang on a subtree
that the clock script builds by hand before the tree builder runs. A root
buffer at the macro's clock pins drives the macro's clock gate and one parent
buffer. The parent drives eight leaves, and each leaf drives eight capture
registers taken in order along the pin edge. The tree builder then balances
the four roots against the rest of the tree as sinks with their own
insertion delay. The subtree is checked after the tree and again after
routing.

Run C1 left the macro's clock net free, and the tree builder split the four
clock pins over two buffers of its own, so the macro had no leaf of its own:

::

    clknet_leaf_1__00257_: clkbuf_leaf_1__00257_ sg13g2_buf_4 X out
    clknet_leaf_1__00257_: u_lane0.u_ram.u_macro A_BIST_CLK in
    clknet_leaf_1__00257_: u_lane0.u_ram.u_macro A_CLK in

Run C2 held the macro's clock net, but the tree builder then buffered the
root's own net in lane 0 (``clkbuf_0_clk_ram0_root``), and the subtree check
failed on it. Every net of the subtree is now set dont_touch before the
tree. In C2 the macro clock pins had a slew of 0.21 to 0.23 ns at the slow
corner, because the kit's only clock gate with a test enable
(``sg13g2_slgcp_1``) drove them directly. Run C3 puts a ``sg13g2_buf_8``
behind each macro's gate, which drives the four clock pins alone.

The figures of the three runs at the slow corner, with placement parasitics,
are given in the following table.

===========================================  ========  ========  ========
Figure                                       C1        C2        C3
===========================================  ========  ========  ========
Subtree check                                fail      fail      pass
Setup WNS (ns)                               +1.217    +1.247    +1.341
Hold WNS, both corners (ns)                  +0.100    +0.100    +0.100
Macro clock pin slew (ns)                    --        0.232     0.056
Largest clock slew at a register (ns)        0.174     0.174     0.105
Skew of the capture registers of a macro     --        6-23 ps   6-23 ps
Tree skew, as the tree builder gives it      183 ps    154 ps    150 ps
===========================================  ========  ========  ========

The tree is built with a skew limit of 0.15 ns. Without it the earlier tree
spent 748 ps of skew on timing (latency 805 to 1,553 ps). The timer's spread
of the registers, derates included, is 290 ps in C3.

2. Utilization
==============

Run R1 routed the C3 database globally. Its cells came to 52.7% of the core,
over the 52% of the specification, because the floorplan had sized the core
with 10% for the tree and repair. The tree added about 900 buffers, and hold
repair about 570 cells at the tree and the global route. The floorplan's growth is now 15%, which makes the
core 1,525.92 x 1,005.48 um (die 1,549.92 x 1,035.72 um), 22.7 um higher
than before. The top's floorplan must take the new outline.

3. Scan chains after repair
===========================

The floorplan check traced scan chains through buffers and inverters alone.
On the R2 routed layout it stopped chain 2 after 652 flops and chain 4 after
549, at hold delay cells that the clock stage had put on scan links:

::

    u_lane3.u_engine.bist_din_q: hold4406 sg13g2_dlygate4sd3_1 A in
      net4343: hold4407 sg13g2_dlygate4sd3_1 A in
        net4344: rebuffer2959 sg13g2_inv_1 A in

The chains were intact. The check now follows delay cells as well, and
passes on the routed layout with 704 or 705 flops in each of the five
chains. Its routing-layer part had never run, since the placed DEF has no
wires, and failed on the first routed one. It now decodes each wire and was
seen to fail on a copy of the DEF with one net moved to TopMetal1.

4. Port buffers
===============

Sign-off run G1 failed the electrical check on 135 ports whose nets met a
register directly:

::

    FAIL  electrical   27 of 28 items passed, 79 s
            fail port_buffers: 135 ports meet logic with no buffer or pad
            between: bist_addr[0], bist_addr[1], bist_addr[2], ...

Run R3 buffers every port before the first repair (268 inputs, 266 outputs,
``test_mode`` and ``scan_en`` aside, which are held by case analysis in every
mode). The electrical check then passed (run Q1).

5. Results
==========

The routed runs at the slow corner for setup and both corners for hold are
given in the following table. R2 and R3 figures are from the router's own
extraction. Overflow counts gcell edges over their real capacity.

=================================  ========  ========  ========
Figure                             R1        R2        R3
=================================  ========  ========  ========
Growth of the floorplan            10%       15%       15%
Setup WNS (ns)                     +1.342    +1.181    +1.239
Setup TNS (ns)                     0         0         0
Hold WNS (ns)                      +0.099    +0.077    +0.083
Global route overflow              0         0         0
Tightest gcell area                78%       78%       78%
Router violations                  --        0         0
Antenna violations after route     --        0         0
Utilization                        52.7%     51.7%     51.7%
=================================  ========  ========  ========

Global route stops on overflow, so a detailed route only follows a clean
one. The adjustments are 0.65 on Metal2, 0.50 on Metal3 and 0.15 on Metal4
and Metal5. Antenna diodes go in on the global routes, and the router bridges
what is left (95 nets in R3).
