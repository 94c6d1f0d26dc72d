..
   ===========================================================================
   runs.rst : table of the runs that decided something
   ===========================================================================

=========
Run Table
=========

1. Runs
=======

Each run is named by its level and a number. The commit is the one whose
files the run used. Slack is at the slow corner with 5% OCV and the
specification's uncertainty, with ideal clocks before the clock tree. Area is
the placed standard-cell and macro area, or the synthesized area where no
placement was made. The runs are listed in the following table.

===  ==========  =======  ======================  ========  ========  =========  =========  ===  ===================================================
Run  Date        Commit   Stage reached           WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC  Area
===  ==========  =======  ======================  ========  ========  =========  =========  ===  ===================================================
S1   2026-12-25  e9f916e  partition synthesis     --        --        --         --         --   17,190 cells, 691,273 um2 with SRAMs
P0   2026-12-25  --       global placement        -0.502    --        --         --         --   earlier engine RTL, before the split
P1   2026-12-25  3b58716  detailed placement      +1.300    0         -0.59      --         --   50.8% utilization
T0   2026-12-25  48abd26  detailed placement      -0.31     -0.97     +0.12      0.0975 GP  --   45% of the L, 17,985 top cells
T1   2026-12-25  a272bd0  detailed placement      -0.44     -0.74     +0.12      --         --   17,691 top cells, no setup repair
T2   2026-12-25  24e9687  detailed placement      +0.24     0         +0.10      --         --   17,691 top cells, setup repaired
B1   2026-12-25  48abd26  sign-off bench          --        --        --         --         --   9 of 9 runs pass, 30 s
E1   2026-12-25  81f0b6a  own simulation tests    --        --        --         --         --   BIST fault, 5-cycle latency, four-state
C1   2026-12-25  --       partition clock tree    +1.217    0         +0.100     --         --   macro leaf split, subtree check failed
C2   2026-12-25  --       partition clock tree    +1.247    0         +0.100     --         --   subtree root rebuffered, check failed
C3   2026-12-25  --       partition clock tree    +1.341    0         +0.100     --         --   52.5% utilization
R1   2026-12-25  --       global route            +1.342    0         +0.099     0          --   52.7% utilization, over 52%
R2   2026-12-25  --       partition routed        +1.181    0         +0.077     0          0    51.7% utilization, 21,898 cells
G1   2026-12-25  --       partition sign-off      +1.355    0         +0.082     0          0    51.7%, 408,002 um2 of cells
R3   2026-12-25  --       partition routed        +1.239    0         +0.083     0          0    51.7%, ports buffered
Q1   2026-12-25  --       partition sign-off      +1.261    0         +0.081     --         --   slack, electrical and clocks only
G2   2026-12-25  --       partition sign-off      +1.261    0         +0.081     0          0    51.7%, 408,095 um2 of cells
G3   2026-12-25  --       partition sign-off      +1.261    0         +0.081     0          0    51.7%, open on the reset's description
G4   2026-12-25  --       partition sign-off      +1.261    0         +0.081     0          0    51.7%, open on the reset's description
G5   2026-12-25  0349fd8  partition sign-off      +1.261    0         +0.081     0          0    51.7%, SIGNOFF PASS
M1   2026-12-25  48abd26  mutants                 --        --        --         --         --   25 of 30, 14 of 20 caught
M2   2026-12-25  7edec5a  mutants                 --        --        --         --         --   28 of 30, 18 of 20 caught; coverage 100%
T3   2026-12-25  --       top global route        +0.51     0         +0.05      345,663    --   stopped on overflow, 450 um spine
T4   2026-12-25  --       top global route        +0.84     0         +0.05      98,987     --   stopped on overflow, gates in regions
T5   2026-12-25  --       top routed              -1.13     --        +0.07      366        2    600 um spine, die 4,768.32 x 3,345.30 um
T6   2026-12-25  --       top sign-off            -0.463    -2.53     +0.070     --         0    44.0%, 517,523 um2 of cells, no decks
T7   2026-12-25  --       top sign-off            -0.033    -0.72     +0.069     --         0    slack, electrical, clocks, antenna only
T8   2026-12-25  --       top sign-off            -0.005    -0.005    --         --         --   stopped in the extra DRC rules
T9   2026-12-25  --       top sign-off            +0.051    0         +0.045     --         0    44.2%, 545,008 um2 of cells, no decks
T10  2026-12-25  --       top sign-off            +0.051    0         +0.045     --         0    44.2%, release run, flat setup -0.018
T11  2026-12-25  --       top routed              -5.41     -98.28    +0.07      --         --   flow slew limit of 1.0 ns, taken out
T12  2026-12-25  ad6cf04  top sign-off            +0.051    0         +0.045     --         0    release run, failed on its records only
T13  2026-12-25  036d6d1  top sign-off            +0.051    0         +0.045     --         0    44.2%, SIGNOFF PASS
T14  2026-12-25  fbdac10  top ECO, sign-off       +0.507    0         +0.045     --         0    2 drivers upsized, record moved
T15  2026-12-25  fbdac10  top sign-off            +0.507    0         +0.045     --         0    44.2%, after the ECO, SIGNOFF PASS
F1   2026-12-25  655413a  make signoff, clean     +0.507    0         +0.045     --         0    both levels SIGNOFF PASS, own checks pass
D1   2026-12-25  655413a  top DRC, whole deck     --        --        --         --         0    F1's GDS, extra rules included, 35 min
R4   2026-12-25  --       partition routed        --        --        --         --         --   data limit inside too, 52.2% utilization
R5   2026-12-25  812b314  partition sign-off      +1.257    0         +0.074     0          0    clock limit, 51.73%, SIGNOFF PASS
T16  2026-12-25  --       top routed              -2.204    --        --         --         --   limits, 1 mm longest wire; stopped
T17  2026-12-25  --       top routed              -2.463    --        --         --         --   slew limit alone; stopped
T18  2026-12-25  --       top routed              -1.181    --        --         --         --   spine registers at pins; stopped
T19  2026-12-25  --       top routed              -0.955    --        --         --         --   stray buffers back to their pins
T20  2026-12-25  --       top routed              -0.76     --        --         --         --   setup repaired in the functional modes
T21  2026-12-25  --       top routed              -0.276    --        --         --         --   no longest wire, no strays; stopped
T22  2026-12-25  --       top routed              +0.05     --        --         --         --   no longest wire
T23  2026-12-25  --       top routed              -1.28     --        --         --         --   port buffers at pins, clock trunk
T24  2026-12-25  --       top routed              -1.16     --        --         --         --   40% slew margin before routing
T25  2026-12-25  --       top routed              +0.27     --        --         --         --   routed repair, no port buffers
T26  2026-12-25  --       top routed              +0.41     --        --         --         --   routed repair
T27  2026-12-25  --       top routed              +0.10     --        --         --         --   1.2 mm longest wire
T28  2026-12-25  --       top sign-off, part      +0.371    0         +0.077     --         --   305 slew pins over
T29  2026-12-25  --       top sign-off, part      +0.379    0         +0.077     --         --   ECO by sizing; 151 over
T30  2026-12-25  --       top sign-off, part      +0.397    0         +0.076     --         --   ties at loads; 26 over
T31  2026-12-25  --       top sign-off, part      +0.324    0         +0.078     --         --   test_mode free; 23 over
T32  2026-12-25  --       top sign-off, part      +0.269    0         +0.078     --         --   ECO repeaters; 9 over
T33  2026-12-25  --       top routed              -0.16     --        --         --         --   port buffers kept from repair
T34  2026-12-25  --       top sign-off, part      +0.323    0         +0.078     --         --   ECO port buffers; none over
T35  2026-12-25  --       top sign-off, part      --        --        --         --         --   flat setup -0.051; 2 over
T36  2026-12-25  --       top sign-off, part      +0.286    0         +0.073     --         --   partition arcs derated; flat -0.247
T37  2026-12-25  --       top sign-off, part      --        --        --         --         --   flat ECO; flat -0.144; 2 over
T38  2026-12-25  --       top routed              -0.13     --        --         --         --   higher setup margins before routing
T39  2026-12-25  812b314  top sign-off            +0.208    0         +0.075     --         --   44.5%, flat setup -0.069, hold +0.061
F2   2026-12-25  ff36d7a  make signoff, clean     +0.208    0         +0.075     --         0    both levels SIGNOFF PASS, flat setup -0.069, 56 min
F3   2026-12-25  ff36d7a  release runs, hand-off  --        --        --         --         0    --release SIGNOFF PASS at both levels; views built
R6   2026-12-25  9eb226b  partition routed        +1.062    0         +0.084     0          0    chain ends beside the pins, port loads, clk entry
R7   2026-12-25  2207dc8  partition sign-off      +1.363    0         +0.062     --         --   0.25 ns output edges, each corner's RC; part
R8   2026-12-25  2207dc8  partition sign-off      +1.363    0         +0.099     --         --   hold repaired on the extracted wires; part
R9   2026-12-25  2459c93  partition sign-off      +1.363    0         +0.099     0          0    51.58%, views on sign-off's extraction, SIGNOFF PASS
K1   2026-12-25  --       top sign-off, part      +0.767    0         +0.077     --         --   planned distribution; flat +0.343, hold +0.032
K2   2026-12-25  --       top sign-off, part      +0.645    0         +0.077     --         --   shared pads, output later; flat +0.194, +0.047
K3   2026-12-25  --       top sign-off, part      +0.748    0         +0.079     --         --   corner RC, ECO rounds; flat +0.246, +0.047
K4   2026-12-25  --       top sign-off, part      +0.793    0         +0.081     --         --   trunk layers, fences; flat +0.348, +0.047
K5   2026-12-25  --       top sign-off, part      +0.605    0         +0.077     --         --   partition R8, ECO by load group; flat +0.266, +0.064
K6   2026-12-25  --       top sign-off, part      +0.784    0         +0.075     --         --   views of R9, no added hold; flat +0.401, +0.060
K7   2026-12-25  --       top sign-off, part      +0.760    0         +0.075     --         --   routed hold margin 0.07; flat +0.397, +0.075
T40  2026-12-25  2459c93  top sign-off            +0.643    0         +0.075     --         0    44.6%, whole deck, SIGNOFF PASS; flat +0.397, +0.075
F4   2026-12-25  b637df4  make signoff, clean     +0.643    0         +0.075     --         0    both levels SIGNOFF PASS; view check failed, 59 min
F5   2026-12-25  b637df4  release runs            --        --        --         --         0    --release SIGNOFF PASS at both levels on F4's build
F6   2026-12-25  4bfa74d  make signoff, clean     +0.643    0         +0.075     --         0    both levels SIGNOFF PASS, every own step, 57 min
F7   2026-12-25  88e50b7  hand-off                --        --        --         --         --   make handoff on F6's build, every view
L1   2026-12-25  1b61861  partition sign-off      +1.146    0         +0.086     0          0    kit Liberty 0.1.4 on release 1.1; record failed
L2   2026-12-25  1b61861  partition sign-off      +1.146    0         +0.086     0          0    kit Liberty 0.1.4, recorded, SIGNOFF PASS
L3   2026-12-25  8869cc6  top sign-off            +0.397    0         +0.074     --         0    release 1.1's top on 0.1.4, SIGNOFF PASS
X1   2026-12-25  --       top ECO, reset seeds    +0.320    0         +0.075     --         0    324 cells, repair on every net moved a flop
X2   2026-12-25  --       top ECO, reset seeds    +0.320    0         +0.075     --         0    repair on the ECO's nets; frozen, equiv pass
X3   2026-12-25  f421665  changed top sign-off    +0.397    0         +0.075     --         0    30 checks pass; mutants run over, then pass
F8   2026-12-25  0812775  make signoff, clean     +0.397    0         +0.075     --         0    release 1.2: partition and changed top PASS
F9   2026-12-25  0812775  release runs            --        --        --         --         0    --release at both levels on F8's build
F10  2026-12-25  0812775  hand-off                --        --        --         --         --   make handoff on F8's build, changed top
N1   2026-12-25  6825d8f  partition routed        +1.003    0         +0.087     --         0    16 spare groups, 51.92% utilization
N2   2026-12-25  6825d8f  partition sign-off      +1.049    0         +0.081     0          0    SIGNOFF PASS, 30 checks, 44.1 mW
N3   2026-12-25  6825d8f  top sign-off, part      +0.216    0         +0.073     --         --   118 spare groups; capacity check 12 short
N4   2026-12-25  --       top sign-off, part      -0.107    --        +0.071     --         --   corner groups of 12 inverters
N5   2026-12-26  --       top sign-off, part      -0.018    --        +0.059     --         --   seed groups; capacity pass; weak buffer
N6   2026-12-26  04e1d6d  top sign-off, part      +0.239    0         +0.059     --         --   weak-driver rule from 0.25 ns
N7   2026-12-26  04e1d6d  top sign-off            +0.239    0         +0.059     --         0    every check but the record, whole deck
V1   2026-12-26  a6603aa  rehearsal ECO stage     --        --        --         --         0    CODE_DELAY 13: 2 spares, 6 nets
V2   2026-12-26  6f8eff2  rehearsal ECO stage     --        --        --         --         0    CODE_DELAY 8: 2 spares, 6 nets, no cell
V3   2026-12-26  6f8eff2  rehearsal sign-off      +0.239    0         +0.059     --         0    every check but goals: 1 cell counted removed
V4   2026-12-26  8f55b56  rehearsal, 3 checks     --        --        --         --         --   frozen, goals, equiv: 0 cells, 19 nets
F11  2026-12-26  8f55b56  make signoff, clean     +0.239    0         +0.059     --         0    both levels and the rehearsal PASS, 21 steps, 82 min
F12  2026-12-26  99ccdfa  release runs            +0.239    0         +0.059     --         0    --release at both levels on F11's build, new bench
F13  2026-12-26  4c234ec  hand-off                --        --        --         --         --   make handoff on F11's build, manifest 4c234ec
H1   2026-12-26  78610d6  timing of release 1.3   -0.595    -4.054    +0.044     --         --   F11's layouts at 6.666 ns, 19 endpoints in 4 classes
H2   2026-12-26  78610d6  routed, both levels      +0.221    0         +0.050     --         --   first layout at 6.666 ns, flat at 150 MHz
H3   2026-12-26  --       routed, both levels      +0.055    0         +0.050     --         --   clock edge limit 0.26 ns
H4   2026-12-26  --       routed, both levels      +0.111    0         +0.053     --         --   partition 10% derate, top 20%
H5   2026-12-26  --       routed, top              -0.262    -0.77     +0.040     --         --   arm sums clocked 0.15 ns late, dropped
H6   2026-12-26  --       routed, top              +0.456    0         +0.025     --         --   3.6 ns synthesis budget into the arm sums
H7   2026-12-26  c59fc68  routed, top              +0.438    0         +0.041     --         --   routed hold margin 0.10 ns
H8   2026-12-26  c59fc68  bench at 6.666 ns        --        --        --         --         --   host run fails on phase drift, passes phase-locked
H9   2026-12-26  --       routed, both levels      +0.127    0         +0.076     --         --   partition at high effort, capture bands, die 1,605,283 um2
H10  2026-12-26  b1bd846  routed, top              +0.321    0         +0.067     --         --   3.6 ns synthesis budget into the junction, 18,846 top cells
R2   2026-12-26  e7b0dbd  sign-off record pass     +1.061    0         +0.069     --         --   all four configurations and the rehearsal, decks of the top apart; figures to signoff.csv
F14  2026-12-26  e658ef8  make signoff, clean     +1.061    0         +0.069     --         0    30 of 30 steps; PASS at 133.33 MHz and for the rehearsal, OPEN at 150 MHz (bench host run), 149 min
F15  2026-12-26  e658ef8  signoff --release       +1.061    0         +0.069     --         0    both levels at 133.33 MHz on F14's build
F16  2026-12-26  cd5e7c0  hand-off                --        --        --         --         --   make handoff on F14's build, both grades' constraints, manifest cd5e7c0
W1   2026-12-26  f53dbad  bench, both grades      --        --        --         --         --   crossing timed from C and R, cfg_clk 500 ppm slow; every tenth met; mutants 28/30, 19/20 and 18/20
W2   2026-12-26  d0b7a69  bench, both grades      --        --        --         --         --   review W1 to W8 answered; seven bad designs caught (one at 7.5 ns only); build 4 s
R10  2026-12-26  7de1b13  sign-off record pass    --        --        --         --         --   bench and power figures of every configuration, tlc_rehearsal-150 whole but decks
F17  2026-12-26  d4c0c23  make signoff, clean     +1.061    0         +0.069     --         0    RELEASE=1, 33 of 33 steps; PASS at both grades, the rehearsal too; 88 min
F18  2026-12-26  d4c0c23  hand-off                --        --        --         --         --   make handoff on F17's build, both grades' constraints, manifest d4c0c23
F19  2026-12-26  d4c0c23  DRC, whole deck         --        --        --         --         0    862 rules on F17's GDS of both levels, 0 markers; 10 and 30 min
Y1   2026-12-27  d4c0c23  reset edge, flat        -1.753    --        --         --         --   release 1.5's layout rebuilt; reset edge fails at both grades, macro slack at 150 MHz
B2   2026-12-27  6f5690d  bench, both grades      --        --        --         --         --   12 runs pass on the new RTL; release 1.5's RTL fails resets and reset_seeds
Y2   2026-12-27  --       top routed              --        --        --         0          0    new RTL; sign-off extraction splits a spare tie net
Y3   2026-12-27  --       reset edge, flat        -2.015    --        --         0          0    tie net routed again; register, BIST and output fail at 150 MHz
Y4   2026-12-27  --       reset edge, flat        -1.415    --        --         0          0    reset trees by place with a subtree for the timed clears
Y5   2026-12-27  b77b55a  reset edge, flat        +0.091    0         +0.065     0          0    every class passes; partition 52.35%, die 1,617,000 um2
Y6   2026-12-27  a592384  partition routed        +0.429    0         +0.072     0          0    51.79%, die 1,609,757 um2; macro slack at 150 MHz +0.070
Y7   2026-12-27  c2e5bb0  flat timing, both       +0.362    0         +0.060     0          0    51.94%; reset edge +0.465 at 150 MHz; macro slack +0.508
R11  2026-12-27  04d6fd5  sign-off record pass    +0.423    0         +0.081     --         --   figures of both levels at both grades written by --record
F20  2026-12-27  04d6fd5  make signoff, clean     +0.423    0         +0.081     --         0    RELEASE=1, 23 of 25 steps; the top's record failed on power at both grades, 42 min
R12  2026-12-27  5be90a6  sign-off record pass    --        --        --         --         --   the top's power with its partitions, on F20's build
F21  2026-12-27  5be90a6  make signoff, clean     +0.423    0         +0.081     --         0    RELEASE=1, 25 of 25 steps; PASS at both grades, 42 min
F22  2026-12-27  04d6fd5  DRC, whole deck         --        --        --         --         0    862 rules on F20's GDS of both levels, 0 markers; 12 and 33 min
F23  2026-12-27  e31f1f6  hand-off                --        --        --         --         --   make handoff on F21's build, both grades' constraints, manifest e31f1f6
===  ==========  =======  ======================  ========  ========  =========  =========  ===  ===================================================

