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
holds one. Each cluster holds the same set of cells, all of the design's LVT
flavour and of the sizes that the design's synthesis may use:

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
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - 0.432 each
   * - ``BUFx2``
     - 1
     - 0.270
   * - ``AO22x1`` (a multiplexer with its inverter), ``XOR2x1``
     - 1 each
     - 0.486 and 0.648
   * - ``SDFHx1``, register without reset
     - 2
     - 1.350 each
   * - ``DFFASRHQNx1``, register with asynchronous set and reset
     - 1
     - 1.404
   * - ``TIELOx1`` (two) and ``TIEHIx1`` (one), the cluster's tie-offs
     - 3
     - 0.162 each

A cluster is 13 gates, 3 registers and 3 tie cells, 8.96 um of row in three
rows, or 2.42 um2.

Reach and count
~~~~~~~~~~~~~~~

The pool is sized for this fix: a change of up to 13 gates and 3 registers
whose cone lies anywhere in the block, each spare within 24 um (Manhattan)
of a cell of the cone. A larger change takes the next clusters.

The clusters are placed from the global placement. The logic cells (taps and
macros aside) are grouped by k-means into one cluster for every 900 cells,
so that the clusters stand denser where the logic is denser. Clusters are
then added until every logic cell and every signal pin is within 18 um of
one, since the port buffers move next to their pins after this placement.
Three rows of a cluster, legalization and the port buffers add up to about
6 um, so the reach is checked at 24 um on the final layout.

Tie-offs, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~~

The gates' inputs go to one ``TIELOx1``, the registers' data inputs to a
second one, and the set and reset inputs of ``DFFASRHQNx1`` to the
``TIEHIx1``. Gate outputs are left unconnected. The spare gates, the tie
cells and their nets are marked do-not-touch and fixed, so that repair
neither sizes nor buffers them.

Every spare register takes the clock net of the nearest ungated register,
before the trees are built, so that the trees balance it and sign-off times
it like any other register. Its tied data input keeps it from switching, so
it costs the power of its clock pin. The spares are inserted before the scan
chains are stitched, so the spare ``SDFHx1`` are in the chains, with the
scan enable net of their nearest flip-flop. They are tested by the shift,
and a spare register that an ECO uses stays in its chain. The spare
``DFFASRHQNx1`` is no scan cell and is in no chain, like the reset
synchronizers. A spare gate drives nothing, so its faults are untestable
until an ECO uses it.

Every spare and every tie cell of the spares has a name that starts with
``spare_``, then the cluster number (``spare_c07_nand2``). Their tie nets
end in ``_net``.

Metal revision
~~~~~~~~~~~~~~

``REVISION`` is a read-only register at ``0x03C``, an offset that release
2.0 read as zero and that the bench does not claim. It holds the base-layer
release in bits 15 to 8 (``0x21``) and the metal revision in bits 3 to 0 (0
at release 2.1). Each metal revision bit is a ``revision_strap`` with an
instantiated ``TIEHIx1`` and ``TIELOx1``, and the bit is taken from one of
them. Synthesis keeps both cells and a read input for each bit. Both tie
cells of a strap stand beside the gate that reads the bit, so a metal
revision moves a short wire from one tie cell to the other.

Stages
~~~~~~

The spare stage (``2_1_spares``) stands between global placement and scan
stitching. The new field changes the netlist, so release 2.0's placement
could not have been kept cell for cell, and inserting at placement lets the
stitching, the legalizer, the trees and repair work around the spares.

The ECO stage (``make eco-TRIAL``) starts from a copy of 2.1's final
database:

#. It applies the trial's RTL patch to a copy of ``rtl/`` and synthesizes it
   with the frozen synthesis script and settings.
#. It takes the cones of the registers and straps that the trial lists. It
   evaluates every net of these cones and of the start layout's cones of the
   same registers over their boundary, every pattern where there are up to
   16 boundary nets, and reuses each start net of a needed value or its
   complement. Only the rest is mapped, onto the spare kinds alone.
#. It gives each mapped gate the nearest free spare of its kind within 24 um
   of its endpoint and boundary cells. A register that changes kind (such as
   one that gains an asynchronous set) takes a spare register of the new
   kind, and the old cell's loads move to it, apart from its scan link.
#. It rewires on the database copy, adds and moves no cell (fill included),
   reroutes only the touched nets, and stops on a router or antenna
   violation or on a setup or hold miss at either corner of any mode.
#. It streams the GDS and reports the spares used by kind and cluster, the
   nets rerouted, and the metal and via layers whose shapes changed.

Each trial is signed off with its own configuration, generated from the main
one (``make trial-configs``), with a ``[frozen]`` table that keeps base
layers, ports, pin order, pins and outline against 2.1's final DEF and names
the layers that its report gave.

Review
------

