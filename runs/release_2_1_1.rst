Release 2.1.1, metal revision 1
===============================

Release 2.1.1 is the first metal spin of release 2.1. It carries two RTL
changes as one metal-only ECO on a copy of 2.1's routed database: each flush
follower's ``resetting`` is set by its own reset at once (design review,
finding F13), and ``METAL_REVISION`` goes from 0 to 1, so that ``REVISION``
reads ``0x00002101``. The base layers, RTL and scripts of 2.1 stay as they
are.

The change
----------

The patch ``eco/release_2_1_1/rtl.patch`` changes ``rtl/ahb_regs.sv``
(``METAL_REVISION``) and then ``rtl/flush_follower.sv``, in that order. It is
the two trial patches of release 2.1 joined, and make applies it to a copy of
``rtl/`` in ``build/eco/release_2_1_1/src``. The ECO points are bit 0 of the
revision strap and the two ``resetting`` registers. The trials' own
configurations were retired; they stand at ``f7c7280`` with their results in
the run record "Spare cells and the metal-only ECO stage of release 2.1".

The ECO stage (``make eco-release_2_1_1``) synthesizes the copy with the
frozen settings, compares the new cones of the two registers with the start
layout's, maps the difference onto the spare kinds, takes the nearest free
spares, rewires them with no cell added or moved, and reroutes the touched
nets. Its log in the release run::

    release 2.1: PASS final DEF sha256 c5ab3d12f8c80f2f16943b998edf5bdf2ec8cd873d40cda4f136492da500f687
    eco cones: 2 registers (2 new, 2 of them in place of a register of another kind, 0 renamed by synthesis), 7 cells in the new cones, 7 of them left after reusing 0 start nets (every pattern of 4 boundary nets), 1 straps moved
    eco assign: 4 spares (2 DFFASRHQNx1_ASAP7_75t_L, 2 INVx1_ASAP7_75t_L), 1 straps, 13 connections
    eco: 13 connections made, 20 nets touched, 1 nets left without load removed
    eco: 20 nets rerouted, 0 router violations, 0 antenna violations
    eco: worst setup 211.6 ps, worst hold 9.3 ps

.. list-table:: Spares used
   :header-rows: 1

   * - Spare
     - Kind
     - Cluster
     - Takes
     - Distance
   * - ``spare_c57_register_reset``
     - ``DFFASRHQNx1``
     - 57
     - ``u_lane_buffer/u_follower/resetting``
     - 6.7 um
   * - ``spare_c57_inv_2``
     - ``INVx1``
     - 57
     - its data input, from ``was_reset``
     - 1.6 um
   * - ``spare_c28_register_reset``
     - ``DFFASRHQNx1``
     - 28
     - ``u_dp_tx/u_read/u_flush_follower/resetting``
     - 14.3 um
   * - ``spare_c28_inv_0``
     - ``INVx1``
     - 28
     - its data input, from ``was_reset``
     - 1.8 um

The revision strap of bit 0 moves to its cluster's tie-high cell. The old
``resetting`` cells stay in place and on their chains, with no functional
load. The ECO report (``layout/eco_report.txt``)::

    cells: 375144, 0 added, 0 removed, 0 moved, 0 of another master (fill and taps included)
    nets rerouted: 21
    layers changed (shapes added or removed): M1 82, M2 321, M3 247, M4 108, M5 49, M6 32, M7 8, V1 82, V2 156, V3 78, V4 29, V5 13, V6 16
    masks changed: 7 metal (M1 M2 M3 M4 M5 M6 M7), 6 via (V1 V2 V3 V4 V5 V6)

The mask list of the spin is M1 to M7 and V1 to V6, thirteen masks. V7, M8,
V8 and M9 do not change, and the sign-off configuration holds them. The
register change reaches up to M7 because the spare registers' clock and set
nets are routed to other leaves and synchronizers. The revision flip alone
changed M1 to M3, V1 and V2 in its trial. The final DEF of 2.1.1 has the
SHA-256 in ``runs/release_2_1_1.sha256`` (5480b10b...), and the main build
gave the same DEF.

Sign-off run
------------

The release run is ``make signoff RECORD=1`` on a fresh clone of ``d90c896``
with an empty build folder, at 8 threads. It rebuilt release 2.0 from
``05dd620`` for the macro check (311 s, checksum matched), built release
2.1's base from main's files and matched its release run's final DEF
(``c5ab3d12...``, ``runs/release_2_1.sha256``; with one digit of that
file changed, ``make release-2-1`` stops with ``release 2.1: FAIL final DEF
sha256``), built the ECO, and ran
sign-off on ``signoff/cyllene_pcon_2_1_1.toml`` and every project check on
the ECO's routed database. Continuous integration ran beside it for its first
13 minutes.