H1 to H10 give flat setup at slow and hold at fast at 150 MHz, on
sign-off's extraction of both levels. A commit of ``--`` among them marks
settings of the working tree that were not committed, which
``grade150_closure.rst`` gives.

P1's hold figure is before the clock tree and before hold repair, which the
clock stage makes. DRC is counted only after routing. P0 ran on an engine RTL
that was not committed. Overflow is the global placer's final density
overflow (GP), not a routing overflow.

From C1 on, hold is the worse of the slow and the fast corner. The R runs
give the router's own extraction, the G and Q runs sign-off's, with maximum
RC at the slow corner and minimum RC at the fast one. DRC counts the router's
violations in the R runs and the kit's deck markers in the G runs. Overflow
of the R and G runs counts global-route edges over their real capacity. C1
to R3 and T3 to T11 ran on flow files that were not committed yet; T12's
layout is the one that commit ad6cf04 rebuilds.

T3 and T4 give slack after the clock tree on estimated wires and the
congestion of the last global-route report. T5 and T11 give the flow's own
extraction at nominal RC and the router's violations, and T6 to T10 and T12
sign-off's, as for the G runs. The top's runs from T3 on used flow files that were not
committed yet.

T16 to T27, T33 and T38 give the flow's own extraction at the end of the
stage that they reached, T28 to T37 sign-off's slack, electrical and clocks
checks alone, and T39 sign-off's whole run but the deck. All of them but T39
ran on flow files that were not committed in that form.

