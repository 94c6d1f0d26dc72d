..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

================================
anabranch-tlc: Integration Notes
================================

1. Hand-off Views
=================

The block is delivered as the views listed in the following table. Each is
built by ``make`` from a clean checkout; none of them is committed. ``make
handoff`` collects them, with the final netlists and the parasitics that the
sign-off runs extracted, in ``build/handoff/``.

============================  =============================================  ====================
View                          File                                           Made by
============================  =============================================  ====================
Partition abstract            ``build/tlc_slice/views/tlc_slice.lef``        ``make views-slice``
Partition timing, per corner  ``build/tlc_slice/views/tlc_slice_*.lib``      ``make views-slice``
Partition layout              ``build/tlc_slice/tlc_slice.gds``              ``make gds-slice``
Top layout                    ``build/tlc/tlc.gds``                          ``make gds-top``
Constraints by mode           ``constraints/tlc/tlc_{func,shift,bist}.sdc``  committed
Partition port budgets        ``constraints/tlc_slice/README.rst``           committed
============================  =============================================  ====================

2. Bring-up Sequence
====================

After both resets have been released, software should:

1. run BIST once (``BIST_CONTROL.start``) and check ``BIST_STATUS``,
2. write distinct seeds for the four transmitters (``SEED_*``),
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

Scan shift runs at 20 MHz with ``test_mode`` and ``scan_en`` high. The chains
are given in the following table, with the lengths reported by the layout
flow and measured by the scan shift simulation.

==========  =======  ============================  ==========
Ports       Clock    Chain                         Flops
==========  =======  ============================  ==========
``5t + c``  clk      partition ``t``, chain ``c``  704 or 705
20 to 27    clk      top core-domain flops         615 or 616
28          cfg_clk  top register-port flops       79
==========  =======  ============================  ==========

Partition chains are stitched inside the hardened netlist and are identical in
every instance. Synchronizer flops and the partitions' reset spine registers
are in no chain. The macro clocks are gated off while ``test_mode`` is high,
so shifting leaves every stored word unchanged.

5. Clocks and Resets
====================

``clk`` and ``cfg_clk`` are asynchronous. Both resets are asserted and
released on their own clock through two-flop synchronizers, so each clock
must run while its reset is low, for at least 4 cycles. The only crossings
are those of the register port (see the specification, Section 12).
