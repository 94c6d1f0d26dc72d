..
   ===========================================================================
   layout.rst : pictures of both levels, placed and routed
   ===========================================================================

=======================
anabranch-tlc: Layouts
=======================

The pictures below are drawn by ``make doc-images``, ``make image-slice`` and
``make doc-image-routed-top`` from the layouts of release 1.6, closed at
6.666 ns for both speed grades (run Y7, which the release run F20 rebuilds),
and by ``make doc-image-rehearsal`` from the top after the metal-only ECO
rehearsal on release 1.5's layout (commit 0cba8cf). Spare cells are drawn in
green.

1. Partition
============

The partition ``tlc_slice`` holds its four tap memories in two columns of two,
all MX with their pins toward the pin edge at the top, with the rear channel
between the rows and the central gap between the columns.

.. figure:: images/tlc_slice_placed.png

   Placed partition ``tlc_slice``.

.. figure:: images/tlc_slice.png

   Routed partition ``tlc_slice``.

.. figure:: images/tlc_slice_spares.png

   Spare groups of the partition, 13 over the update engines.

2. Top
======

The top is an L around the receive front end in the notch. ``u_slice0`` and
``u_slice1`` stand on the short arm, turned so that their pins face the spine,
and ``u_slice2`` and ``u_slice3`` on the long arm.

.. figure:: images/tlc_placed.png

   Placed top ``tlc``.

.. figure:: images/tlc_routed.png

   Routed top ``tlc``.

.. figure:: images/tlc_spares.png

   Spare groups of the top: 49 in the control corner, 23 of inverters over
   the seed registers, 66 along the spines, the arms and the junction, and 5
   beside the register port.

.. figure:: images/tlc_rehearsal_eco.png

   The control corner after the metal-only ECO rehearsal, with the two spare
   inverters that it used and the revision sources highlighted.