N1 gives the flow's routed figures, N3 to N6 sign-off's slack and electrical
checks alone, N2, N7 and V3 sign-off's whole run and V4 three of its checks;
V1 and V2 the ECO stage's own counts. X1 and X2 give the ECO stage's own figures on the flow's extraction (top
alone, functional setup); X3 and F8 give sign-off's. R6 gives the flow's routed figures, R7 and R8 sign-off's slack, electrical
and clocks checks alone, and R9 and T40 sign-off's whole run. K1 to K7 give
sign-off's slack, electrical and clocks checks on the top alone, and the
project's flat timing (setup at slow, hold at fast) in the note. They ran on
flow files that were not committed in that form; T40 is K7's layout from the
committed flow.

2. Records
==========

- ``first_synthesis.rst``: S1, the cell count and the ``TAPS`` decision.
- ``mutants.rst``: M1 and M2, the surviving mutants and the tests added.
- ``placement.rst``: P0, P1 and T0 to T2, the long paths found at placement
  and their fixes.
- ``clock_route.rst``: C1 to C3 and R1 to R3, the macro clock subtrees, the
  partition's utilization, the scan trace through delay cells and the port
  buffers.
- ``signoff_slice.rst``: G1 to G4 and Q1, the partition's sign-off and its
  own checks.