The plan above is the plan after its review. The plan as first written
clocked the spare registers by their tie cells, kept the spares off the
chains, remapped whole cones, measured reach in Euclidean distance from the
placed cells alone and took three kinds that synthesis bars. Its review (one
reviewer, design review "Spare cells and metal-only ECO, release 2.1", S1 to
S9) showed a failing case for each, and each fix above answers one:

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix in the plan
   * - S1, S2: tied clocks and unchained scan flops fail the timing and
       scan checks
     - spares clocked and chained, inserted before stitching
   * - S3: a strap flip changes lower layers, and the unused tie cell stood
       25 um away
     - strap pairs beside their gate, fixed and do-not-touch
   * - S4: whole cones overrun the spares; kind changes rename registers
     - reuse of start nets of equal value, registers matched by RTL name
   * - S5: reach Euclidean, and 1,604 components unread
     - Manhattan reach over every component and signal pin
   * - S6: the second trial had no change or test
     - trial ``flush_start`` (below)
   * - S7: three barred kinds
     - ``AOI21x1``, ``OAI21x1``, ``XOR2x1``
   * - S8, S9: utilization unchecked with spares; do-not-touch blocks
       rewiring
     - floorplan check after the spare stage; the ECO stage lifts the mark
       for its own changes

Insertion
---------

The release run of 2.1 (a fresh clone of ``86d8297``, empty build folder,
``make signoff RECORD=1``, 1,702 s) placed 79 clusters, 49 by k-means and 30
for reach, 1,501 cells of 191.2 um2, 2.0% of the 9,654 um2 of standard
cells. Legalization moved no cell more than 1.4 um at the spare stage. The
farthest logic cell lies 23.3 um from a spare of its farthest kind
(``XOR2x1``), along the south edge, where the port buffers stand at their
pins. The first checks of the stage's output failed in these ways, each
fixed before the release run:

* The first sites came from a regex that skipped components with a SOURCE
  attribute, and the cluster rows were looked up by index in a list of row
  segments, so clusters near the macros landed far from their sites.
* Port buffers moved to their pins after placement stood 23 to 26 um from
  the nearest spares, so the pins now count in the reach.
* A spare that took the scan enable at its port missed hold by 0.3 ps at FF
  in ``make check-scan-enable`` (``spare_c00_register_0``, next to the pin).
  Each spare now takes its nearest flip-flop's enable net.
* Sign-off's netlist reader refused the final netlist, since each spare tie
  cell and its net had the same name. The nets now end in ``_net``.

.. image:: ../doc/images/spares.png
   :width: 600

The picture marks the spare cells in red, enlarged, and the revision straps
in green, on the release run's final placement (``make spare-image``).

.. list-table:: Release 2.1 against 2.0, release runs
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Utilization at stitched placement
     - 54.16%
     - 54.81% with spares, 54.03% without
   * - Cells after repair
     - 56,643
     - 59,021
   * - Standard-cell area
     - 9,424.9 um2
     - 9,654.1 um2
   * - Setup, func_A SS / func_B / scan_shift
     - +226.8 / +239.7 / +629.8 ps
     - +215.5 / +233.8 / +276.3 ps
   * - Hold, FF
     - +9.2 ps
     - +9.1 ps
   * - Skew, worst
     - 24.0 ps
     - 33.7 ps (clk_core_mux, func_B, SS)
   * - clk_core insertion, func_B SS
     - 361.8 ps
     - 391.6 ps
   * - SLVT share
     - 2.3%
     - 2.2% (1,276 of 59,021)
   * - IR drop, VDD / VSS
     - 0.75% / 0.47%
     - 0.75% / 0.51%
   * - Scan flops in 16 chains
     - 14,047
     - 14,205 (158 spares)
   * - Scan enable hold, flops at FF
     - +14.7 ps
     - +39.9 ps
   * - Power, func_A SS workload, total
     - 58.69 mW
     - 58.88 mW
   * - Power, func_B SS rate_b run, total and standard cells
     - 53.50 mW, 9.26 mW
     - 53.62 mW, 8.38 mW by class (10.92 mW with all leakage)
   * - Power, scan_shift SS, total and standard cells
     - 12.80 mW, 5.86 mW
     - 12.84 mW, 5.91 mW
   * - Views against flat timing
     - 1.49 ps
     - 1.44 ps (``hrdata[14]``, func_B, SS)
   * - Coverage, lines / branches
     - 98.9% / 98.1%
     - 98.7% / 98.0%

Sign-off ended SIGNOFF PASS with 29 checks and every project check passing,
its ``frozen`` check holding ports, pin order, pins and outline to the DEF
that ``make release-2-0`` rebuilt from ``05dd620`` (in 193 s, to the
recorded checksum). The lines that read ``REVISION`` are not covered by the
locked bench, which does not read it; ``make check-revision`` reads it on
the routed netlist.

