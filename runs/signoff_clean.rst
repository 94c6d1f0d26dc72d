..
   ===========================================================================
   signoff_clean.rst : one make signoff from a clean checkout
   ===========================================================================

=========================================
Run F1: Sign-off from a Clean Checkout
=========================================

Run F1 cloned commit 655413a into an empty folder, with an empty build folder
and an empty HOME, and ran ``make signoff``. It rebuilt the partition to GDS
and its views, ran the sign-off command on the partition, rebuilt the top to
GDS on those views with the ECO stage, ran the sign-off command on the top,
and ran the project's own checks. It took 27 minutes on the machine's 15
cores. Every step passed, and the figures equal those of runs G5 and T15
(top setup +0.507 ns, hold +0.045 ns; flat setup +0.370 ns, flat hold
+0.009 ns at the fast corner). Its summary, a line a step:

::

    == slice_layout: make gds-slice views-slice
       pass (28 s)
    == slice_signoff: signoff run signoff/tlc_slice.toml
       pass (747 s)
    == slice_checks: make check-routed-slice check-ir-slice
       pass (19 s)
    == top_layout: make gds-top
       pass (109 s)
    == top_signoff: signoff run signoff/tlc.toml
       pass (708 s)
    == top_checks: make check-routed-top
       pass (14 s)
    == flat_timing: make flat-timing
       pass (14 s)
    == scan_slice: make scan-sim-slice
       pass (1 s)
    == scan_top: make scan-sim-top
       pass (3 s)
    == own_simulation: make sim-tests
       pass (1 s)
    signoff: 10 passed, 0 failed
    10 passed, 0 failed
