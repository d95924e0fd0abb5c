Spare cells and the metal-only ECO stage of release 2.1
=======================================================

Release 2.0 has no spare cells, so once its base layers are fixed no
functional fix can be made in metal. Release 2.1 is release 2.0 with spare
cells in the base layers, a metal revision field that software can read, and
a scripted stage that carries a metal-only ECO. Its function is 2.0's apart
from the new read-only field.

Plan
----

Mix
~~~

The mix follows the cells that release 1.1's functional ECO added to the
routed database of release 1.0. That change added 180 cells:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells added
     - Share
   * - inverters (``INVx1``, one ``INVx4``)
     - 64
     - 36%
   * - scan flip-flops used as registers without reset (``SDFHx1``)
     - 38
     - 21%
   * - AND-OR gates (``AO21``, ``AO32``, ``AO331``, ``AO332``)
     - 28
     - 16%
   * - AND and OR gates of two to five inputs
     - 17
     - 9%
   * - NAND2 and NOR2
     - 13
     - 7%
   * - XOR2 and XNOR2
     - 6
     - 3%
   * - OR-AND gates (``OA21``, ``OA211``, ``OA33``) and ``AOI21``
     - 6
     - 3%
   * - buffers (``BUFx2`` to ``BUFx24``)
     - 5
     - 3%
   * - ``AND3``, ``OR2``, other
     - 3
     - 2%

The registers of this design have no asynchronous reset, apart from the
reset synchronizers, whose flags are set asynchronously (``DFFASRHQNx1``).
A fix of the crossings' reset behaviour can need such a flag, so each cluster
holds one.

Each cluster holds the same set of cells, all of the design's own LVT
flavour and of the smallest drive the design uses for each function:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Width (um)
   * - ``INVx1``
     - 3
     - 0.162 each
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``
     - 1 each
     - 0.324 each
   * - ``AOI21xp5``, ``OAI21xp5``, ``BUFx2``
     - 1 each
     - 0.270 each
   * - ``AO22x1`` (a multiplexer with its inverter), ``XOR2xp5``
     - 1 each
     - 0.486 each
   * - ``SDFHx1``, register without reset
     - 2
     - 1.350 each
   * - ``DFFASRHQNx1``, register with asynchronous set and reset
     - 1
     - 1.404
   * - ``TIELOx1`` (two) and ``TIEHIx1`` (one), the cluster's tie-offs
     - 3
     - 0.162 each

A cluster is 13 gates, 3 registers and 3 tie cells, 8.48 um of row, or
2.29 um2.

Reach and count
~~~~~~~~~~~~~~~

The pool is sized for this fix: a change of up to 13 gates and 3 registers
whose cone lies anywhere in the block, each spare within 20 um of every cell
of the cone. A larger change takes the next clusters, at about twice the
distance.

The clusters are placed from the stitched global placement. The logic cells
(taps and macros aside) are grouped by k-means into one cluster for every 900
cells, so that the clusters stand denser where the logic is denser. Where a cell is still more than 18 um from every cluster, a
further cluster is placed at the centroid of such cells until none is. Each
cluster stands at the logic cell nearest its centroid, so that it never falls
inside a macro or its halo. With about 42,000 logic cells this gives about 50
clusters, about 115 um2, 1.4% of the standard-cell area. Legalization moves
a cluster's cells by a micron or two, so the reach is checked at 20 um on
the final placement.

Tie-offs, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied. The logic inputs go to one ``TIELOx1``, the
registers' data, clock, scan input and scan enable to a second one, and the
set and reset inputs of ``DFFASRHQNx1`` to the ``TIEHIx1``. Outputs are left
unconnected. The spares and their tie nets are marked do-not-touch, so that
repair neither sizes nor buffers them.

The spare registers are clocked by their tie-off, not by a clock branch. A
tied clock costs no clock power and adds no sink to the trees, so skew,
insertion and hold of release 2.0's registers are unchanged by the spares. An
ECO that uses a spare register connects its clock pin to the leaf net of a
register of the same domain nearby, and the stage and sign-off then judge
that leaf's slew, skew and hold.

The spares are inserted after the scan chains are stitched, so they are in no
chain. Their faults are untestable while they are unused, since they drive
nothing. A register that an ECO takes from the spares stays outside the
chains, so it and the new gates of its cone are tested only through the
function. Both points are part of the coverage notes.

Every spare and every tie cell of the spares has a name that starts with
``spare_``, with the cluster number next (``spare_c07_nand2``).

Metal revision
~~~~~~~~~~~~~~

``REVISION`` is a new read-only register at ``0x03C``, an offset that
release 2.0 reads as zero and that no check claims. It holds the base-layer
release in bits 15 to 8 (``0x21``) and the metal revision in bits 3 to 0
(0 at release 2.1). The base-layer release is a constant of the RTL. Each
metal revision bit is a ``revision_strap`` with an instantiated ``TIEHIx1``
and ``TIELOx1`` and the bit taken from one of them. Synthesis sees the tie
cells as instances and cannot fold the bits into constants, so the read
multiplexer keeps an input for each bit. A metal revision moves that input's
wire from one tie cell to the other.

Stages
~~~~~~

Spare insertion is a stage of its own between scan stitching and detailed
placement (``2_2_spares``), rather than a fill of release 2.0's placement
gaps. The new field changes the netlist, so release 2.0's placement cannot be
kept cell for cell in any case. Inserting at placement lets the legalizer,
the trees and repair work around the spares. The spares are legalized with
the rest and then fixed in place.

The ECO stage (``make eco-trial TRIAL=NAME``) runs on a copy of 2.1's final
database:

#. It applies the trial's RTL patch to a copy of ``rtl/`` and synthesizes it
   with the frozen synthesis script and settings.
#. It takes the cones of the registers and straps that the trial lists,
   bounded by registers, macros, instantiated cells and ports that the
   database holds under the same name, and maps each cone onto the spare
   kinds alone.
#. It assigns each mapped gate to the nearest free spare of its kind within
   20 um of the cone, and stops if one is missing. It adds no instance and
   moves no cell, fill included.
#. It rewires the spare pins and the changed endpoints, reroutes only the
   touched nets, checks setup and hold at every mode and corner, and stops if
   they fail.
#. It streams the GDS and reports the spares used by kind and cluster, the
   nets rerouted, and the metal and via layers whose shapes changed.

Each trial is signed off with its own configuration, with the locked limits
and a ``[frozen]`` table that keeps base layers, ports, pin order, pins and
outline against 2.1's final DEF.

Expected effects
~~~~~~~~~~~~~~~~

The spares add about 0.6 points of utilization at the stitched placement
(54.2% to about 54.8%, the target being 54% within one point). Their leakage
is that of about 800 minimum-size LVT transistors, a few microwatts against
release 2.0's 9.26 mW of standard-cell power in rate B. With tied clocks they
add no clock power. Legalization around the clusters moves neighbouring cells
by up to a few microns, so setup, hold and skew are expected to stay within
the usual run-to-run spread of this flow.
