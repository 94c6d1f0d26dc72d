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
L5. The planned clock distribution and the partition's views (specification,
sections 14.1, 14.2 and 14.4) were read by a reviewer given only the
requirements and the plan, which added V1 to V11. Reading release 1.1 added E1, which release 1.2 fixes
by a functional ECO, and a reviewer given the specification, the patch and
the ECO's scripts added E2 to E7. Reading release 1.2 as a block that goes
to tape-out added E8 to E10, which release 1.3 fixes, and a reviewer given
only the requirements and the plan of release 1.3 added E11 to E18. A
reviewer given only the requirements and the plan of the 150 MHz grade
(specification, Section 18) added G1 to G6. For release 1.5 a reviewer given
the requirements and the testbenches of releases 1.4 and 1.5 added W1 to W8
on the register port's crossing checks. Each
finding gives the
failing case, its severity, the fix now carried by the specification, and the
test or run that covers it. No requirement was eased.

2. Findings
===========

The findings are listed in the following table by reading, and by severity
within each reading.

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
L4   medium    flat hold into a partition is 9 ps; the views   at first 30 ps more hold uncertainty at     flat timing of T39 and F2, then K6 and K7
               read input hold up to 0.05 ns smaller than      the partitions' clock pins; the cause was   (hold at fast 0.075 ns); own view check
               flat timing                                     the views' extraction (L5), and with views
                                                               on sign-off's extraction the uncertainty
                                                               is taken out
L5   high      flat setup misses by 69 ps (F2): the top's      planned distribution (14.1), registers at   runs K1 to K7 and the release run F6; own
               stock tree puts registers 5.5 ns after the pin  2.48 ns; chains end beside the pin edge;    clock-tree check with its bound; own view
               and paths part at about 2.6 ns; chain tails     views timed on sign-off's extraction        check
               are read capture registers 2.26 ns from the     (14.4)
               pin; views give outputs up to 0.27 ns early
V1   high      a view holds one clock-to-output arc with the   none needed: each view gives the earliest   own view check at fast, clock-out min and
               late derate, so the top reads hold 0.10 ns too  and the latest arc of every output, and     input hold within 0.003 ns (K6)
               late at fast                                    the top reads the earliest for hold (14.4)
V2   high      the cleaned-sample budget is met only if ports  the specification states that budgets       flat timing of K7: cleaned samples 1.21 ns
               count from the registers' mean clock arrival,   count from the mean arrival by a reference  setup, 0.16 ns hold at fast
               and the port OCV row assumes a capture path     register (12), whose branch shares the
                                                               tree
V3   high      the scan outputs of u_slice3 run 4 to 6 mm to   none needed: the ports keep the core        flat timing of K7: partition scan outputs
               the test pins and have no margin in func and    budget from the mean arrival (11, 12), and  0.88 ns, the top's 0.74 ns
               bist                                            the chain tails stand beside the pin edge
V4   medium    hold between a partition port register and the  hold repair in both flows with their        flat timing of K7, spine registers 0.08 ns
               facing spine register is not budgeted across    margins; the spines are clocked 0.10 to     at fast; own clock-tree figures
               branches                                        0.15 ns after the partitions' port
                                                               registers at slow
V5   medium    seven stages of 0.15 to 0.30 ns can give 3.5    stage delay restated as 0.15 to 0.20 ns     clock-tree of K7 (2.60 and 1.22 ns);
               ns, over the 3.0 ns bound                       with sign-off's resistance; the own clock-  clock-slew-negative with a 1.0 ns bound
                                                               tree check fails a register over the bound
V6   medium    14.2 takes 0.34 ohm/um while 14.3 and sign-off  14.2 gives both figures; the balance is     own clock-tree figures of K6: partitions
               read more, so groups balanced on the flow's     judged on sign-off's extraction             2.47 to 2.49 ns, the top's registers 2.50
               figure drift apart                                                                          ns at slow
V7   medium    the shared buffers sit on the top's tree only,  not taken: spine roots on the partition     flat timing of K7: arm sums 0.40 ns, spine
               so spine to partition paths part at the root    taps would save 0.05 ns there and cost as   to partition paths over 2 ns
                                                               much on the spine to corner paths, the
                                                               top's longest (14.1)
