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
func_B rose by 29.8 ps. Both stay inside their limits, and both are traced
below ("Figures that moved from release 2.0").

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

Figures that moved from release 2.0
-----------------------------------

Three figures of the table above moved between the release runs and were
traced on both release builds. No spare cell stands on any of the traced
paths, though the spares changed the placement that the trees were built on.
The skew and the insertion come from the clock trees below the core root,
which grew unevenly in release 2.1. The scan_shift setup slack comes from hold
padding on the ``core_rst_n`` input, which the hold repair placed where the
path to the divider's hold synchronizer shares it, and from the later scan
clock that the port delays are referenced to.

Every figure below was made by ``make release-compare``
(``mk/release_compare.mk``), which loads each release build's final DEF and extraction, one mode and
corner a session, as the clock latency check does, and reads the extraction
ahead of the constraints, as sign-off does::

    make -j2 release-compare BUILD=<own folder> COMPARE_OLD=<2.0 build>/layout \
        COMPARE_NEW=<2.1 build>/layout \
        'COMPARE_SINKS=u_rs_decoder/u_delay_line/g_row[68].stored[3]$$_DFF_P_/CLK u_chunk_fifo/u_bank3/u_ram/clk'

It times func_B at SS and scan_shift at SS and FF (280 s with two sessions of
two threads). It reproduces the clock latency check's figures of both
releases to the tenth and release 2.0's scan_shift slack. Release 2.1's
scan_shift slack comes out at +273.9 ps against sign-off's +276.3 ps, since
the layout's extraction is not sign-off's own. The tree-stage figures came
from the same target on the placement's estimate (68 s)::

    make release-compare ... COMPARE_DEF=3_cts.def COMPARE_SPEF= COMPARE_RUNS=scan_shift_FF

Scan shift setup
~~~~~~~~~~~~~~~~

The worst scan_shift path at SS is the same in both releases: ``core_rst_n``
to ``u_clock_control/u_divider_hold_sync/stage1$_DFF_P_/D``, bounded by the
5,000 ps maximum delay from ``scan_clk`` to ``clk_core``. The port's 4,000 ps
input delay is referenced to the register clock pin nearest the mean
``scan_clk`` arrival, and that reference is kept when clock latency is
ignored, so the path pays for every picosecond the scan clock tree gains.
From sign-off's scan_shift SS setup report, release 2.0::

    0.0264    0.0005    0.2538 ^ u_frl_rx/u_pack/first_half[35]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
              4.0000    4.2538 v input external delay
    0.0150    0.0013    4.2551 v core_rst_n (in)
    0.0088    0.0227    4.2778 v hold4839/Y (BUFx2_ASAP7_75t_L)
    0.0129    0.0293    4.3072 v hold4840/Y (BUFx4_ASAP7_75t_L)
    0.0413    0.0299    4.3371 v input2547/Y (BUFx3_ASAP7_75t_SL)
    0.0210    0.0221    4.3592 ^ _71460_/Y (INVx1_ASAP7_75t_SL)
                        0.6298   slack (MET)

