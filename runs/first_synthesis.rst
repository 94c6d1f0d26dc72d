..
   ===========================================================================
   first_synthesis.rst : first cell count and the TAPS decision
   ===========================================================================

=============================
Run S1: First Synthesis Count
=============================

1. Result
=========

Both levels were synthesized at full size from their first complete RTL,
at the slow corner with the kit's technology LEF for wires. The counts are
given in the following table, with the specification's estimates.

=========  ========  ======  =========  =================================
Level      Estimate  Cells   Registers  Area (um2)
=========  ========  ======  =========  =================================
tlc_slice  19,000    17,190  3,523      306,206 of cells, 385,067 of SRAM
tlc        12,000    17,985  5,015      367,592
=========  ========  ======  =========  =================================

The per-unit counts at the partition (hierarchy kept) were 557 cells for the
port registers, about 1,225 for each update engine, about 510 for each bank
of working taps with its 32 clock gates, and about 630 for each of the 16
replica trees. At the top the junction takes 7,936 cells (962 registers),
the four spines 2,100 (all registers), the arm sums 2,587 and the register
file 2,254.

2. Decision
===========

``TAPS`` moves the partition's size most, and the address ``{profile, slot}``
limits it to 6, 7 or 8. At 8 taps the partition is 9.5% under its estimate,
and 7 taps would take it further away (the trees and working taps scale with
``TAPS``), so ``TAPS`` stays at 8. The planned sizes are corrected to about
17,200 cells per partition and about 18,000 cells at the top. The top is 50%
over its estimate because every partition port is registered on both sides
(2,100 spine registers) and the junction holds 962 registers for the
alignment, error and normalization stages; no logic was added or cut for
size.

The locked limits give a planned size of 38,000 cells for ``tlc_slice`` and
24,000 for ``tlc``, twice the requirements' estimates. Both are listed in
``signoff/pending`` as a misstatement of the requirements; the measured
counts lie well within either.