V8   low       the tap segment's buffer position is not        buffer positions given for every segment    own clock-slew check at every pin, corner
               stated, and one layout of it breaks the 0.30    (14.1)                                      and mode
               ns clock edge
V9   low       the arms are balanced only if mirrored          balance judged on the extracted layout      partition pins within 0.015 ns (K6)
               segments use the same layers
V10  low       the register groups' parting point and the      text and tables corrected (14.1, 14.2)      none, a fault of the text
               output region's feed differ between text and
               tables
V11  low       cfg_clk has no distribution, latency or edge    its tree and figures given (14.1); its      own clock-tree and clock-slew checks;
               figures                                         crossings keep the constraints' maximum     sign-off crossing and constraint checks
                                                               delays
E1   medium    with the reset seeds of release 1.1 (``t +      reset seeds a fifth of each register's      model: correlation command passes on the
               1``), transmitters 1 and 3 send transmitter     period apart (3.4), by functional ECO       new seeds and fails on the old, workload
               0's code one and two chips ahead, so taps of    (17); correlation bound 4.91 / sqrt(N)      test; patched bench ``reset_codes``,
               transmitters 0, 1 and 3 mix (tap error -0.7                                                 ``reset_seeds``, seed reads in ``host``,
               to -3.1 dB on the model's workload)                                                         ``resets``, ``workload``; sign-off of the
                                                                                                           changed top (gatesim, equiv)
E2   low       3.4 said transmitters 1 and 3 ran behind        text corrected: they ran one and two        model: 1.1 correlation peak at lag -1
               transmitter 0; the model shows them one and     chips ahead
               two chips ahead
E3   low       3.4 said the starts lie evenly and never        text corrected: a fifth of a period         none, a fault of the text
               within a fifth of a period; S's starts lie 12   rounded down, 12 or 13 shifts on S, over
               apart, under 63 / 5                             the largest relative lag of 7
E4   low       3.4 said the bound exceeds 0.31 under 256       text corrected: 0.307 or more; frames over  none, a fault of the text
               chips (0.3075 at 255), and was silent on        65,535 chips are stated as not bounded
               frames over 65,535 chips
E5   low       the reset-value reader skipped unknown flop     unknown suffixes stop the read; a changed   reader seen failing on a set-reset flop's
               kinds and took a synchronous reset to 1 as      synchronous reset value stops the ECO       name
               kept as a complement
E6   low       nothing held the new cells to the 20 um         window checked after placement; a changed   ECO stage seen stopping with a 5 um
               window, and a scan path through a buffer        flop must reach the next scan flop by one   window; farthest cell 9.12 um
               would have been inverted                        direct pin
E7   low       17.2 said the kit has no flop with a set, and   text corrected (the one set flop is a scan  none, a fault of the text
               left out that the flops keep 1.1's names and    flop); names and repair nets stated
               that repair nets count in the ceiling
E8   medium    release 1.2 holds the seed change as a patch    the change folded into ``rtl/``, model,     base bench ``reset_codes``,
               over release 1.1's RTL, and its top carries     bench and cases (16); the base layout       ``reset_seeds`` and seed reads in
               324 inverters that only complement old flops,   holds no inverter pairs                     ``host``, ``resets``, ``workload``;
               so the next base would start from the old                                                   coverage and mutants on the base RTL;
               sources                                                                                     sign-off of both levels
E9   medium    ``ID`` reads 0x544C_4301 in releases 1.0 to     revision byte in ``ID[7:0]``, a tie-high    bench ``revision`` (in ``host``) against
               1.2, so a driver tells them apart only by the   and a tie-low cell for every bit, held in   the interface's table, seen failing with
               seed registers, and a metal-only change could   the layout (17.1); revision table in the    ``+revision=03``; rehearsal bench reads
               not set a new value, since synthesis folds the  interface                                   0x03 on its layout; equiv and gatesim
               constant into the read logic                                                                of both layouts
E10  medium    the block holds no spare cells, so any change   spare groups in both levels, planned from   own spare check on both levels (seen
               of logic after tape-out adds cells and changes  the changes to carry, each register within  failing 60 um short); utilization check;
               the device layers, a full mask set              a stated distance of one (17.2); metal-     metal-only ECO rehearsal and its
                                                               only ECO stage (17.3)                       sign-off (frozen base layers)
E11  high      the corner's 384 inverters were counted, not    inverter groups over the seed registers;    own capacity check (162 registers, 324
               placed against the change: release 1.2's 162    the plan held to release 1.2's change       of 1,128 inverters, farthest 88.2 um),
               bits left 12 registers at the edge of the       itself (17.2)                               seen failing with a 40 um reach
               seed area without two inverters in reach
E12  medium    the stage served registers in list order, so    registers with the fewest spares in reach   capacity check uses the same order
               one in a sparse corner could lose its spares    are served first (17.3)
               to a neighbour with others to choose
E13  medium    the rehearsal's ceiling counted one tie net     two tie nets per register, ceiling 35       rehearsal sign-off, goals
               per register, but two spares can sit on two     (17.4)
               tie nets
E14  medium    only asynchronous reset values and revision     stated as the stage's scope; every corner   ECO stage seen stopping on a 5 um reach
               bits have a stage; a synchronous reset value,   register has an asynchronous reset; other   (``eco-rehearsal-negative``)
               a gate change and the partition have none       changes need a script of their own (17.3)
E15  low       a rerouted net that breaks the antenna rule     stated; no spare diode is held (17.3)       stage checks antennas after routing
               stops the stage, with no metal-only remedy
E16  low       17.3 did not say where the inverter ahead of    the scan multiplexer is inside the scan     ``rehearsal_scan`` in make signoff shifts
               D sits with respect to the scan multiplexer     flop, so the inverter is on functional D    the rehearsal's netlist (release 1.5)
E17  low       none of the stage's stops was seen to fail      stop on reach seen failing                  ``eco-rehearsal-negative`` in make
                                                                                                           signoff
E18  low       15 gave about 3,100 registers and chains of     measured figures given (3,523 scan flops,   own scan checks
               about 740                                       5 x 704 to 705)
G1   high      the metal-only ECO is signed off at 133.33 MHz  the rehearsal's flat timing at 150 MHz, in  ``rehearsal_flat_timing_150`` in make
               alone, but its masks serve both grades; two     every mode at slow and fast, is a step of   signoff (release run F14); the stage
               spare inverters on a register cost 0.2 to       make signoff that fails on any negative     prints setup and hold before and after
               0.3 ns, so a path with under 0.25 ns at 150     slack (18.3)
               MHz would break there and pass at 133.33 MHz
G2   medium    if ``clean_*`` were timed from the ideal        none: every port budget counts from the     sign-off's sdc and slack at both grades;
               clock, its 3.75 ns budget would leave 2.69 ns   mean clock arrival at the registers at      ``clean_*`` keeps +1.629 ns flat at 150
               after an insertion delay of 2.7 ns, a miss of   both grades (12, 18.1)                      MHz (run H7)
               0.66 ns
G3   medium    nothing covers the macro's clock pulse width    checked: the macro asks 0.4 ns of each      sign-off's pulse-width slack at both
               at 3.33 ns of high phase                        phase (18.2)                                grades
G4   medium    hold margins after repair were not met at       routed hold margin 0.10 ns at the top       flat hold at slow and fast in every mode
               sign-off (+0.079 ns in the partition, +0.050    (18.3); flat hold read after the routed     at both grades in make signoff, and on
               ns flat), and the routed ECO upsizes drivers    ECO and after the metal-only ECO            the rehearsal's layout at 150 MHz
               after hold repair
G5   medium    if the inverter after Q drove the next scan     none: the stage keeps the scan path on the  rehearsal's equivalence with scan_en low
               input, shift data would invert from that flop   flop's own output (17.3, E16)               and its scan shift (release 1.5)
G6   low       a clock edge limit of 0.27 ns is above 4% of    0.26 ns at 150 MHz (14.3, 18.1)             own clock slew check and sign-off's
               6.666 ns (0.267 ns)                                                                         electrical check at 150 MHz
W1   high      at 6.666 ns ``cfg_clk`` is nearly three         tap writes that nothing can hold must fit   ``host`` run at both grades; a design that
               ``clk`` periods, so ``reg_ack`` places the      h = 0; the clash scan starts a load two     holds the race two cycles, and one that
               core's flag only to within three cycles; a      cycles after the access, where no slot may  serves every tap access a cycle late, fail
               race held two cycles and every tap access a     be held; racing writes aimed by R must fit  it at both grades (run W2)
               cycle late passed at 6.666 ns                   h = 1 on the swept word and 0 elsewhere
W2   medium    a register-port reset during a tap write held   such resets, before and after C, each       ``resets`` run; a core that acknowledges
               by a load, then a new request, was never made,  followed at once by an ``ID`` read that     the next request with the withdrawn access
               so the withdrawn access was never exercised     must read right                             fails it (run W2)
W3   medium    the clash scan's tap writes were never read     every clash write read back                 ``host`` run; a held write whose data
               back (so too in release 1.4)                                                                changes at a load's start fails it (run
                                                                                                           W2)
