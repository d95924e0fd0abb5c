Release notes
=============

Seven releases of Cyllene-PCON have been signed off, 1.0, 1.1, 2.0, 2.1,
2.1.1, 3.0 and 3.1, each in a release run from a fresh clone with an empty
build folder. No release has a tag in the repository.

Release 3.1
-----------

Release 3.1 is new base layers for four fixes of release 3.0's RTL, laid
out by the same flow, constraints and floorplan, and signed off at 1.35 GHz
and at 1.125 GHz on one routed database. ``REVISION`` reads ``0x00003100``.
The outline, ports, pin order and pin shapes are still release 2.1's, held
by sign-off's frozen check to 2.1's final DEF rebuilt from ``86d8297``, and
the twelve SRAMs stand at release 3.0's places (``make check-macros``).

Fixed in release 3.1:

* A lane that lost lock while its block index was being written had the
  rest of the index written as zeros, and the index was decoded: broken
  codewords could be corrected to other codewords, counted in
  ``CORRECTED_COUNT`` and passed on as chunk data. The index is now dropped
  and counted in ``DROP_COUNT``, its entries are withdrawn from the lane
  buffer, and the next block carries ``GAP`` (specification, "Block write or
  drop").
* A reset port released before its clock runs left that domain's registers
  at their power-up values, and the register side copied them into
  ``DROP_COUNT``, the core counters, ``FULLNESS`` and the lane flags of
  ``STATUS``, with events. Copies and lane flags now wait until the domain
  has left reset, and ``CMD.APPLY`` is refused until the core domain has,
  since its acknowledge is not valid before.
* ``hreadyout`` and ``hresp`` changed within the cycle in which ``hresetn``
  fell during a data phase. They now change at the next hclk edge.
* An MTP that started within a few clk_core cycles of an APPLY could take
  ``ALLOC`` and ``FILL_TARGET`` from two APPLYs. Every value used at an MTP
  start now has the same age.

Each fix has a directed test of the bench (``make bench-directed``) that
fails on release 3.0's RTL (``make bench-directed-selftest``). The faults,
the fixes and the failing messages are in the run record "Release 3.1, four
RTL fixes on new base layers". The specification, the interface and the
integration notes were also corrected on thirteen points where they were
false or silent about what the design does.

The release run was ``make signoff RECORD=1`` on a fresh clone of
``9bd6141`` with an empty build folder (69 min 6 s). Both configurations
ended SIGNOFF PASS with 29 checks and ``frozen`` passing, and every project
check passed at both grades. Setup is +39.8 ps at 1.35 GHz and +183.5 ps at
1.125 GHz (func_A at SS, on the fill control's downstream counter as in
3.0), hold +9.6 ps at FF, skew 28.3 ps, clk_core insertion 394.7 ps, IR drop
0.83% and 0.55% at 1.35 GHz, and the final DEF's checksum is in ``runs/``
(fe30c7a5...). Power, the views (within 1.55 ps of flat timing), the
synchronizers' MTBF (1.2e7 years) and the revision trial were measured in
the run's folder afterwards (run record "Release 3.1, four RTL fixes on new
base layers").

Release 3.0 stays buildable: ``make signoff RELEASE=3.0`` runs in a clone of
``38ac140``, the last commit that built it, as ``RELEASE=2.1.1`` and
``RELEASE=2.1`` do in a clone of ``ad425c2``. Run at ``d326ef5``, it rebuilt
release 3.0's final DEF to its release run's checksum and ended SIGNOFF PASS
with 29 checks at both grades and every project check passing (the lock
check is not applicable in the clone).
Release 3.0's metal revision trial (``eco/revision_3_0_1`` and
``signoff/cyllene_pcon_3_0_1.toml``) stays in the tree and runs at
``38ac140``.

Not met: the flip of a revision bit in at most two layers at M4 or above.
Release 3.1's revision trial changes five masks, M1, M2, M3, V1 and V2
(below, "Open items").

Release 3.0
-----------

Release 3.0 is new base layers for a 1.35 GHz speed grade (clk_core at
740.74 ps in rate A, 675 MHz after the divider in rate B), signed off at
1.35 GHz and at 1.125 GHz on one routed database, so the top takes one GDS
for both products. Its RTL is 2.1.1's, with the follower's reset change of
finding F13 in the RTL itself and ``REVISION`` at ``0x00003000``. The
outline, ports, pin order and pin shapes are release 2.1's, held by sign-off's
frozen check to 2.1's final DEF rebuilt from ``86d8297``, and the twelve SRAMs
stand at 2.1's places.

The release run was ``make signoff RECORD=1`` on a fresh clone of
``cfff66c`` with an empty build folder (63 min 26 s). Both configurations
ended SIGNOFF PASS with 29 checks and ``frozen`` passing. Every project check
passed at both grades but ``check-macros``, whose reference file had not been
committed. ``make macro-reference`` wrote it from the run's final DEF
(``3085f7b``) and the check then passed on the same database. Setup is
+56.8 ps at 1.35 GHz and +200.5 ps at 1.125 GHz (func_A at SS), hold +10.0 ps
at FF, skew 23.3 ps, clk_core insertion 361.4 ps, IR drop 0.83% and 0.53% at
1.35 GHz, and the final DEF's checksum is in ``runs/`` (5d81cb38...). Power,
the views, the synchronizers' MTBF and the revision trial were measured in the
run's folder afterwards (run record "Release 3.0, the 1.35 GHz grade").

