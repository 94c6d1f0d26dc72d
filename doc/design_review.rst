..
   ===========================================================================
   design_review.rst : faults found in the plan and their tests
   ===========================================================================

===========================================
anabranch-tlc Design Review: Findings Table
===========================================

1. Scope
========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it, from three sides: ordinary operation, limits
and mode changes, and the budgets. A second reading of the plan added cases S1
to S3, and the closure of both layouts after their first sign-off added L1 to
L4. Each finding gives the failing case, its severity, the fix now carried by
the specification, and the test or run that covers it. No requirement was
eased.

2. Findings
===========

The findings are listed in the following table, in order of severity.

===  ========  ==============================================  ==========================================  ==========================================
No.  Severity  Failing case                                    Fix                                         Test or run
===  ========  ==============================================  ==========================================  ==========================================
R1   high      16 profiles need 128 x ``TAPS`` words of        ``TAPS`` limited to 6 to 8, address         bench ``profiles`` writes and reads back
               1,024 in a partition; at 10 taps profile 13     ``{profile, slot}``, ``tlc_slice`` fails    profiles; elaboration with ``TAPS`` = 9
               wraps onto profiles 0 and 1                     elaboration above 8                         fails
R2   high      a stored +32,767 rounds to 512, which is        tap sum saturated to -32,736 to +32,735,    bench ``host`` and ``saturation`` write
               -512 in 10 bits, and the tap then locks         working tap clamped to -511 to +511 on      0x7FFF and 0x8000; model self-test
                                                               every load
R3   high      an extra spine stage for the far partition      exactly one spine register each way for     bench ``workload`` with a distinct
               makes its error path 6 cycles and its replica   every partition                             coupling per transmitter; own latency
               a cycle late in the arm sum                                                                 test measures 5 cycles per partition
R4   medium    a profile switch at ``frame_start`` cancels     taps loaded in tap order as the first new   bench ``profiles`` with alternating
               samples with a mix of two profiles and writes   chip reaches each position, write-backs     profiles on back-to-back frames
               their errors into the new one                   suppressed, profile carried per write
R5   medium    reloading the generators at ``frame_start``     reload at ``R = F + CODE_DELAY - 11``       bench ``delay_min`` (12) and
               makes the replica early by two cycles or more                                               ``delay_max`` (255)
R6   medium    host writes during BIST, write-backs in flight  host access refused during BIST, 8-cycle    bench ``bist`` started while adapting with
               and the sweep's last read at the BIST_EN edge   hold, enables low around every BIST_EN      a tap access during it; assertion in
               break the march or the macro rule               edge                                        ``tlc_tap_ram``
R7   medium    in scan shift the macro control registers take  macro clocks gated off in test mode; core   own scan shift simulation with macro
               random values while the macro clock runs;       reset asserted on a clock edge              contents compared; bench ``resets``
               an asynchronous reset drops ``MEN`` mid-cycle                                               resets mid-adaptation, then reads back
R8   medium    the partition outline leaves no room for the    outline sized from the routed area,         floorplan check of utilization on the
               tree, repair and scan                           about 1,550 x 1,150 um                      routed layout
R9   low       four scan chains cannot hold a partition's      five chains of about 740                    own scan shift simulation, chain lengths
               3,130 flops under 800 each                                                                  reported; floorplan check
R10  low       one clock leaf for a macro and its 64 capture   macro clock pins on their own leaf, eight   sign-off electrical check, macro-path
               registers breaks the fanout limit of 8          leaves of eight capture registers           slack report
S1   high      a core reset falls mid-cycle during a write;    core reset synchronized so that it asserts  bench ``resets`` resets mid-adaptation
               ``B_ADDR`` and ``B_DIN`` clear while ``MEN``    and releases on a clock edge for every      and reads back an unused profile; the
               and ``WEN`` stay active, so word 0 is written   core register                               sign-off recovery and removal checks
S2   high      with ``raw_valid`` low the error is             an invalid sample gives a zero error and    bench ``valid_gaps`` (2,000 invalid
               ``0 - replica`` and drives every tap to zero;   holds the mean; an inactive chip gives no   cycles, a disabled transmitter, a short
               inactive chips have no rule                     update                                      frame length)
S3   medium    host access and a profile load both need port   the load has priority on port B from its    bench ``host`` with an access during a
               B; one of them is lost                          first read, the host waits unacknowledged   profile load
L1   medium    the kit's extra DRC rules never ran on the      the whole deck in the top's configuration,  run D1 on F1's GDS (no marker, 35 min);
               assembled top, and no DRC waiver is allowed on  with the time-out raised                    release run F2
               IHP
L2   medium    spine nets driven by drive-1 buffers over a     0.30 ns clock and 0.75 ns data limits;      runs T16 to T39; own clock-slew check;
               millimetre with 1.4 ns edges, a 0.62 ns clock   repeaters, registers and port buffers at    sign-off electrical checks of F2
               edge at the tree's root, and no transition      their pins, ties at their loads, ECO by
               limit                                           sizing
L3   medium    flat, u_slice0's port registers are clocked     clock limit met at every partition clock    own clock-tree figures of T39 and F2
               0.17 ns after its spine registers at fast,      pin; spine and port registers within 0.09   (integration notes)
               partly from a 0.32 ns edge at its clock pin     ns at fast
L4   medium    flat hold into a partition is 9 ps, since the   30 ps more hold uncertainty at the          flat timing of T39 and F2, hold at fast
               views fold the partition's clock latency into   partitions' clock pins in the top's flow
               hold arcs without the derate
===  ========  ==============================================  ==========================================  ==========================================

3. Checked and Closed
=====================

The review also recomputed these budgets and found that they close: the input
and output delays against the pin and register positions, the BIST length
(5,146 cycles against 16,000), the spine tracks, the partition pin sites, the
1.5% and 1.5% IR-drop split and the TopMetal2 connection to the turned
partitions. The SRAM read path closes with about 0.76 ns beyond the 300 ps
macro slack when the capture registers sit at the pins.