W4   medium    every request was raised late, so the port's    a burst of writes and reads raised as soon  ``host`` run; a port that takes a request
               wait for the core's flag to fall was never      as ``reg_ack`` falls, C on D + 3 or D + 4,  before the flag falls fails it (run W2)
               needed                                          data read back
W5   medium    the port resets in each cycle of a write met    each reset position aimed at every tenth    ``resets`` run fails on a tenth unmet at
               the phases only in total; no in-flight          from the edge times                         any in-flight position (run W2)
               position met tenths 8 and 9 at 7.5 ns
W6   low       transfers after a reset had no upper time       the first transfer after each reset timed   ``host`` and ``resets`` runs; a core that
               bound                                           exactly from S or from the third            waits 20 cycles and a port that sleeps 8
                                                               ``cfg_clk`` edge (interface, 2.3)           after its reset fail them (run W2)
W7   medium    the core reset was tried at one point of one    a 4-cycle core reset in each cycle of a     ``resets`` run at both grades (run W2)
               register write only                             register write, a tap write and a held tap
                                                               write
W8   low       single checks met few tenths (the racing        racing and clash writes aimed by their C;   phase lines of every run (run W2)
               writes never 8 or 9 at 7.5 ns)                  every run prints the tenths it met
===  ========  ==============================================  ==========================================  ==========================================