Closed in release 3.0:

* the two fixes named for new base layers: scan_shift takes no hold check
  from the three reset ports (11 to 2 buffers on ``core_rst_n``, +193 ps of
  scan_shift setup in the trial layouts), and the tree repair is judged by
  skew under a limit near the built trees' spread (50.7 to 36.4 ps of skew,
  385.1 to 371.6 ps of insertion in the same trials)
* the review of release 2.1.1, W1 to W5: sign-off's clock skew and removed
  cell traced, the mask list's causes named, the tester's reset rule in the
  integration notes, and the floorplan picture
* the grade plan's review, G8 to G18, with G8 and G9 closed in part
  (design review)

Releases 2.1.1 and 2.1 stay buildable: ``make signoff RELEASE=2.1.1`` and
``RELEASE=2.1`` run in a clone of ``ad425c2``, where 2.1's base is held to
its release run's checksum. In a fresh clone of main both ended SIGNOFF PASS
with 29 checks and every project check passing (the lock check is not
applicable in the clone), after a first attempt that stopped on the clone's
build folder and was fixed in ``e404b33``.

Not met: the flip of a revision bit in at most two layers at M4 or above.
Release 3.0's revision trial changes three masks, M1, V1 and M2, and the drawn straps that
changed M5 and V4 alone on a copy of 2.1's layout did not survive 3.0's
detailed route (below, "Open items").

Release 2.1.1
-------------

Release 2.1.1 is a metal-only ECO on release 2.1's routed database. It
carries the fix of finding F13, in which each flush follower's ``resetting``
register is set asynchronously by its own reset, and metal revision 1, so
that ``REVISION`` reads ``0x00002101``. Both changes were first made as the
two trials of release 2.1 (Release 2.1, Trials), and 2.1.1 takes them into
one release configuration, and the trials' configurations were retired.

The release run was ``make signoff RECORD=1`` on a fresh clone of
``d90c896`` with an empty build folder (36 min 8 s). It rebuilt release 2.1's
base from main's files to its release run's DEF checksum, built the ECO, and
ended SIGNOFF PASS with 29 checks on 2.1.1's configuration, with ``frozen``
holding the base layers, ports, pin order, pins, outline and V7 to M9 against
2.1's final DEF, and with every project check passing on the ECO's routed
database (run record "Release 2.1.1, metal revision 1"). The ECO used four
spare cells in clusters 28 and 57, rerouted 21 nets, added, removed and
moved no cell, and changed M1 to M7 and V1 to V6. Timing, skew, insertion,
IR drop and power are 2.1's to within 0.1 ps and 0.01 mW. ``make views``
and ``make check-views`` pass within 1.44 ps. The final DEF's checksum is in
``runs/`` (5480b10b...).

Closed in release 2.1.1:

* finding F13: ``make check-flush-start-early`` and its netlist form pass on
  2.1.1 and fail on 2.1, and the handshake model's stopped-clock start
  proves the fix
* the review of release 2.1, findings V1 to V5 (design review): the moved
  figures traced, standard-cell power measured one way, the stopped-clock
  proof, the short README with these notes, and simulation of the ECO's
  routed netlist
* the one-reviewer review of the follower's new reset, R1 to R12
* the ``REVISION`` read lines, which the sign-off's revision bench reaches
  (coverage 98.9% of lines, 98.1% of branches)

Continuous integration passed 16 of 16 steps in 13 min 33 s on a fresh clone
of ``d90c896``. It now checks the RTL that 2.1.1 ships, the patched copy.

Release 2.1
-----------

Release 2.1 is release 2.0 with 79 clusters of spare cells in the base
layers (1,501 cells, 2.0% of the standard-cell area), a read-only
``REVISION`` register at ``0x03C`` whose metal revision bits are tie-cell
straps, and a scripted metal-only ECO stage that was proven on two trial
changes. Its outline, pins, ports and macro places are those of release 2.0.
Sign-off's frozen check and ``make check-macros`` hold them to the DEF that
``make release-2-0`` rebuilds.

