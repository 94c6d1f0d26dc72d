..
   ===========================================================================
   README.rst : the metal-only ECO rehearsal
   ===========================================================================

=========================
Metal-only ECO Rehearsal
=========================

The rehearsal shows that the spare cells and the flow can carry a change
after tape-out in metal and via layers alone (specification, Section 17).
It is not a release. It was made on release 1.5's layout, and ``make
signoff``, CI and the targets below run it at commit 0cba8cf. Later layouts
do not need it, so the patch, the stage and their configurations stay in
the tree but outside the build and CI. ``rehearsal.patch`` sets the revision byte of ``ID`` to
0x03 and the reset value of ``CODE_DELAY`` to 8, in the RTL, the reference
model, the model tests and the testbench. A delay under 12 acts as 12, so
the change shows only where ``CODE_DELAY`` is read, and every case and run
of the bench keeps its timing. Make applies it to a copy of
``rtl/``, ``model/``, ``tb/``, ``tests/model``, ``tests/sim`` and the cases'
``README.rst`` in ``build/eco``, where the patched model writes the cases and
the copy's bench reads them. The build steps are given in the following
table.

================================  ===================================================
Target                            Result
================================  ===================================================
``make eco-tree``                 patched copy and its cases in ``build/eco``
``make eco-model-tests``          the patched model's self-tests
``make synth-rehearsal``          synthesis of the patched RTL, ``build/tlc_rehearsal``
``make eco-rehearsal``            the ECO stage on the top's final routed database
``make gds-rehearsal``            GDS of the changed top
``make check-routed-rehearsal``   own layout checks of the changed top
``make doc-image-rehearsal``      picture of the spares and sources that it used
================================  ===================================================

The stage (``flow/tlc/eco_metal.tcl``) compares the reset values and the
revision bits of the two syntheses. A register whose asynchronous reset
value changed takes the two nearest free spare inverters within 100 um, one
ahead of D and one after Q, and a changed revision bit moves its net to the
tie cell of the other value. Only the touched nets are routed again; no cell
is added, removed, moved or resized, and fill stays. The stage stops with a
message where a register changes a synchronous reset value, or where too few
free spares lie within reach.

The sign-off configuration is ``signoff/tlc_rehearsal.toml``, with the same
locked limits as the top, the patched RTL and testbench
(``designs/tlc_rehearsal.json``), a ``[frozen]`` table against the top's final
routed database that keeps its base layers, and ceilings derived from the
patch as goals.

The patch is a unified diff against the repository root (``patch -p1``). To
change it, apply it to a copy, edit the copy and write the diff of the copy
against the release's files again.
