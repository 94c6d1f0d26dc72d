..
   ===========================================================================
   layout.rst : pictures of both levels, placed and routed
   ===========================================================================

=======================
anabranch-tlc: Layouts
=======================

The pictures below are drawn by ``make doc-images``, ``make image-slice`` and
``make doc-image-routed-top`` from the layouts of the release run F2, and by
``make doc-image-seeds`` from the changed top of release 1.2 (run X3, whose
layout run F8 rebuilt).

1. Partition
============

The partition ``tlc_slice`` holds its four tap memories in two columns of two,
all MX with their pins toward the pin edge at the top, with the rear channel
between the rows and the central gap between the columns.

.. figure:: images/tlc_slice_placed.png

   Placed partition ``tlc_slice``.

.. figure:: images/tlc_slice.png

   Routed partition ``tlc_slice``.

2. Top
======

The top is an L around the receive front end in the notch. ``u_slice0`` and
``u_slice1`` stand on the short arm, turned so that their pins face the spine,
and ``u_slice2`` and ``u_slice3`` on the long arm.

.. figure:: images/tlc_placed.png

   Placed top ``tlc``.

.. figure:: images/tlc_routed.png

   Routed top ``tlc``.

.. figure:: images/tlc_seeds_eco.png

   The control corner of the top after the reset-seed ECO of release 1.2,
   with the 324 inverters that it added highlighted.
