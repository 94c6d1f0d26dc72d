..
   ===========================================================================
   top_routing.rst : scan, trees and routing of the top
   ===========================================================================

====================================
Runs T3 to T8: Routing of the Top
====================================

1. Scan and Trees
=================

The top's 5,003 scan flops are swapped at global placement and stitched by
place after the first placement. The synchronizers (eight flops) and the
four partition reset registers stay plain. Chains 0 to 19 pass through the
partitions as the RTL wires them. The top's chains are given in the
following table.

=====  ========  ======
Chain  Clock     Flops
=====  ========  ======
20     clk       615
21     clk       616
22     clk       615
23     clk       616
24     clk       615
25     clk       616
26     clk       615
27     clk       616
28     cfg_clk   79
=====  ========  ======

The core clock tree has 4,936 sinks, the four partition clock pins among
them, and takes each partition's insertion delay (about 1.1 ns at the slow
corner) from its timing view. Its latency at the slow corner is about 5 ns,
because the clock enters at the control corner and the far partition stands
4.5 mm away. The cfg_clk tree has 83 sinks.

2. Global Route at the Corner
=============================

Run T3 stopped in global route with a 450 um spine. The router reported
overflow over most of the corner of the L:

::

    [WARNING GRT-1285] 5708 nets must cross the edge of the area from
    (0.0, 0.0) to (1497.6, 1764.0) um, but at these settings the router
    counts 2289 tracks across it

A count of the nets that cross a line through the long spine at x = 2000 um
gave 2,411, against about 870 that the design needs there. Synthesis leaves
the gates without their module's name, so only registers joined the
placement regions, and the placer spread the register file's read
multiplexer and part of the junction's logic along the long spine. Every
seed and read-back bit then crossed the corner twice.

Gates now join the region of the nearest register that they feed, up to 60%
of the region's area, before the first placement (run T4). The count at
x = 2000 um fell to 1,436 and the overflow to less than half, but the corner
still overflowed, with 98,987 in the last report at lower layer
adjustments. The spine was then widened from 450 to 600 um, the knob that
the plan leaves to the global-route congestion map. The die grew from
4,618.56 x 3,345.30 um to 4,768.32 x 3,345.30 um, since the short arm sets
the height. Global route then finished (run T5).

=====================================  =========  =========  =========
Figure                                 T3         T4         T5
=====================================  =========  =========  =========
Spine width (um)                       450        450        600
Nets across x = 2000 um                2,411      1,436      --
Global-route congestion, last report   345,663    98,987     366
Global route                           stopped    stopped    finished
=====================================  =========  =========  =========

3. Timing after Routing
=======================

Run T5 was the first detailed route. The router left two cut-spacing
violations where a via stood next to the notch's obstruction, which covers
the cut layers too, so cells now keep 2 um from the notch. The repair of
antennas on global routes found 194 violations and changed nothing, while
on the detailed routes it cleared them, so the route stage repairs
antennas after detailed routing, in rounds, with diodes beside the
partitions' pins added again after each change.

Extracted, T5 missed setup by 1.13 ns on the recovery of the partitions'
spine registers. The core reset reached its 4,896 reset pins through a
chain of 30 buffers, which repair had built by itself. The resets and the
scan enable now get a tree of buffers by place (four levels for the core
reset), kept from resizing, and the route stage repairs slew, capacitance,
setup and hold once more on extracted wires.

Run T6 was sign-off without the decks. It failed on:

::

    FAIL  structure  drivers: 5 nets with drivers that can fight ...:
                     scan_out[20], scan_out[21], scan_out[22], ...
    FAIL  antenna    net10411 on Metal3 at u_slice0/error_q[50]
                     (ratio 309.73, at most 200.00)
    FAIL  slack      setup/func/slow_1p08V_125C: -0.46258 ns,
                     u_spine1.host_ack$_DFF_PP0_/Q to u_reg_file.core_rdata[5]
    FAIL  electrical 137 pins over the capacitance limit at the slow corner

Repair had split the tie net of scan outputs 20 to 24 behind a buffer, and
the stitching did not see the tie there, so those ports lost their buffer
and left the old net under the port's name. The stitching now follows a
tied output back through buffers. A hold buffer placed after routing stood
in front of a partition pin without a diode. Sign-off times the slow corner
with 12% more capacitance than the flow's extraction, hence a margin of 20%
on slew and capacitance and 0.25 ns on setup in the last repair.

Run T7 (slack, electrical, clocks, structure and antenna only) still missed
recovery by 33 ps: the tree's upper buffers sat at the centres of their
groups, which in the L fall over a partition, and area sizing had shrunk
the leaves to sg13g2_buf_1. The buffers now stand at the sink nearest each
group's centre and are kept from resizing. The reset input's delay also
counted from the registers' mean clock arrival (about 6 ns), which left
1.2 ns of the one-period bound for the wire from the pin. It now counts
from the clock's edge.

=======================================  ==========  ==========  ==========
Figure                                   T5          T6          T7
=======================================  ==========  ==========  ==========
Setup WNS, slow (ns)                     -1.13 (1)   -0.463      -0.033
Setup TNS, slow (ns)                     --          -2.53       -0.72
Hold WNS, worst corner (ns)              +0.07 (1)   +0.070      +0.069
Pins over the slew or capacitance limit  --          172         0
Antenna violations                       804 (2)     1           1
Router violations                        2           0           0
=======================================  ==========  ==========  ==========

(1) The flow's own extraction at nominal RC. (2) Before repair.

4. Whole Sign-off
=================

The sign-off runs of the layout with these fixes, T8 to T12, are given in
``signoff_top.rst``.