and release 2.1, where the 13 hold cells stand among six other buffers::

    0.0317    0.0028    0.2920 ^ u_rs_decoder/u_delay_line/g_row[47].stored[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
              4.0000    4.2920 v input external delay
    0.0150    0.0014    4.2934 v core_rst_n (in)
    0.0126    0.0309    4.3243 v hold3806/Y (BUFx4_ASAP7_75t_L)
    ...
    0.0117    0.0230    4.4822 v hold13522/Y (BUFx2_ASAP7_75t_L)
    0.0126    0.0184    4.5006 v input2550/Y (BUFx6f_ASAP7_75t_SL)
    0.0084    0.0190    4.5196 v hold3488/Y (BUFx3_ASAP7_75t_SL)
    ...
    0.0214    0.0219    4.7012 v load_slew12115/Y (BUFx6f_ASAP7_75t_SL)
    0.0159    0.0146    4.7158 ^ _71632_/Y (INVx1_ASAP7_75t_SL)
                        0.2763   slack (MET)

.. list-table:: ``core_rst_n`` to the divider's hold synchronizer, scan_shift SS, sign-off (ps)
   :header-rows: 1

   * - Part
     - 2.0
     - 2.1
   * - Reference pin latency
     - 253.8
     - 292.0
   * - Hold cells (count and delay)
     - 2, 52.0
     - 13, 289.3
   * - Other cells and wire
     - 53.4
     - 134.6
   * - Setup time
     - 10.9
     - 7.8
   * - Slack
     - +629.8
     - +276.3

The port reaches 16 pins, all in ``u_clock_control``: the RESETN pins and
bypass multiplexers of the five reset synchronizers it feeds, and the
divider's hold synchronizer. In release 2.0 two hold cells stand ahead of
the port buffer, and the others sit on branches toward the synchronizers. In
release 2.1 seven stand ahead of the port buffer, so every load takes them,
and six more stand on the branch that also carries the divider's hold
synchronizer. Ten of the 13 were inserted by the hold repair after the clock
trees and three by the repair after global routing. They serve the removal
check of the reset synchronizers against ``scan_clk``, which only scan_shift
times, since the functional modes exempt the reset ports from hold checks.
The repair pads every hold and removal check to a margin of 10 ps. At
the tree stage, the synchronizer of ``u_frl_sees_core`` was clocked 32.8 ps
after the reference pin at FF, against 15.8 ps for 2.0's tightest case,
because the scan clock's spread had doubled:

.. list-table:: Removal through ``core_rst_n``, scan_shift FF
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - ``scan_clk`` spread at the tree stage
     - 19.7 ps
     - 36.9 ps
   * - Tightest removal slack at the tree stage
     - 26.1 ps (``u_core_reset_sync``)
     - 10.4 ps (``u_frl_sees_core/u_reset_sync``)
   * - Tightest removal slack through the port's first cell, final layout
     - 18.8 ps
     - 47.8 ps
   * - ``scan_clk`` mean arrival, final layout, SS
     - 253.2 ps
     - 292.5 ps

On the routed layout the padding is about 38 ps at FF more than the margin
asks for, and no later step took a hold cell out. No spare cell
stands on the net. The spares' scan enable nets carry no timed path, since
``scan_en`` is held by case analysis in every mode, and the path is no chain
path (the worst ``scan_clk`` path goes from port to port, +1,037.4 and
+1,141.0 ps).

The fix for the next base-layer release is in the constraints. The
scan_shift constraints should give the three reset ports the hold exception that the functional
modes give them, so that the repair has no reason to pad ``core_rst_n``.
This rests on the tester holding the resets still during shift, which must
be confirmed with the test program. The tree fix below brings back the
earlier reference.

Clock core insertion in func_B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latest ``clk_core_mux`` sink of func_B at SS is
``u_rs_decoder/u_delay_line/g_row[68].stored[3]$_DFF_P_/CLK`` in release
2.1, at 391.6 ps. In release 2.0 that pin arrived at 352.1 ps, and the
latest was the clock pin of ``u_chunk_fifo/u_bank3/u_ram`` at 361.8 ps
(380.4 ps in 2.1). From the clock latency check's path report, release 2.0's
latest sink::

    30.1  171.5 ^ u_clock_control/u_root_core/u_mux/Y (AO22x2_ASAP7_75t_SL)
    24.6  359.3 ^ clkbuf_0__15034_/Y (BUFx12f_ASAP7_75t_SL)
     2.5  361.8 ^ u_chunk_fifo/u_bank3/u_ram/clk (fakeram_256x64)

and release 2.1's::

    25.7  170.5 ^ u_clock_control/u_root_core/u_mux/Y (AO22x2_ASAP7_75t_SL)
    39.6  298.3 ^ clkbuf_leaf_6__14872_/Y (BUFx12f_ASAP7_75t_SL)
    26.9  325.2 ^ u_rs_decoder/u_delay_line/g_row[68].u_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
    25.5  350.7 ^ clkbuf_0__14953_/Y (BUFx6f_ASAP7_75t_SL)
    39.6  390.3 ^ clkbuf_leaf_4__14953_/Y (BUFx4_ASAP7_75t_SL)
     1.3  391.6 ^ u_rs_decoder/u_delay_line/g_row[68].stored[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

At the core root multiplexer the two releases agree within 1 ps. The
40.5 ps gained below it lie in the leaf level above the row's clock gate and
in the gate's own tree, where 2.1 has smaller buffers under more load:

.. list-table:: Clock path of ``g_row[68].stored[3]``, func_B SS (arrival, ps)
   :header-rows: 1

   * - Stage
     - 2.0
     - 2.1
   * - Divider clock pin
     - 32.7
     - 36.6
   * - Core root multiplexer
     - 171.5
     - 170.5
   * - Third tree level
     - 253.0 (``BUFx6f``, 2 loads)
     - 258.7 (``BUFx12f``, 9 loads, 37.7 fF)
   * - Leaf buffer, feeding the row gates
     - 277.7 (10 loads, 22.4 fF)
     - 298.3 (16 loads, 36.6 fF)
   * - Row gate output
     - 304.3
     - 325.2
   * - Gated root buffer
     - 325.5 (``BUFx12f``, 4 loads)
     - 350.7 (``BUFx6f``, 7 loads)
   * - Gated leaf buffer
     - 351.2 (``BUFx6f``, 14 loads)
     - 390.3 (``BUFx4``, 11 loads)
   * - Register clock pin
     - 352.1
     - 391.6

No spare register hangs on this path, since spares take only ungated clock
nets. The tree stage's log shows where the two builds parted. Its tree
repair round (the ``clock_tree_repair`` hook, described in Tools, section
Hooks) is kept only when the estimated worst slack improves. In 2.0 it
made hold worse and was undone. In 2.1 it bought 1.5 ps of estimated hold
slack, which the hold repair mends in any case, and it was kept with wider
trees:

.. list-table:: Tree stage estimates, before and after the repair round (ps)
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - ``clk_core_mux`` skew
     - 38.3, 44.5 undone
     - 42.6, 47.3 kept
   * - ``scan_clk`` skew
     - 34.1, 53.2 undone
     - 38.4, 60.9 kept
   * - ``frl_rx_clk`` skew
     - 21.2, 24.3 undone
     - 20.5, 27.4 kept
   * - Worst hold slack
     - -104.0, -108.4
     - -78.6, -77.1
   * - ``clk_core_mux`` insertion in func_B after the stage
     - 384.9
     - 418.6 (target 420.0)

The round works within the 80 ps skew limit of the layout settings, so
nothing stopped it. The spare cells changed the placement that the trees
were built on, and so which way the round's judgement fell. That share was
not measured, since no build without spares was made.

The fix for the next base-layer release is in the tree repair hook: judge
its rounds by skew rather than by worst slack, or give it a skew limit near
the built trees' own spread (about 40 ps) in place of the 80 ps limit.

.. list-table:: func_B SS, ``clk_core_mux``
   :header-rows: 1

   * - Figure
     - 2.0
     - 2.1
   * - Insertion (latest sink)
     - 361.8 ps
     - 391.6 ps
   * - Mean arrival
     - 351.8 ps
     - 372.9 ps

Worst clock skew
~~~~~~~~~~~~~~~~

The worst skew is ``clk_core_mux`` in func_B at SS in both releases. Its
latest sink is the one traced above, and its earliest is a lockup latch in
both (``scan_lockup_2`` at 337.8 ps in 2.0, ``scan_lockup_1`` at 357.9 ps in
2.1). The 9,359 sinks that both releases have moved later by 2.2 to 40.1 ps,
21.1 ps on the mean, so the spread widened with the uneven growth of the
trees above. The cause and the fix are those of the insertion. From the
clock latency check, release 2.0 and release 2.1::

    func_B  SS  clk_core_mux  9360  12  337.8  361.8  scan_lockup_2/CLK  u_chunk_fifo/u_bank3/u_ram/clk
    func_B  SS  clk_core_mux  9477  12  357.9  391.6  scan_lockup_1/CLK  u_rs_decoder/u_delay_line/g_row[68].stored[3]$_DFF_P_/CLK

The 117 spare registers on ``clk_core_mux`` arrive between 360.3 and
379.7 ps. Without them the earliest and latest sinks of 2.1 stay the same.
The other clocks spread likewise:

.. list-table:: Skew, latest minus earliest sink (ps)
   :header-rows: 1

   * - Clock, mode, corner
     - 2.0
     - 2.1
     - 2.1 without spares
   * - ``clk_core_mux``, func_B, SS
     - 24.0
     - 33.7
     - 33.7
   * - ``frl_rx_clk``, func_B, SS
     - 21.3
     - 30.2
     - 30.2
   * - ``hclk``, func_B, SS
     - 10.5
     - 17.7
     - 17.7
   * - ``scan_clk``, scan_shift, SS
     - 16.3
     - 49.1
     - 49.1

Sign-off's own skew figure also rose, from 21.7 to 52.4 ps, and was not
traced to its clock. Release 2.1's base layers stay as they are. Every figure
above is inside its limit.

The trace did not cover these points:

* No build of 2.1 without spares, or with the tree repair round undone, was
  made, so the fixes above are not yet measured.
* The tree-stage figures come from the repaired tree-stage DEF, with the
  constraints read on it. The reference pin that the flow's own repair saw
  before the round was not reproduced.
* The three hold cells added after global routing were not traced to their
  check.
* The trunk's removal slack on the final layout (18.8 and 47.8 ps) came from
  working sessions of the same loading that report through the port's first
  cell, and the port's fan-out from a walk of both final netlists. The target
  does not remake either.
* Sign-off was not run again. Its reports of both release runs were read as
  they stand.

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
