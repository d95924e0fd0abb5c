Functional ECO of release 1.1
=============================

Release 1.1 changes both sides of the two flush crossings. Each flush_leader
sends a request phase (``req_phase``) with its request, keeps it through its
own reset and inverts it only on an echo of the current phase
(``request_age``), needs a low acknowledge sample before it completes
(``low_seen``), and sets the phase at power-up after five edges with both
sides in reset (``both_in_reset``). Each flush_follower returns the
synchronized request phase (``ack_phase``), clears ``need`` only on a request
phase that changed after the reset (``need_phase``), and shows its own reset
on ``resetting`` (with ``was_reset`` for the edge after it). The handshake
synchronizer of each leader widens from 2 to 4 bits and the request
synchronizer of each follower from 1 to 2 bits. The change is
``eco/flush_handshake.patch`` against the RTL and bench of release 1.0, which
stay as they are in ``rtl/`` and ``tb/``.

The layout of release 1.1 is this change built as a functional ECO on the
routed database of release 1.0, so that every other cell, wire and clock tree
stays as it was signed off.

Stage
-----

The targets run in this order, each from the one before, and ``make
eco-gds`` runs them all from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``release-1-0``
     - commit ``280eeba`` extracted into ``build/release_1_0/src`` and built
       to its routed database at 8 threads, held to the DEF checksum in
       ``runs/release_1_0.sha256``
   * - ``eco-src``
     - ``rtl/`` and ``tb/`` copied to ``build/eco/src`` with the patch
       applied, a file list naming the copy, and a copy of ``design.json``
       whose RTL and bench paths point into it
   * - ``eco-synth``
     - ``build/eco/synth/cyllene_pcon.v``, from the frozen synthesis rule and
       settings on the copy's file list
   * - ``eco-patch``
     - ``build/eco/layout/6_3_eco_patch.txt``, the cones of the registers in
       ``flow/eco_registers.txt``
   * - ``eco-layout``
     - ``build/eco/layout/6_final.{odb,def,spef}``
   * - ``eco-gds``
     - ``build/eco/layout/6_final.gds``

``scripts/eco_cones.py`` follows the D input of each listed register back
through the resynthesized netlist and stops at a register, macro or
instantiated cell that the release database holds under the same name, at a
new register, or at a port. The one-bit request synchronizers of release 1.0
carry no bit index (``u_req_sync/stage1``), while the widened ones are
``stage1[0]`` and ``stage1[1]``. The register list maps each such bit 0 to its
release name, so the existing flip-flops keep their names and places. Each
follower's ``ack`` now holds on the edge after a reset, so synthesis gives it
a different suffix, and the list maps it to its release flip-flop in the same
way.

A new register becomes a scan flip-flop (SDFHx1) on the clock leaf net and
scan enable of a register of the same instance, a changed one where the
instance has one, and enters that register's chain just ahead of it. The new
synchronizer bits take stage1[0] of their own synchronizer, so each new
flip-flop lies in a chain of its own clock domain and no lockup latch is
needed. The rest of the stage (``flow/functional_eco.tcl``) is unchanged from
the first ECO of this block: dead gates removed backwards from the old D
nets, new cells legalized with every start cell locked, hold and setup
checked at the patch endpoints, incremental route of the touched nets, and
refill. Since sign-off run 10 it also moves each buffer that is the only load
of a data input and lies more than 20 um from the pin next to that pin, with
the other start cells locked. The timing models hold a port wire as one
lumped capacitance, and six such wires of 60 to 72 um had made them ask up to
3.34 ps more input setup than flat timing (``make check-views``).

Results
-------

.. code-block:: text

   eco cones: 48 registers, 38 new, 141 cells, 179 nets
   eco: patch of 38 new registers and 141 cone cells, 24 dead gates removed
   eco: port buffer rebuffer1970 of byp_in[99] moves next to its pin
   eco: 1 hold buffers, 0 endpoints failing setup after repair
   eco: 180 cells added, 24 removed, 0 resized, 6 moved
   eco: 259 nets rerouted, 0 router violations left
   eco: antenna violations after rerouting: 0

Those are the lines of sign-off run 10 (commit ``1fd2b89``), with one of the
six port buffer lines. Its final DEF has the sha256 ``8c1c733443e5d924...``,
the same as a build of the same files in a working copy, and sign-off counts
180 cells added, 24 removed, 6 moved and 304 nets rerouted. In sign-off run 9
(commit ``ed17f4a``, without the port buffer step and with the previous phase
setting) the stage added 170 cells, moved none and rerouted 237 nets, and
wrote a final DEF with the sha256 ``8e09ae05c5a18976...``. In both runs the
hold buffer stands ahead of the first stage of a follower's new request
synchronizer bit, where scan_shift at FF times the crossing from req_phase
as a path of one clock. Sign-off's worst hold is the same crossing from the
DP leader's req_phase (+9.5 ps in run 10, +10.3 ps in run 9). The first
candidate's figures (sign-off run 8) are in the second column.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Run 8
     - Run 9
     - Run 10
   * - Cells (without fill, taps and macros)
     - 57,264
     - 57,337
     - 57,410
     - 57,420
   * - Cell area
     - 9,261.5 um2
     - 9,272.8 um2
     - 9,284.8 um2
     - 9,285.2 um2
   * - New registers
     - 
     - 18
     - 38
     - 38
   * - Scan chains
     - 16 of 870 to 871 flip-flops, 4 lockup latches
     - 16 of 870 to 875 flip-flops (limit 889.0), 4 lockup latches
     - 16 of 870 to 879 flip-flops (limit 890.3), 4 lockup latches
     - 16 of 870 to 879 flip-flops (limit 890.3), 4 lockup latches
   * - Setup, func_A at SS
     - +174.1 ps
     - +174.1 ps
     - +174.1 ps
     - +174.1 ps
   * - Setup, func_B at SS
     - +230.2 ps
     - +229.5 ps
     - +230.2 ps
     - +229.8 ps
   * - Setup, scan_shift at SS
     - +337.5 ps
     - +337.5 ps
     - +337.0 ps
     - +337.4 ps
   * - Hold, every mode at FF
     - +10.5 ps
     - +10.5 ps
     - +10.3 ps
     - +9.5 ps
   * - Timed endpoints
     - 87,633
     - 87,741
     - 87,861
     - 87,861
   * - Wire length
     - 325,084 um
     - 325,951 um
     - 326,304 um
     - 326,452 um