3. Checks Changed in Release 1.5
================================

Release 1.5 changes the testbench alone. Every register-port check that
counts ``clk`` cycles across the crossing now counts them from the
crossing's own edges, so it holds at any phase of ``cfg_clk`` against
``clk``, and no check of release 1.4 was dropped or given a looser bound.
The changed checks are given in the following table with their old and new
form.

======================  ====================================  ====================================================
Check                   Release 1.4                           Release 1.5
======================  ====================================  ====================================================
``cfg_clk``             20 ns with a 3.3 ns offset, three     free oscillator 500 ppm slow (20.010 ns); ``host``
                        phases of ``clk`` at 7.5 ns           and ``resets`` fail unless their checks meet every
                                                              tenth of the ``clk`` period
timing reference        acknowledgement time learned for      edges C and R from the edge times, the core's flag
                        each phase in 0.1 ns steps            placed from ``reg_ack`` (interface, 2.3)
every transfer          not timed                             flag on R + 1, or R + 10 + h for a tap access with h
                                                              up to ``TAPS`` + 2; h = 0 where nothing can hold it
write held by a load    latency less the learned one at       least hold that fits ``reg_ack`` at least 4 for one
                        least 4 for one write                 write, each at most ``TAPS`` + 1
sweep clash             frames aligned by ``cfg_clk`` edge    frames placed from the predicted R; the same, and no
                        count; exactly one slot held one      slot held with the load two cycles later; every
                        cycle later, in every lane            write read back
48 racing writes        read back                             R chosen ahead; h = 1 on the swept word and 0
                                                              elsewhere; read back
write through the       from the acknowledgement + 40 cycles  from the latest edge of the core's flag + 40 cycles
sweep
early requests          none                                  a burst raised as soon as ``reg_ack`` falls, C on D
                                                              + 3 or D + 4, read back
