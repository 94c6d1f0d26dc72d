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

===  ==========  =======  ====================  ========  ========  =========  =========  ===  =======================================
Run  Date        Commit   Stage reached         WNS (ns)  TNS (ns)  Hold (ns)  Overflow   DRC  Area
===  ==========  =======  ====================  ========  ========  =========  =========  ===  =======================================
S1   2026-12-25  e9f916e  partition synthesis   --        --        --         --         --   17,190 cells, 691,273 um2 with SRAMs
P0   2026-12-25  --       global placement      -0.502    --        --         --         --   earlier engine RTL, before the split
P1   2026-12-25  3b58716  detailed placement    +1.300    0         -0.59      --         --   50.8% utilization
T0   2026-12-25  48abd26  detailed placement    -0.31     -0.97     +0.12      0.0975 GP  --   45% of the L, 17,985 top cells
T1   2026-12-25  a272bd0  detailed placement    -0.44     -0.74     +0.12      --         --   17,691 top cells, no setup repair
T2   2026-12-25  24e9687  detailed placement    +0.24     0         +0.10      --         --   17,691 top cells, setup repaired
B1   2026-12-25  48abd26  sign-off bench        --        --        --         --         --   9 of 9 runs pass, 30 s
E1   2026-12-25  81f0b6a  own simulation tests  --        --        --         --         --   BIST fault, 5-cycle latency, four-state
===  ==========  =======  ====================  ========  ========  =========  =========  ===  =======================================

P1's hold figure is before the clock tree and before hold repair, which the
clock stage makes. DRC is counted only after routing. P0 ran on an engine RTL
that was not committed. Overflow is the global placer's final density
overflow (GP), not a routing overflow.

2. Records
==========

- ``first_synthesis.rst``: S1, the cell count and the ``TAPS`` decision.
- ``placement.rst``: P0, P1 and T0 to T2, the long paths found at placement
  and their fixes.