- ``signoff_clean.rst``: F1, one ``make signoff`` from a clean checkout.
- ``eco_top.rst``: T14 and T15, the ECO for flat timing.
- ``signoff_release.rst``: F2 and F3, release 1.0 and the hand-off.
- ``closure_top.rst``: D1, R4, R5 and T16 to T39, the transition limits, the
  top's repair after routing and the flat setup miss.
- ``closure_flat.rst``: R6 to R9, K1 to K7, T40 and F4 to F7, the flat setup miss
  closed at its causes (the top's clock distribution, the chain tails and the
  views' extraction), and release 1.1.
- ``library.rst``: L1 to L3, sign-off on the kit's current cell Liberty.
- ``eco_seeds.rst``: X1 to X3 and F8 to F10, the reset-seed ECO and release
  1.2.
- ``release13.rst``: N1 to N7, V1 to V4 and F11 to F13, the spare cells, the
  revision byte, the metal-only ECO rehearsal and release 1.3.
- ``grade150_causes.rst``: H1, release 1.3's failing paths at 6.666 ns by
  class.
- ``grade150_closure.rst``: H2 to H10, the layout closed at 6.666 ns for the
  150 MHz grade.
- ``release14.rst``: R2 and F14 to F16, the sign-off of both grades and
  release 1.4.
- ``release15.rst``: W1, W2, R10 and F17 to F19, the testbench at every phase
  of ``cfg_clk`` and release 1.5.
- ``release16.rst``: Y1 to Y7, B2, R11, R12 and F20 to F23, a tap access cut by a
  core reset, adaptation on repeated short frames, the reset edge timed, and
  release 1.6.
- ``top_routing.rst``: T3 to T7, the top's scan chains, the congestion at the
  corner of the L, the reset tree and the repair after routing.
- ``signoff_top.rst``: T8 to T12, the top's sign-off and its own checks.
