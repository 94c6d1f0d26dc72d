..
   ===========================================================================
   README.rst : functional ECOs on the signed-off design
   ===========================================================================

==============
Functional ECO
==============

1. Reset seeds
==============

Release 1.2 changes the reset values of the seed registers so that the four
codes out of reset are unrelated (specification, Sections 3.4 and 17). The
release 1.1 sources stay as they are. ``reset_seeds.patch`` holds the change
to the RTL, the reference model and the testbench, and make applies it to a
copy of ``rtl/``, ``model/``, ``tb/``, ``tests/model``, ``tests/sim`` and
the cases' ``README.rst`` in ``build/eco``, where the patched model writes the
cases. The build steps are
given in the following table.

==============================  ===================================================
Target                          Result
==============================  ===================================================
``make eco-tree``               patched copy and its cases in ``build/eco``
``make eco-model-tests``        the patched model's self-tests
``make synth-seeds``            synthesis of the patched RTL, ``build/tlc_seeds``
``make eco-seeds``              the ECO stage on the top's final routed database
``make gds-seeds``              GDS of the changed top
``make check-routed-seeds``     own layout checks of the changed top
``make doc-image-seeds``        picture of the ECO's cells for the documents
==============================  ===================================================

The sign-off configuration of the changed top is
``signoff/tlc_seeds.toml``, with the same locked limits as the top, the
patched RTL and testbench (``designs/tlc_seeds.json``), a ``[frozen]`` table
against the start database and the ECO's ceilings as goals. ``make signoff``
runs it in place of the top's own, and ``make signoff-top-base`` signs off the
unchanged top of release 1.1.

The patch is a unified diff against the repository root (``patch -p1``). To
change it, apply it to a copy, edit the copy and write the diff of the copy
against the release's files again.