The configuration is generated from the main one (``make eco-configs``) with
the same limits. ``[frozen]`` keeps ``base_layers``, ``ports``,
``pin_order``, ``pins`` and ``outline`` against 2.1's final DEF, with V7,
M8, V8 and M9 named as unchanged layers. Its exceptions are the two
``resetting`` registers under ``[[retimed]]`` (the old cells keep the RTL's
names, and equivalence pairs the spares), one ``[[crossing]]`` from the two
spare registers to the two leaders' handshake synchronizers, and the two old
names taken out of the handshake crossing's sources. An extra bench reads
``REVISION`` as ``0x00002101`` on the RTL and the netlists. From the run::

    PASS  frozen       9 of 9 items passed, 301 s
    PASS  equiv        6 of 6 items passed, 720 s
    PASS  rtl          7 of 7 items passed, 845 s
    SIGNOFF PASS cyllene_pcon_2_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Antennas are not applicable because the kit has no antenna rules; the ECO
stage's own antenna check found none. The frozen check's figures are 0 cells
added, 0 resized, 0 moved and 21 nets rerouted, with ``cells_removed`` 1.
The two DEFs hold the same 375,144 components in the same places, and the
netlists differ by the wires of the ECO, among them the net ``_15062_`` that
the ECO removed once the strap's old tie-low had no load left. Sign-off's
own figure was not traced further.

Figures before and after
------------------------

Release 2.1's figures come from its release run, and 2.1.1's from this one.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.1
     - 2.1.1
   * - Setup, func_A SS / func_B SS / scan_shift SS
     - +215.5 / +233.8 / +276.3 ps
     - +215.5 / +233.8 / +276.3 ps
   * - Hold, worst (FF)
     - +9.1 ps
     - +9.1 ps
   * - Clock skew, worst (``make check-skew``)
     - 33.7 ps
     - 33.7 ps
   * - clk_core insertion, func_B SS (``make check-insertion``)
     - 391.6 ps
     - 391.6 ps
   * - SLVT share
     - 2.2% (1,276 of 59,021)
     - 2.2% (1,276 of 59,021)
   * - IR drop, VDD / VSS
     - 0.75% / 0.51%
     - 0.75% / 0.51%
   * - Wire length
     - 372,723 um
     - 372,861 um
   * - Coverage, lines / branches
     - 98.7% / 98.0%
     - 98.9% / 98.1%
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - Views against flat timing
     - 1.44 ps
     - 1.44 ps (``hrdata[14]``, func_B SS)
   * - ``REVISION``
     - ``0x00002100``
     - ``0x00002101``

Coverage rose because the sign-off of 2.1.1 runs the revision bench beside
the design's own, which reaches the lines that read ``REVISION``. The
surviving control mutants are 98 and 108, as in 2.1.

Project checks on 2.1.1
-----------------------

Every project check ran on the ECO's routed database and its netlist, and
passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on 2.1.1
   * - ``check-floorplan``
     - pass on the base's stitched placement, which the ECO does not change
       (54.81%)
   * - ``check-skew``, ``check-insertion``
     - 33.7 ps worst (clk_core_mux, func_B, SS); 391.6 ps worst
   * - ``check-vt``
     - 1,276 SLVT of 59,021 cells, 2.2%
   * - ``check-scan``
     - 16 chains, 14,205 flip-flops, 4 latches, 1,904 shift cycles
   * - ``check-xprop``
     - no output unknown after each of 5 resets
   * - ``check-scan-enable``
     - flip-flops setup +3,726.6 ps (SS), hold +39.9 ps (FF); gates hold
       +122.4 ps (FF)
   * - ``check-spares``
     - 4 used and connected, the rest tied, base reach 23.3 um
   * - ``check-revision``
     - ``REVISION`` reads ``00002101``
   * - ``check-flush-start-early`` (patched RTL)
     - pass
   * - ``check-flush-start-netlist`` (routed netlist)
     - pass
   * - ``check-eco-base-fails``
     - both checks fail on 2.1's routed netlist, as they must
   * - ``check-rate-switch``, ``check-rate-switch-reset``
     - 27 chunks delivered once and in order, also with 13 core resets
   * - ``check-macros``
     - 12 macros with release 2.0's names, places and orientations
   * - ``make clock-generation-report``
     - as 2.1: rate gate enable setup +292.1 ps, divider hold +26.0 ps,
       functional gates hold +70.7 ps (FF)

