Routing: SRAM pin access and stacked supply vias
================================================

Global routing has ended without overflow in every run, at 17% of the
tracks used; the tightest gcells reach 93 to 97% of what detailed routing can
fill. Detailed routing of the block takes 10 to 15 s at 8 threads. Two
groups of markers stayed after it, and neither the router's later rounds nor
``finish_route`` removed them.

Vias on the pins of lane buffer 0
---------------------------------

The first route, from the clock trees of commit ``99e5aeb``, left 511
markers. 471 of them lay on M4 along the east edge of lane buffer 0:

.. code-block:: text

   Violations left: 262 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4, 53 Corner Spacing on M4,
   51 Lef58EolKeepOut on M4, 40 Cut Spacing on V6.
     27 at ( 11.92 89.38 ) - ( 11.99 90.70 ): pins or wires hemmed in by obstructions or supply wires

An M5 track ran through that macro's pins, 8 nm inside its edge, and the
router dropped its M4 to M5 vias right on the pins. Their M4 enclosure then
came within spacing of the ends of the macro's own M4 supply stripes, 48 nm
away. At the other lane buffers no M5 track crossed the pins, and the vias
stood outside the macro. The routing stage now keeps a strip of 0.06 um of M5
free along the pin edge of every SRAM, and takes it out again after detailed
routing. The same route then kept only the 40 markers on V6.

Narrow via arrays inside wide ones
----------------------------------

The V6 markers lie where a core M6 strap ends a little beside an SRAM, under
an M7 strap that overlaps the SRAM's edge. The grid joins the two with a
via array the width of the overlap and adds two one-column arrays at its
ends, whose cuts stand 1 nm from those of the wide array:

.. code-block:: text

   VSS via:via6_7_442_288_4_5_78_78 56990 82449 57432 82737
   VSS via:via6_7_49_288_4_1_78_78  56990 82449 57038 82737
   VSS via:via6_7_49_288_4_1_78_78  57384 82449 57432 82737

Which macro edge is hit depends on where the floorplan puts the macro row:
one floorplan had none, the placement of commit ``ffb133e`` had six such
places and 48 markers. Before global routing, the routing stage now takes out
every V6 supply array that lies inside a wider one of the same net. The wide
array still joins the same straps.

.. list-table::
   :header-rows: 1

   * - Route
     - M4 markers at lane buffer 0
     - V6 cut spacing markers
   * - first route, commit ``99e5aeb``
     - 471
     - 40
   * - with the M5 strip, same clock trees
     - 0
     - 40
   * - commit ``ffb133e`` (sign-off run 1)
     - 0
     - 48
   * - commit ``c172c20``, same clock trees
     - 0
     - 0

The kit has no antenna rules, so ``check_antennas`` found nothing in any run,
and no repair was needed. The KLayout deck's view of the V6 arrays is in the
sign-off record.