The release 1.0 figures are those of the first ECO's record, taken by
sign-off on the rebuilt release database. The figures of runs 9 and 10 are sign-off's.

Sign-off
--------

Release 1.1 has its own configuration, ``signoff/cyllene_pcon_1_1.toml``. It
includes the same limits file and repeats the macros, modes, inserted scan,
allowed latches and unread inputs, and crossings of the release 1.0
configuration. The phase registers and the followers' resetting join the
synchronizer entry of the flush levels. Its design description is the patched copy's, and its files
are those under ``build/eco``. Its ``[frozen]`` table starts from the rebuilt
release DEF and keeps ports, pin shapes, pin order, outline, placement and
clock tree, except for the new flip-flops, which are new clock tree sinks,
and the removed gates: 18 and 24 for the first candidate, 38 and 24 for the
patches of runs 9 and 10, and since run 10 the six moved port buffers. The list follows the patch, so any later edit of the patch
must renew it, from the stage's patch file and its log.

``make signoff`` runs this configuration and then the project checks on the
release 1.1 layout, with every folder under ``build/eco`` and the sign-off
output in ``build/signoff/cyllene_pcon_1_1``. ``make views`` and ``make
project-checks`` work on the same layout. ``RELEASE=1.0`` (or ``make
signoff-1.0``) selects the release 1.0 configuration and the layout built
from ``rtl/``, whose rules are unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Items
     - Result
   * - ``signoff_try_1``
     - ``frozen,equiv,timing``
     - PASS, 10 of 10 (equiv, frozen, parasitics, electrical, corners,
       slack, constrained, clocks, exceptions, sdc), 777 s
   * - ``signoff_try_2``
     - ``structure,crossings,placement,routing,antenna,grid,macros,lock,design``
     - 7 passed (lock, structure, placement, grid, crossings, macros,
       routing), antenna not applicable, design FAIL, 194 s
   * - ``signoff_try_3``
     - ``design`` on the release 1.0 configuration
     - FAIL, the same two items

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 99 s
   PASS  frozen       7 of 7 items passed, 101 s
           note: placement: frozen.except allows 24 changes
           note: clock_tree: frozen.except allows 18 changes
   PASS  slack        72 of 72 items passed, 159 s
   PASS  crossings    20 of 20 items passed, 55 s
   FAIL  design       12 of 14 items passed, 38 s
           fail bench/runs: 13 runs (at most 12)
           fail bench/inside: 107 places where the bench reaches inside the design

The frozen figures are 97 cells added, 24 removed, 0 resized, 0 moved and 193
nets rerouted. The stage itself counts 164 rerouted nets, the nets whose
wires it destroyed, and the difference was not traced.

The design check fails on two items that do not come from the ECO. Release
1.0's own configuration fails them too (``signoff_try_3``): the design
description lists 13 bench runs against a limit of 12, and the bench reaches
into the design at 101 places, to which the patch's two bench lines add 6.
Both stay as listed misses of release 1.1.

Project checks
--------------

``make project-checks`` ran on the release 1.1 layout of sign-off run 10,
and every check passed. Run 9's figures differed only as the table above
shows, and by 0.5 ps of insertion.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan
     - pass, 16 chains of 870 to 879 flip-flops (limit 890.3), 4 lockup
       latches; utilization 56.66% on the routed DEF (noted only)
   * - Skew
     - 43.4 ps worst (clk_core_mux, func_B, SS), limit 80 ps
   * - Insertion
     - 378.3 ps worst (clk_core_mux, func_B, SS), limit 420 ps
   * - SLVT share
     - 141 of 57,420 cells, 0.2%
   * - Scan shift
     - 16 chains, 13,965 flip-flops, 4 lockup latches
   * - Four-state reset
     - no output unknown after each of 5 resets
   * - Rate switch
     - A to B to A, 27 chunks delivered once and in order
   * - Rate switch with resets
     - 13 core resets in rate A and B, 27 chunks delivered once and in order

``make views`` built every view from the run 10 database (the same DEF, built
in a working copy). ``make check-views`` passes: the models come within
1.77 ps of the flat netlist, the largest difference at hrdata[10] (scan_shift,
SS, output). On the run 9 database it failed with 20 checks over the 2 ps
limit and 3.34 ps at byp_in[99] (func_B, FF, input setup).

The clock generation report of run 10 shows every enable, divider and
pulse-width slack positive, the least being +24.9 ps of divider hold at FF.

Not checked
-----------

The tries above ran parts of sign-off only. Since sign-off run 9 every
check runs in the whole 1.1 sign-off (run record "Release 1.1 runs"). The
stage's own count of rerouted nets (259 in run 10) stays below sign-off's
(304), and the difference was not traced.