The release run built the layout of commit ``86d8297`` by ``make signoff
RECORD=1`` from a fresh clone with an empty build folder. It ended SIGNOFF
PASS with 29 checks and every project check passing (run record "Spare cells
and the metal-only ECO stage of release 2.1"). Inside that run, ``make
release-2-0`` rebuilt release 2.0 from ``05dd620`` and matched its recorded
DEF checksum in 193 s. The commits after ``86d8297`` changed the trials, the
checks, the equivalence step of continuous integration and the documents,
but not the layout.

Utilization at the stitched placement is 54.81% with the spares and 54.03%
without. Standard-cell power in func_B at SS stays far below release 1.1's
baseline of 15.41 mW, by at least 29.1%. The hand-off views pass ``make
check-views`` within 1.44 ps. The full figures of the release run stand in
Cyllene-PCON, "Targets and results".

.. image:: images/spares.png
   :width: 600

The picture marks the spare cells in red and the revision straps in green,
on the final placement of the release run of 2.1 (``make spare-image``).

Closed in release 2.1:

* the plan for spare cells, the revision field and the metal-only ECO stage,
  with its review (S1 to S9)
* 79 spare clusters in the base layers, clocked, chained and within reach
  (``make check-spares``, with self-tests)
* the ``REVISION`` register (``make check-revision``, with a self-test)
* the ECO stage, with its report of spares, nets and masks
* the two trials, with their own tests
* ``make release-2-0``, and the hand-off frozen against it
* the release run of 2.1 with SIGNOFF PASS and every project check passing,
  and its views
* both trials with SIGNOFF PASS, with base layers, ports, pins and outline
  frozen against 2.1's final DEF

Continuous integration (``bash .ci/run``) passed 13 of 13 steps in 13 min
54 s on a fresh clone of ``f7c7280`` with an empty home folder and only the
system's search path. That is within its 20-minute aim, with a trial's
sign-off running beside it. Most of the time is taken by the function
sign-off and the early sign-off, which now reads the spare cells too.

Trials
~~~~~~

Two metal-only ECO trials were built on copies of the final database of the
release run of 2.1, which the main build reproduced to the same DEF
checksum. Each was signed off with a configuration of its own, generated
from the main one, whose ``[frozen]`` table kept the base layers, ports, pin
order, pins and outline to 2.1's final DEF and named the layers that the
trial's ECO report gave. They are records of release 2.1. Main no longer
builds them, since release 2.1.1 carries both changes in one release
configuration.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Spares used
     - Nets rerouted
     - Masks changed
   * - ``metal_revision``
     - ``METAL_REVISION`` 0 to 1, so that bit 0's loads move to its
       tie-high cell
     - none
     - 2
     - M1, M2, M3, V1 and V2
   * - ``flush_start``
     - each flush follower's ``resetting`` set by its reset at once (F13)
     - 2 ``DFFASRHQNx1`` and 2 ``INVx1``, 1.6 to 14.3 um from their cones
     - 19
     - M1 to M7, V1 to V6

The ECO stage gave both trials setup of +211.6 ps and hold of +9.3 ps. Each
trial was then signed off by ``make signoff-eco-TRIAL RECORD=1`` on the main
build's copy of the release database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - Verdict
     - Notes
   * - ``flush_start``
     - ``cae34d6``
     - SIGNOFF PASS, 29 checks, 1,136 s
     - Base layers, ports, pin order, pins, outline and V7 to M9 frozen with
       0 changes. Equivalence proves the spares against the synthesis of
       the patched RTL. Setup +215.5 ps and hold +9.1 ps, as in the
       release. The rtl check rests the two replaced registers (listed under
       ``[[retimed]]``) and 87 of 44,267 other points on random cycles.
   * - ``metal_revision``
     - ``f7c7280``
     - SIGNOFF PASS, 29 checks, 945 s
     - Base layers, ports, pin order, pins, outline and V3 to M9 frozen. Its
       extra bench reads ``0x00002101`` on the RTL and the netlists.

At commit ``f7c7280``, ``make eco-metal_revision`` and ``make
eco-flush_start`` build the trials, ``make signoff-eco-metal_revision`` and
``make signoff-eco-flush_start`` sign them off, and ``make trial-configs``
writes their configurations. At the same commit, ``make
check-eco-metal_revision`` reads ``0x00002101`` on the trial's routed
netlist and fails on 2.1's netlist, which reads ``0x00002100``. ``make
check-flush-start-early-patched`` passes on the RTL with the ``flush_start``
patch, where ``make check-flush-start-early`` fails on 2.1's RTL. The patched
RTL also passes the locked bench, the crossing flush runs, their 300-seed
sweep, and the formal handshake and buffer checks (``make
eco-flush-start-checks`` at that commit).

The metal revision trial misses the aim of one or two upper layers. The tie
cells' pins are on M1 and the gate beside them reads the bit on M1, so the
router reaches them through V1 and M2, and it jogs through M3 to change
track. The aim needs both tie outputs and the gate's input brought up to one
upper layer by via stacks in the base layers, which release 2.1 does not
have. The ``flush_start`` change moves the loads of ``resetting`` on both
sides of each crossing, so its wires span the units and touch every signal
layer.

The first sign-off of each trial failed, and each failure led to a fix of
the stage or of the configuration, not of the trial:

* The metal revision trial's extra bench printed its own verdict last, where
  sign-off reads ``BENCH PASS``, so coverage and mutants stopped.
* Sign-off's frozen ``layers`` are the layers that must stay as they were,
  and the configurations first listed the changed ones.
* The crossing entry of the ``flush_start`` trial still named the two
  replaced registers, whose old cells no longer cross, and the rtl check
  paired the RTL's ``resetting`` with the old cell of that name.
* A trial's run never wrote its record, since the make rule expanded the
  record flag too early. Commit ``f7c7280`` fixed this.

The trial changes were not simulated on their routed netlists beyond ``make
check-eco-metal_revision``. Each trial's sign-off proves its final netlist
against the synthesis of its patched RTL.

Release 2.0
-----------

Release 2.0 is commit ``05dd620``. Its release run, from a fresh clone with
an empty build folder, ended SIGNOFF PASS with every project check passing,
and its views came within 1.49 ps of flat timing (run record "Power recovery
of release 2.0"). Four earlier candidates also ended SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Commit
     - Why it was not released
   * - ``a3cd088``
     - failed ``make check-views`` at 9.72 ps
   * - ``d4c9c16``
     - SRAMs clocked early
   * - ``4e4bfc9``
     - release 1.1's outline, utilization 52.81%
   * - ``e5a1cbb``
     - failed ``make check-views`` at 2.15 ps

Release 2.0 changed the RTL in two steps, and each commit names its reason.
Commit ``d615804`` takes release 1.1's crossing flush phase into ``rtl/``.
Twelve commits, from ``560e3c1`` to ``e55c072`` and merged at ``8171b0e``,
add the functional clock gates, each citing the baseline's breakdown (run
record "Power of release 1.1") or a finding of the review of the gating plan
(design review, "Clock gating, release 2.0").

Release 2.0 changed the outline from release 1.1's for utilization. The
outline is fixed in the floorplan settings, at the size that the
floorplan's rule gives release 2.0's netlist. The floorplan still estimates
the core that the netlist needs, and it reports a netlist that would give
another size.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 1.1
   * - Core
     - 221.94 x 110.97 um (411 rows of 4,110 sites), long side west to east
     - 224.64 x 112.32 um (416 rows of 4,160 sites)
   * - Die
     - 226.26 x 113.13 um, 25,596.8 um2
     - 228.96 x 114.48 um, 26,211.3 um2
   * - Utilization (cells, taps and macros over the core)
     - 54.16% at the stitched global placement by ``make check-floorplan``
       (target 54% within 1 point), and 58.61% after the clock trees and
       repair
     -

The power of release 1.1 was measured as the baseline for release 2.0. SRAM
figures are estimates, from typical-only views with an allowance of 3 mW
each.

.. list-table:: Power at SS, releases 1.1 and 2.0 (mW, total and standard cells)
   :header-rows: 1

   * - Mode
     - 1.1 (run record "Power of release 1.1")
     - 2.0 (release run of ``05dd620``)
   * - func_A, workload run (sign-off)
     - 93.54, 21.55
     - 58.69, 12.66
   * - func_B, rate_b run 4 to 51 us (``make power-b``)
     - 75.70, 15.41
     - 53.50, 9.26
   * - scan_shift, project measurement (``make power-scan``)
     - 12.19, 5.26
     - 12.80, 5.86

The other figures of release 2.0 come from its release run and from the
project's checks that it ran on the same routed database. The limits are
those of Cyllene-PCON, "Targets and results".

.. list-table:: Release 2.0, release run of ``05dd620``
   :header-rows: 1

   * - Target
     - Release 2.0
     - Run or check
   * - Setup, every mode, SS, TT and FF
     - +226.8 ps (func_A, SS), +239.7 ps (func_B), +629.8 ps (scan_shift)
     - sign-off
   * - Hold, every mode, SS, TT and FF
     - +9.2 ps
     - sign-off
   * - Clock skew per domain and mode
     - 24.0 ps
     - ``make check-skew``
   * - Insertion delay
     - 361.8 ps (clk_core_mux, func_B, SS)
     - ``make check-insertion``
   * - Clock generation cells, func_A and func_B, SS and FF
     - rate gates' enable setup +300.4 ps and hold +475.6 ps, divider setup
       +758.4 ps and hold +24.6 ps, pulse width +385.7 ps
     - ``make clock-generation-report``
   * - Functional clock gates, every mode, SS and FF
     - enable setup +304.8 ps, hold +79.4 ps
     - ``make clock-generation-report``
   * - SLVT share
     - 2.3%
     - ``make check-vt``
   * - Utilization at RTL freeze, outline 2:1
     - 54.16%
     - ``make check-floorplan``
   * - Static IR drop per rail, func_A at SS
     - 0.75% VDD, 0.47% VSS
     - sign-off
   * - DRC, LVS, routing, antennas
     - pass
     - sign-off
   * - Signals on M1-M7, power on M8-M9
     - pass
     - sign-off
   * - Ports, pin order, pin shapes and outline of the hand-off
     - changed from release 1.1 for utilization, with ports and pin order
       kept
     - sign-off ``frozen``
   * - Macros of the hand-off
     - moved from release 1.1 by the outline
     - ``make check-macros``
   * - Hand-off timing models against flat timing
     - 1.49 ps
     - ``make views``, ``make check-views``
   * - Decoder capacity
     - 62.0 Gbps
     - sign-off goal ``rs_capacity_gbps``
   * - Standard-cell power in func_B, against release 1.1's 15.41 mW
     - 39.9% less
     - ``make power-b``
   * - Rate switch A to B to A, zero-delay routed netlist
     - pass
     - ``make check-rate-switch``, ``make check-rate-switch-reset``
   * - Scan shift through every chain
     - pass, 14,047 flip-flops
     - ``make check-scan``, ``make check-floorplan``
   * - No control output unknown after reset
     - pass
     - ``make check-xprop``
   * - Scan enable to the gates' test enables and the scan flip-flops
     - gates hold +116.4 ps, flip-flops setup +3,995.8 ps and hold +14.7 ps
     - ``make check-scan-enable``
   * - Equivalence of the stitched netlist, function and test mode
     - EQUIVALENT
     - ``make equivalence``
   * - Coverage
     - 98.9% of lines, 98.1% of branches
     - sign-off
   * - Mutants
     - 30 of 30, 18 of 20 in control
     - sign-off
   * - Cells
     - 41,915 after synthesis, 56,643 after trees and repair
     - sign-off
   * - Spare cells, metal revision, metal-only ECO
     - none (no spares, no ``REVISION`` register, no ECO stage)
     -

Inside the release run of 2.0, ``make release-1-1`` rebuilt release 1.1's
ECO layout from ``57df580`` and matched its full DEF checksum
(``8c1c7334...``) in 312 s. ``make release-2-0`` rebuilds release 2.0's
routed database from ``05dd620`` and holds its final DEF to the full
checksum of the release run (``e9892748...``).

Closed in release 2.0:

* the power baseline of release 1.1 in all three modes (run record "Power of
  release 1.1")
* the register load share probe
* the review of the gating plan (G1 to G7)
* the clock gates in the RTL, with the share of flip-flops behind them
  (``make gated-share``)
* the hand-off's ports and pin order held to release 1.1
* ``make release-1-1``
* the release run of 2.0 with SIGNOFF PASS, every project check passing and
  the 20% reduction in func_B
* utilization at 54.16% in the outline that the floorplan's rule gives
  release 2.0's netlist
* the clock roots placed next to their pins
* input buffers placed next to their pins by the flow, and the hand-off
  views within their 2 ps limit
* the SRAM clock pins delayed to the median arrival of their units'
  registers
* the measured power of all three modes in the integration notes
* the layout picture of release 2.0
* a bench of the decoder's output stage alone, in which the second buffer
  entry, never used by the full-chip bench, loads 1,695 times (``make
  bench-decoder-output``, in CI)
* the timing of scan_en to every gate's test enable and scan flip-flop
  (``make check-scan-enable``, G6)

Release 1.1
-----------

.. image:: images/routed_1_1.png
   :width: 600

The picture is the routed layout of release 1.1, drawn from the database of
sign-off run 11.

Core reset pulses during a flush made release 1.0 complete a crossing flush
on an acknowledge raised for the request before, and let the core side write
the interleave buffer while the DP side was still in flush (run record
"Crossing flush after core reset pulses in rate B"). Release 1.1 gives the
flush request a phase that the acknowledge must return (specification,
Crossing flush). The core side keeps the phase through its own reset and
changes it only on an echo of the current one. It needs a low acknowledge
sample before the one it accepts, and it ignores the echo while the other
side shows its own reset on ``flush_resetting``. It sets the phase to 0 only
while it sees the other side's reset port low and that side's reset under
way, so that the phase has a value in four-state simulation.

As the requirements ask for an ECO, release 1.1 left the frozen RTL and
scripts as they were and carried the change as a patch. The patch stands in
release 1.1's commit ``57df580`` (``eco/flush_handshake.patch``), and since
release 2.0 it is part of main's RTL. Commit ``d615804`` took the change into
``rtl/``, whose files equal the patched copy that release 1.1 signed off,
and commit ``87d8258`` then removed the patch and the functional ECO stage
from main.

At ``57df580``, make applies the patch to a copy of the RTL and bench in the
build folder. The copy is synthesized with the frozen settings. The ECO stage
copies the fan-in cones of the changed registers into the rebuilt 1.0
database, adds the new registers to the scan chains, and removes the gates
that no longer drive anything. It moves six input buffers that lay far from
their pins next to them, places the new cells with every other cell locked,
and routes the touched nets (run record "Functional ECO of release 1.1").
Release 1.1's sign-off configuration signs it off with the same limits, with
``[frozen]`` holding it to the 1.0 database. At that commit ``make
signoff``, ``make views`` and the project checks judge release 1.1 unless
``RELEASE=1.0`` is given.

Sign-off run 10 built release 1.1 from a fresh clone of ``1fd2b89`` with an
empty build folder in 22 min 10 s. Runs 11 to 13 (``dc6c7d1``, ``fef69ef``,
``57df580``) repeated it on a new build machine with the same final DEF, and
run 13 is the release run (run record "Release 1.1 runs"). The 1.0 rebuild
matched its checksum. The ECO added 180 cells (38 registers), removed 24 and
moved 6, and sign-off passed all 29 checks with every project check passing.
Setup, skew, insertion, SLVT share and power are those of 1.0 to within
0.5 ps and 0.1 mW, and hold is +9.5 ps. The hand-off views come within
1.77 ps of flat timing, and ``make check-views`` passes.

Earlier candidates were ``6aff340`` (run 8, findings F5 to F8 open),
``ed17f4a`` (run 9, F9 open), ``1fd2b89`` (run 10) and ``fef69ef`` (run 12,
the lane buffer's check undecided). The design files of the last two are
those of ``57df580``.

A formal model of the handshake proves by induction that no request
completes on an acknowledge that does not answer it, that neither side
resumes early, and that the far side never changes its acknowledge and its
phase at one edge. The proofs hold for any resets and clock stops, with
ideal synchronizers and with bits that may resolve a cycle late (``make
formal-handshake``, ``make formal-handshake-late``, run record "Flush
handshake redesign"). On the 1.0 RTL the bench's probe build fails 90 of
1,300 seeded variants of core reset pulses during a flush and two listed
runs, and on 1.1 it fails none.

``make formal-interleave-buffer`` proved on the 1.1 copy that the DP side's
copy of the write count never runs more than the buffer's 64 entries ahead
of its read count outside a flush, for any resets and clock stops, in 17
minutes. It fails on release 1.0. ``make formal-lane-buffer`` proved on the
1.1 copy that no block ends with its own index unfinished while the read
side is out of flush, for any resets and clock stops, in 25 s with 12 jobs.
Each of its 51 invariants is a one-step induction of its own from all of
them (run record "Release 1.1 runs", Formal checks of the two buffers). Its
facts fail on release 1.0.

The setting of the phase closes finding F9 of the handshake's second review,
in which the previous setting, taken after both sides had been in reset
together, acted on a stale echo when a synchronizer bit resolved a cycle
late. The setting needs the FRL or DP clock. A power-up that releases the
FRL and DP resets before their clocks start therefore leaves both crossings
in flush with the phases unknown in four-state simulation, until such a
reset is held with its clock running (F13, low). The integration notes ask
for that hold, for one cycle of the FRL or DP clock plus ten core root
cycles, which are twenty clk_core cycles in rate B (F14, low).

``make release-1-1`` rebuilds release 1.1's ECO layout from ``57df580`` at
8 threads and holds it to the release run's full DEF checksum, kept in
``runs/``.

Closed in release 1.1:

* the rebuild of 1.0 from its own commit with its DEF checksum
* the crossing flush phases, with their probe checks and seeded sweep
* the handshake change as a patch, and the functional ECO stage that applied
  it to the 1.0 database
* release 1.1's sign-off configuration with ``[frozen]``, and its whole
  sign-off
* a formal check of the interleave buffer's crossing
* the release table
* the handshake redesign that closes findings F5 to F8, with the handshake
  model's proofs
* the phase setting tied to the other side's reset, which closes F9 and
  passes the late-resolving model, now in CI
* the hand-off views within their 2 ps limit, after the ECO moved six input
  buffers next to their pins
* the trace of the unknown samples of the routed netlist with late PHY
  clocks
* the proofs of both buffers' checks on release 1.1, which fail on release
  1.0, the lane buffer's now in CI
* the reset hold counted in core root cycles (F14)
* the layout picture of release 1.1
* the release run of 1.1 (sign-off run 13)
* CI within its 20-minute aim

Release 1.0
-----------

Release 1.0 is commit ``280eeba``. Its release run, sign-off run 7 from a
fresh clone with an empty build folder, made the routed database, the
sign-off and the hand-off views described in the integration notes with
``make signoff RECORD=1`` and ``make views``, in about 19 minutes (run record
"Release 1.0"). Its layout is identical to that of sign-off run 5
(``af40ec3``), whose design files are the same.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - Sign-off
     - SIGNOFF PASS, 28 checks, figures recorded in the sign-off table in
       ``runs/``
   * - Project checks (floorplan and scan balance, skew, insertion, SLVT,
       scan shift, four-state, rate switch, clock generation report)
     - pass
   * - Hand-off views (GDS, LEF, netlists, SPEF, SDC and timing models of
       three modes at SS and FF, pin order)
     - built by ``make views`` and read back. The models come within
       3.34 ps of flat timing, and ``make check-views`` fails on its 2 ps
       limit.
   * - Continuous integration (``bash .ci/run``)
     - pass, 5 of 5 steps in 6 minutes, on a fresh clone of ``0516b40`` with
       an empty home folder

The formal check of the lane buffer (``make formal-lane-buffer``) did not
elaborate at ``280eeba``, because its file list lacked the reset bypass. The
commit after the release mends that.

Release 1.0 stays buildable from its own commit. ``make release-1-0``
extracts ``280eeba`` into the build folder, builds its routed database with
that commit's files at 8 threads, and fails unless the DEF has the release
run's checksum, kept in ``runs/``.

Closed in release 1.0:

* the specification, interface and design review documents
* the reference model and test vectors
* the full RTL at P = 7
* the self-checking testbench, which also passes from random register values
* the constraints of the three modes
* synthesis and the flow to GDS, with a post-route repair stage on the
  routed layout
* the hand-off views with their integration notes
* the project's checks for skew, insertion, SLVT share, floorplan and scan
  balance, scan shift, four-state reset and rate switch, each with a bad
  input that it rejects
* equivalence of the stitched placement with the RTL, in function and in
  test mode
* balanced scan chains with lockup latches
* clk_core insertion under 400 ps in both rates
* the instantiated reset bypass
* the whole sign-off
* the RTL freeze

RTL freeze
----------

The RTL is frozen at commit ``3fc9f07``. After the freeze, an RTL change
needs a reason from a report, a review or a failing test, written in its
commit. Two were made before release 1.0:

* ``85737cc``: each reset synchronizer's test bypass is an instantiated
  inverter and AO22 behind ``reset_bypass``, because synthesis had built it
  as an OA222 that also took the reset port, on which two crossing entries
  and the worst functional path rested (run record "Reset bypass cells and
  the post-route repair stage").
* ``cd11e56``: the RTL assertions wait until their block's reset has been
  seen, because the bench could not start from random register values (run
  record "RTL bench from a random start"). Synthesis gives the same netlist.

The later RTL changes are those of release 2.0 (Release 2.0) and the
``REVISION`` register of release 2.1 (``5c6a915``).

Open items and known weaknesses
-------------------------------

Open items
~~~~~~~~~~

* The flip of a revision bit in one or two upper layers. Release 3.1's
  revision trial changes five masks, M1, M2, M3, V1 and V2, and signs off
  with every layer from V3 up frozen (3.0's trial changed three masks, 2.1's
  five, 2.1.1 thirteen). The drawn straps (``make strap-trial``) changed M5
  and V4 alone on a copy of release 2.1's global route, and on release 3.0's
  the detailed route redrew the net of bit 2's gate and dropped its strap.
  On release 3.1's global route the trial passes, all four straps keeping
  their drawn wiring, but the flow does not draw them into the release
  layout, so 3.1's base layers do not carry them.
* The synchronizers' MTBF sums only those into the core clocks; those into
  hclk, frl_rx_clk and dp_tx_clk are not characterized, and the reset
  release's T0 is a bound (design review, G8 and G9).
* No pattern generator has been run, so the tester's rule that the reset
  ports stay still through shift is asserted only on the project's own
  scan bench (G12).

Known weaknesses
~~~~~~~~~~~~~~~~

* At 1.125 GHz release 3.1's setup is +183.5 ps, and 3.0's was +200.5 ps,
  15.0 ps below 2.1.1's, on the same carry chain of the fill control,
  repaired only to its margin at 1.35 GHz (run record "Release 3.0, the
  1.35 GHz grade", "Setup at 1.125 GHz").
* Release 3.1's new placement gave a clk_core_mux tree of 394.7 ps, 33.3 ps
  longer than 3.0's and inside the 420 ps limit, and hold of +9.6 ps at FF,
  below the post-route repair's 10 ps margin but met.
* The lane buffer's proof of the withdrawal assumes what ``frl_rx_pack``
  does (a withdraw pulse a cycle after a partial block, back to its start)
  and does not prove it against ``frl_rx_pack``. The write data are not
  checked, and no cover trace reaches a read after a withdrawal.
* The directed tests run in the two-state simulator only, from random
  register values where a test asks for them, and not on a netlist.
  ``apply_near_mtp_start`` finds a mixed MTP only where an APPLY lands within
  about two cycles of an MTP start, so one of its four seeds passes on
  release 3.0's RTL, and two MTPs that end in one DP pair are judged
  together.
* The locked bench's comment on ``serial_lock_and_loss`` still says that a
  block begun is completed. Release 3.1 drops it, and the run passes.
* Timing analysis still sees a path from ``hresetn`` through the clear arc
  of its reset synchronizer to ``hreadyout``, although the output no longer
  changes within the cycle. Sign-off's timing of the port passes.
* The layout's duty cycle margin rests on the top: the half-cycle paths of
  the clock generation are timed at a 50% clk_core duty cycle, and the
  integration notes ask for 45% to 55%.
* The locked bench does not reach the ``REVISION`` read lines, so coverage is
  98.9% of lines in release 3.1; ``make check-revision`` reads the register
  on the routed netlist.

* A spare gate drives nothing, so its faults stay untested until an ECO
  uses it, and the spare ``DFFASRHQNx1`` of each cluster is in no chain. In
  release 2.1.1 the two that carry ``resetting`` are reached through the
  reset ports and the leaders' synchronizers, but no pattern generator was
  run on them (about 56 pin faults, 0.012%).
* In release 2.1 the lines that read ``REVISION`` are not reached by the
  locked bench; ``make check-revision`` reads the register on the routed
  netlist. The sign-off of 2.1.1 runs the revision bench beside it and
  reaches them.
* Release 2.1's setup in scan_shift is +276.3 ps against 2.0's +629.8 ps,
  and its clk_core insertion in func_B is 29.8 ps longer, its worst skew
  9.7 ps wider. The causes are traced, release 2.1.1 keeps those base
  layers, and release 3.0 removes both causes. Sign-off's own clock skew
  figure of 2.1 (52.4 ps) is traced to scan_clk across the five roots in
  scan_shift (run record "Release 3.0, the 1.35 GHz grade").
* Once release 2.1.1 has used its four spares, the farthest logic cell from
  a free ``DFFASRHQNx1`` is 26.4 um, and 75 logic cells are more than 24 um
  from one, near clusters 57 and 28.
* In release 2.1.1 the flush start is covered where the far clock does not
  run until the far reset is released, or runs through the hold. A far
  clock that makes an edge early in the hold and then stops leaves the
  phases unknown in four-state simulation, and the handshake model's known
  task fails there at step 28 (run record "Flush handshake redesign",
  "Stopped-clock start").
* Sign-off's frozen check gives ``cells_removed`` 1 for release 2.1.1: the
  ECO left bit 0's tie-low cell placed with no connection, and the check
  counts connected instances (run record "Release 3.0, the 1.35 GHz grade").
* The ECO stage maps plain logic only. A new clock gate, latch or
  falling-edge register stops it.
* The buffers' checks pass a far side that acknowledges without waiting for
  the phase, since they rest on the core side's comparison of the returned
  phase. Only the handshake model's proofs, which hold the far side to
  changing ``flush_ack`` and ``flush_ack_phase`` at different edges, fail on
  it. The buffers' checks fail on release 1.0 and on a core side that
  accepts an acknowledge of any phase.
* F13 (low), releases 1.1 to 2.1: a four-state start that releases the FRL
  and DP resets before their clocks start leaves both crossings in flush with
  the phases unknown until such a reset is held with its clock running.
  ``make check-flush-start-early`` fails on release 1.1 for it, and on 2.1's
  RTL and routed netlist. Release 2.1.1 closes it: the check passes on its
  patched RTL and its routed netlist, and the handshake model's stopped-clock
  start fails on 2.1 and passes on 2.1.1.
* With the FRL and DP clocks started after the core reset, the routed
  netlist gives 292 unknown samples of ``dp_tx_data`` and 5 of the register
  at 0x030 in four-state simulation (193 and 4 on release 1.0). The flush
  leaders' state registers turn unknown after the core reset, because they
  sample the other side's unreset levels and the unknown phase, where the
  RTL's ``if`` takes an unknown condition as false. They get a value at the
  next DP reset with the clock running (run record "Release 1.1 runs").
* With late-resolving synchronizer bits the handshake needs longer to
  finish. The liveness check passes only with its window moved from step 175
  to 230.
* On release 1.0, ``make bench-flush`` fails its two listed variants and the
  sweep fails 90 of 1,300. A flush completes on an acknowledge raised for
  the request before, or the core side writes the interleave buffer while
  the DP side is still in flush. No data were lost.
* Two control mutants survive in release 1.1 (18 of 20). Mutant 109 (108 in
  earlier draws) of the lane buffer's read side survives on both releases.
  On release 1.1 the lane buffer's proof shows it equivalent in function
  mode, given the FRL side's rule of writing whole blocks only when there is
  room (run record "Surviving control mutant of the lane buffer"). Mutant 99
  never sets the DP leader's phase, which changes nothing in the two-state
  bench, and ``make check-flush-start`` fails on it.
* Release 1.0's timing models come within 3.34 ps of flat timing, against
  the comparison's 2 ps limit, because of the long wires from six input pins
  to their buffers. Release 1.1 moves those buffers, and from release 2.0
  the flow places them next to their pins. In every release the scan_shift
  models time ``core_rst_n`` against clk_core rather than the divided clock,
  about 2.6 ns pessimistic, so the top must time that path flat
  (integration notes, "Timing at the top").
* Hold at FF is +9.2 ps in release 2.0 after the post-route repair, whose
  margin is 10 ps, and +9.5 ps on release 1.1 (scan_shift, on the new
  crossing from the DP leader's phase). Release 2.1's release run gives
  +9.1 ps.
* The tree builder clocks the SRAMs early, which from release 2.0 the clock
  tree stage corrects with 35 delay buffers. An SRAM is now the latest
  clk_core_mux sink (361.8 ps in func_B at SS in release 2.0), and the SRAM
  inputs' hold takes about 2,000 more hold buffers. The clock divider is an
  SLVT cell chosen for its clock to output, an exception to the rule that
  only timing repair places SLVT cells. From release 2.0 the clock tree
  buffers are SLVT as well (implementation plan, Clocks).
* The output stage's bench models the result queue's timing from the
  decoder's description, 45 cycles after a block's last group enters, which
  was not compared cycle by cycle with the whole decoder. It runs only the
  design's P = 7, never drives a result pop in the cycle of a flush, and
  cannot see the group-0 choice of the uncorrectable flag, which no output
  word carries at P = 7.
* The scan shift simulation runs at zero delay, with the roots' skews forced
  by the bench rather than the trees' delays.
* Sign-off's DRC deck sampled 56 of the die's 276 windows. The SRAMs have
  only a typical timing view, so paths that touch them are estimates, and
  they go into the GDS as empty cells.
* The random-start bench and the interleave buffer's formal check (17
  minutes) run outside CI. From release 3.0 ``make check-flush-start-early``
  runs in CI on the RTL itself and, as a self-test, on release 2.1's RTL,
  which must fail it.