The power of func_B was measured by ``make power-b`` and scan_shift by
``make power-scan`` in the release run's clone. Release 2.1's breakdown puts
the leakage of standard cells and SRAMs into one row (2.54 mW in func_B), so
its standard-cell power is given as the classes alone and with all of that
leakage; either way it stays at least 29.1% below release 1.1's 15.41 mW.
The spares' own share was not measured. Their leakage is about 0.2 uW a
cluster at SS, some 16 uW in all, by the Liberty values that the review
summed, and their 237 registers switch only their clock pins. At the mean
sequential power of a register in func_A (5.63 mW over 14,340 cells, 0.39
uW) they would take at most about 0.09 mW; this is an estimate.

Setup in scan_shift fell from +629.8 to +276.3 ps, and the insertion in
func_B rose by 29.8 ps. The 237 spare registers are sinks of the trees, but
neither change was traced to its cause; both stay inside their limits.

Trials
------

Both trials start from the release run's final database, which the main
build reproduced to the same DEF checksum.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spares
     - Nets rerouted
     - Masks changed
     - Stage timing
   * - ``metal_revision``
     - ``METAL_REVISION`` 0 to 1: bit 0's loads move to its tie-high cell
     - none
     - 2
     - M1, M2, M3; V1, V2
     - setup +211.6 ps, hold +9.3 ps
   * - ``flush_start``
     - each flush follower's ``resetting`` set by its reset at once
     - 2 ``DFFASRHQNx1``, 2 ``INVx1`` (1.6 to 14.3 um from their cones)
     - 19
     - M1 to M7; V1 to V6
     - setup +211.6 ps, hold +9.3 ps

The metal revision trial misses the plan's aim of one or two layers. The tie
cells' pins are on M1 and the gate beside them reads the bit on M1, so the
router reaches them through V1 and M2, and it jogs through M3 to change
track. Meeting the aim needs both tie outputs and the gate's input brought
up to one upper layer by via stacks drawn in the base layers, which release
2.1 does not have. Its own test, ``make check-eco-metal_revision``, reads
``0x00002101`` on the trial's routed netlist and fails on 2.1's netlist,
which reads ``0x00002100``.

Finding F13 had no fix of the kind a metal fix carries while the setting of
the phase needed the follower's own reset under way. The trial's change sets
``resetting`` asynchronously by the follower's reset and clears it one edge
after the first edge out, so the leader sees the follower in reset before
the follower's clock has run and sets its phase. ``make
check-flush-start-early-patched`` passes on the patched RTL and ``make
check-flush-start-early`` fails on 2.1's. The patched RTL also passes the
locked bench, the crossing flush runs, their 300-seed sweep and the formal
handshake and buffer checks (``mk/eco_flush_start.mk``). The change moves
``resetting``'s loads on both sides of each crossing, so its wires span the
units and touch every signal layer.

Each trial was signed off on the main build's copy of the release
database with its own configuration (``make signoff-eco-TRIAL RECORD=1``):

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Verdict
     - Notes
   * - ``flush_start``
     - ``cae34d6``
     - SIGNOFF PASS, 29 checks, 1,136 s
     - frozen: base layers, ports, pin order, pins, outline and V7 to M9
       with 0 changes; equiv proves the spares against the patched RTL's
       synthesis; setup +215.5 ps and hold +9.1 ps as the release; rtl rests
       the two replaced registers (listed under ``[[retimed]]``) and 87 of
       44,267 other points on random cycles
   * - ``metal_revision``
     - ``f7c7280``
     - SIGNOFF PASS, 29 checks, 945 s
     - frozen: base layers, ports, pin order, pins, outline and V3 to M9;
       its extra bench reads ``0x00002101`` on the RTL and the netlists

The first sign-off of each trial failed, and each failure led to a fix of
the stage or the configuration, not of the trial:

* The metal revision trial's extra bench printed its own verdict last, where
  sign-off reads ``BENCH PASS``, so coverage and mutants stopped.
* Sign-off's frozen ``layers`` are the layers that must stay as they were;
  the configurations first listed the changed ones.
* The flush start trial's crossing entry still named the two replaced
  registers, whose old cells no longer cross, and the rtl check paired the
  RTL's ``resetting`` with the old cell of that name.
* A trial's run never wrote its record, since the make rule expanded the
  record flag too early.

Not run or not met
------------------

* The flip of a revision bit in one or two upper layers (above).
* The trial changes were not simulated on their routed netlists beyond
  ``make check-eco-metal_revision``; the trial's sign-off proves each final
  netlist against its patched synthesis and RTL.
* A spare gate's faults stay untested until an ECO uses it, and the spare
  ``DFFASRHQNx1`` is in no chain.
* The stage maps only plain logic: a new clock gate, latch or falling-edge
  register stops it.