``make views`` and ``make check-views`` pass on 2.1.1: the models come
within 1.44 ps of the flat netlist (``hrdata[14]``, func_B, SS, limit 2 ps).

``make check-flush-start-netlist`` runs the four-state start with the FRL
and DP clocks late on a routed netlist, with the probes read from the flush
registers' cells (``scripts/flush_probe.py``). ``make check-eco-base-fails``
runs it and the revision read on release 2.1's routed netlist, where both
must fail::

    flush_start_release_2_1: FAIL flush_start_early: at 298 ns lane buffer flushing x, req_phase x, ack_phase x; interleave buffer flushing x, req_phase x, ack_phase x
    revision_release_2_1: FAIL revision: REVISION reads 00002100, not 00002101 (base layers 21, metal revision 0)

The spare check holds the base layers' reach, which the ECO does not change,
and judges the used spares as connected. Once they are used, the farthest
logic cell from a free ``DFFASRHQNx1`` is 26.4 um, and 75 logic cells are
more than 24 um from one, near clusters 57 and 28. A later ECO that needs a
register with asynchronous set there will reach further.

Power
-----

Power was measured on the ECO's database in all three modes, with the same
runs as for 2.1: sign-off's func_A workload run, ``make power-b`` (func_B,
rate_b 4 to 51 us) and ``make power-scan`` (the scan shift bench), each at
SS. ``make power-cells`` then sums each run by instance. It loads the
routed DEF with the Liberty, parasitics and activity of the run, splits
internal, switching and leakage power by instance, takes the SRAMs' own
leakage (1.55 mW) out of the standard cells, counts the spare cells apart,
and fails unless its sums match the run's internal, switching, leakage and
total figures within 0.1%. A spare that the ECO took counts as logic. The
free spare registers' clock-pin power is their internal power with every
other pin held still. The same target measured releases 2.0 and 2.1 on their
release-run databases at ``a7b23a7``. On 2.1 it was seen to fail when the
flow's extraction stood in for the run's (switching +3.48%, over 0.1%).

.. list-table:: Power at SS (mW): run total, then standard cells with and without spares
   :header-rows: 1

   * - Mode
     - 2.0
     - 2.1
     - 2.1.1
   * - func_A, total
     - 58.69
     - 58.88
     - 58.88
   * - func_A, standard cells
     - 12.66
     - 12.85 (12.68)
     - 12.85 (12.69)
   * - func_B, total
     - 53.50
     - 53.62
     - 53.62
   * - func_B, standard cells
     - 9.26
     - 9.38 (9.26)
     - 9.38 (9.26)
   * - scan_shift, total
     - 12.80
     - 12.84
     - 12.84
   * - scan_shift, standard cells
     - 5.87
     - 5.91 (5.86)
     - 5.91 (5.86)

In func_B the 2.1.1 standard cells take 5.456 mW internal, 2.923 mW
switching and 0.996 mW leakage. The 1,497 free spares leak 14.3 uW, and
the 235 free spare registers take 106.1 uW at their clock pins in func_B
(150.0 uW in func_A, 22.8 uW in scan_shift); the switching of their clock
pin load, 18.4 uW in func_B, is counted in the tree cells. The range that
2.1's breakdown gave, 8.38 to 10.92 mW, came from one row that held both
the standard cells' and the SRAMs' leakage. func_B stays 39.2% below
release 1.1's 15.41 mW. The activity comes from simulations without cell
delays, so glitch power is not counted, and corners other than SS were not
measured.

Continuous integration
----------------------

``bash .ci/run`` passed 16 of 16 steps in 13 min 33 s on a fresh clone of
``d90c896`` with an empty home folder and only the system's search path,
while the release run's first 13 minutes ran beside it, and in 12 min 6 s
on a fresh clone of ``5af382c``. CI now checks the
RTL that 2.1.1 ships: the function sign-off (lock, design, bench, coverage,
mutants) runs on 2.1.1's configuration, and the flush probe, the three
four-state starts and the handshake proofs, the stopped-clock start included,
run on the patched copy. The flow to global placement, its checks,
equivalence and the early sign-off stay on the base.

Not run or not met
------------------

* No pattern generator was run, so the stuck-at faults around the two new
  registers (about 56 pin faults, 0.012%) are counted from the netlist only.
* The flush start is covered where the far clock does not run before the
  far reset is released, or runs through the hold. A far clock that makes
  an edge early in the hold and then stops fails the handshake model's known
  task at step 28 on 2.1.1 (run record "Flush handshake redesign",
  "Stopped-clock start").
* The revision flip alone still needs M1 to M3, V1 and V2, not one or two
  upper layers.
* Sign-off's frozen figure ``cells_removed`` of 1 was not traced.
