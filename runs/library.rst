..
   ===========================================================================
   library.rst : sign-off on the kit's current cell Liberty
   ===========================================================================

=====================================================
Runs L1 to L3: Sign-Off on the Kit's Current Library
=====================================================

1. Cause
========

Release 1.1 was signed off with the sign-off command's default cell Liberty,
the flow platform's copy of the kit's files, revision 0.1.3 (June 2025). The
kit in ``$PDK_ROOT`` ships revision 0.1.4 (November 2025), which synthesis,
the layout flow, the partition's views and the project's flat timing read.
The two differ in their delay tables, and 0.1.4 is the slower on the top's
longest paths.

2. Change
=========

Both levels' sign-off configurations now give the three corners with the
kit's own Liberty (commit 1b61861):

::

    [[corner]]
    name = "slow_1p08V_125C"
    role = "slow"
    lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

The timing scripts that sign-off writes confirm the file that it read, for
example ``build/signoff/tlc_slice/timing/func/slow_1p08V_125C/sta.tcl``:

::

    set ::so::libs [list "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
                         "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]

No layout changed. L1 signed off the partition of release 1.1 on the new
library and failed only its record check, whose figures were those of 0.1.3
(``setup_slack_ns: 1.146, recorded as 1.3629``). L2 repeated it with
``--record`` and gave SIGNOFF PASS. L3 signed off the unchanged top of
release 1.1 (the make target ``signoff-top-base``) on the new library with
``--record``: SIGNOFF PASS, 30 checks, the kit's whole DRC deck included.

3. Figures
==========

The partition's slack on revision 0.1.3 (run F6) and 0.1.4 (run L2) is given
in the following table, in ns. ``bist`` times as ``func``.

=====  ======  ============  ============  ===========  ===========
Mode   Corner  Setup 0.1.3   Setup 0.1.4   Hold 0.1.3   Hold 0.1.4
=====  ======  ============  ============  ===========  ===========
func   slow    +1.363        +1.146        +0.265       +0.246
func   typ     +3.497        +3.473        +0.178       +0.160
func   fast    +3.801        +3.780        +0.099       +0.086
shift  slow    +28.457       +28.425       +0.291       +0.257
shift  typ     +28.997       +28.973       +0.210       +0.180
shift  fast    +29.301       +29.280       +0.109       +0.089
=====  ======  ============  ============  ===========  ===========

The top's slack, with the partitions by their views, on revision 0.1.3 (run
F6) and 0.1.4 (run L3) is given in the following table, in ns.

=====  ======  ============  ============  ===========  ===========
Mode   Corner  Setup 0.1.3   Setup 0.1.4   Hold 0.1.3   Hold 0.1.4
=====  ======  ============  ============  ===========  ===========
func   slow    +0.643        +0.397        +0.248       +0.246
func   typ     +2.189        +2.135        +0.140       +0.138
func   fast    +2.852        +2.804        +0.075       +0.074
shift  slow    +26.473       +26.407       +0.248       +0.246
shift  typ     +27.689       +27.635       +0.140       +0.138
shift  fast    +28.352       +28.304       +0.075       +0.074
=====  ======  ============  ============  ===========  ===========

The other figures are given in the following table.

=======================================  ===========  ===========
Figure                                   0.1.3 (F6)   0.1.4 (L2, L3)
=======================================  ===========  ===========
Partition worst output edge, slow        0.214 ns     0.214 ns
Partition worst clock edge (sign-off)    57 ps        59 ps
Partition power, typical                 43.2 mW      43.7 mW
Top worst data edge, slow                0.618 ns     0.619 ns
Top worst clock edge (sign-off)          58 ps        59 ps
Top power, typical                       258.4 mW     261.1 mW
=======================================  ===========  ===========

The top's setup at slow falls by 0.246 ns to +0.397 ns, the figure that the
project's flat timing of both levels had already given on 0.1.4 in run F6.
The worst path is the same arm-sum path. Hold, edges and power move by 2% or
less. Nothing missed, so no layout changed.