port reset in each      first four cycles at three fixed      each in-flight position aimed at every tenth, six
cycle of a write        phases                                trials or more each
port reset during a     none                                  before and after C; ``ID`` read at once must be
held tap write                                                right
core reset during a     one, two cycles after the raise       one on R of a write, and a 4-cycle reset in each
write                                                         cycle of a register write, a tap write and a held
                                                              tap write
first transfer after a  not timed                             flag on S + 1, or C on the third ``cfg_clk`` edge
reset                                                         after ``cfg_rst_n`` rises
BIST length             from the raise and acknowledgement    from R + 1 of the start write to R + 1 of the first
                        cycles                                done and the last busy read
``reg_ack`` in a core   no rise after four ``cfg_clk``        no rise from the third ``cfg_clk`` edge after the
reset                   cycles of reset                       core enters reset to the third after it may serve
                                                              again
phase report            none                                  each run prints the tenths it met
======================  ====================================  ====================================================

Two weaknesses remain. A core that let an access withdrawn by a
register-port reset acknowledge the next request is caught at 7.5 ns only:
at 6.666 ns the next request comes at least 18 cycles after the withdrawn
one, which a load holds at most ``TAPS`` + 1 cycles, so no legal stimulus
reaches the fault there. The hold of a tap access is read from ``reg_ack``
to within one cycle at 7.5 ns and three at 6.666 ns, so the one-cycle bounds
rest on the clash scan's loads, whose start is exact to the cycle.

4. Checks Changed in Release 1.6
================================

Release 1.6 mends three faults of release 1.5 in the RTL and the layout,
and each mend comes with a check that fails on release 1.5 (runs Y1 and B2).
No check was dropped or given a looser bound. The changed checks are given
in the following table with their old and new form.

======================  ====================================  ====================================================
Check                   Release 1.5                           Release 1.6
======================  ====================================  ====================================================
core reset during a     the tap write expected in word 0 of   refused after the reset (flag on S + 1,
tap write               partition 0, performed again on       ``tap_error`` set, read 0, ``TAP_ADDR`` 0), word 0
                        reset values                          unchanged, the own word new exactly from a reset
                                                              after R + 3 + h
tap access cut at each  none                                  a write and a read of word 0x7DF with ``rst_n``
edge                                                          falling after each edge from R to R + 10, a held
                                                              write, accesses raised during the reset, each
                                                              followed by a fresh access
repeated short frames   none                                  case ``reset_frames`` compared in every cycle, and
                                                              the cleaned power of its last three frames 30 dB
                                                              under the raw
sweep clash slots       the sweep at slot 0 after every load  slot numbers moved by the frames taken since reset
output in a core reset  0 from the second edge after          0 from the third edge
                        ``rst_n`` falls
flat timing             setup and hold in every mode and      the same, and every path through a clear pin into
                        corner                                the macros' pins (300 ps on functional pins in
                                                              func), the output ports but the scan outputs and
                                                              the registers without reset
macro slack check       the macros' functional pins           the same with the clear arcs timed
sign-off extraction     none in the flow                      the routed top read back from DEF and extracted,
of the routed top                                             every net that falls apart routed again
======================  ====================================  ====================================================

5. Checked and Closed
=====================

The review also recomputed these budgets and found that they close: the input
and output delays against the pin and register positions, the BIST length
(5,146 cycles against 16,000), the spine tracks, the partition pin sites, the
1.5% and 1.5% IR-drop split and the TopMetal2 connection to the turned
partitions. The SRAM read path closes with about 0.76 ns beyond the 300 ps
macro slack when the capture registers sit at the pins.

For the 150 MHz grade the reviewer also found these to close: the latencies
in cycles (26.7 ns and 33.3 ns), the BIST length (34.3 us), the partition
port shares (2.666 ns and 4.0 ns), the SRAM read path (about 0.37 ns beyond
the 300 ps), the register port crossings (the data are held for at least
two ``clk`` periods against a bound of one), the OCV cost of the insertion
delay, scan shift at 50 ns, the 0.66 ns data limit against the repeaters'
0.40 ns aim and the IR split. Two questions the plan left open are answered
elsewhere: the reset lengths are given in cycles of each reset's own clock
(specification, Section 10), so the period does not shorten them, and the
static drop at the grade's power is sign-off's ``ir`` check of each level at
150 MHz.
