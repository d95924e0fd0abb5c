Release 3.0, the 1.35 GHz grade
===============================

Release 3.0 is new base layers built against the 1.35 GHz grade (clk_core
at 740.74 ps in rate A, 1,481.48 ps after the divider in rate B) and signed
off at both grades on the one routed database. Its RTL is release 2.1.1's
with the follower's reset change folded in and ``REVISION`` at
``0x00003000``. Its outline, ports, pin order and pin shapes are release
2.1's, and its twelve SRAMs stand at 2.1's places. The plan is in the
implementation plan ("Speed grades") and its review in the design review
(G8 to G18, W1 to W5).

Trial layouts
-------------

Every trial below ran the whole flow at 8 threads against the 1.35 GHz
constraints on release 3.0's RTL. Setup and hold are the flow's final
timing (``6_final_timing.rpt``), skew and insertion are ``make check-skew``
and ``make check-insertion`` on each routed database, and the buffers on
``core_rst_n`` are ``scripts/port_buffers.py`` on its routed netlist.

.. list-table:: Trial layouts (clk_core_mux at SS unless named)
   :header-rows: 1

   * - Run
     - Change
     - Setup func_A
     - Setup scan_shift (clk_core)
     - Skew func_A / func_B, SS
     - Insertion func_A / func_B
     - Buffers on core_rst_n
   * - A
     - release 2.1's flow
     - +57.9 ps
     - +449.8 ps
     - 41.2 / 41.2 ps
     - 317.6 / 384.9 ps
     - 11
   * - B
     - A with no hold check from the three reset ports in scan_shift
     - +68.3 ps
     - +643.2 ps
     - 50.7 / 50.7 ps
     - 318.0 / 385.1 ps
     - 2
   * - C
     - B with the tree repair judged by skew under 80 ps
     - +58.4 ps
     - +647.7 ps
     - 37.0 / 37.1 ps
     - 306.1 / 373.9 ps
     - 2
   * - C2
     - C with a repair limit of 50 ps (taken)
     - +70.5 ps
     - +650.5 ps
     - 36.3 / 36.4 ps
     - 304.3 / 371.6 ps
     - 2
   * - C3
     - B with no repair round
     - +51.3 ps
     - +651.2 ps
     - 29.2 / 29.2 ps
     - 298.1 / 365.3 ps
     - 2

The reset ports of A take 11 buffers on ``core_rst_n`` and 6 on each of
``frl_rx_rst_n`` and ``dp_tx_rst_n``, all for the removal checks of the
reset synchronizers in scan_shift. With the hold exception (B) they take 2,
1 and 1, and scan_shift's clk_core setup gains 193.4 ps. At FF the skew went
from 32.3 ps (B) to 22.0 ps (C2). In C, judged by skew under the 80 ps
limit, the tree stage still kept a round that raised clk_core_mux from
45.6 to 60.1 ps, since a round may raise any skew that stays within the
limit. With the limit near the built trees' own 45.6 ps (C2) the kept round
raised no clock past it. C3 had the least skew but 19.2 ps less setup, and
was not taken.

Sign-off of C2's database at 1.35 GHz then failed on two items, and the
project checks on two more. Each was mended at its cause:

* ``constrained``, ``port_hold``: a port whose hold is cut needs a max
  delay. The reset ports got one in scan_shift, first of half the scan
  period without the tree's latency. The hand-off models then differed from
  the flat netlist by 198.6 to 203.7 ps at those ports, since the models
  fold the latency into their arcs. With the latency counted they agreed
  within 0.12 ps, and the bound became a whole scan period, the tester's own
  budget, after half of it left 24 ps at the flow's timing.
* ``electrical`` at 1.125 GHz: one hold buffer of the post-route stage had
  325.7 ps of input slew against 320 ps in every mode at SS. The stage now
  repairs slew with a 10% margin after its hold repair.
* ``make check-spares``: a logic cell at (99.58, 1.08) um was 24.5 um from
  the nearest spare buffer. The bypass band was a hard blockage while the
  spares were legalized, and moved the cluster sited in it (y 2.8 um) 14 um
  north. The band now turns soft before the spare stage, and the farthest
  cell came to 19.9 um (run D).
* ``make check-scan-enable``: it looked for the scan enable's case analysis
  in the mode file, which now only sets the grade and mode. It frees
  ``scan_en`` with ``unset_case_analysis`` after the grade's scan_shift
  constraints, and fails unless the one source holds it by exactly one case
  analysis.

Release run
-----------

The release run was ``make signoff RECORD=1`` on a fresh clone of
``cfff66c`` with an empty build folder. It rebuilt release 2.1 from its
commit to its checksum (``c5ab3d12...``), built the layout, and ran sign-off
on both grades' configurations and every project check. Its final DEF is
``5d81cb38...`` (``runs/release_3_0.sha256``).

.. code-block:: text

   rebuild: PASS 86d8297 layout/6_final.def sha256 c5ab3d12...
   SIGNOFF PASS cyllene_pcon_1350: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cyllene_pcon: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   cyllene_pcon_1350  setup/func_A/SS 0.056785 ns (at least 0), u_fill_control/downstream[0]$_SDFF_PP0_/QN to u_fill_control/downstream[15]$_SDFF_PP0_/D
   cyllene_pcon       setup/func_A/SS 0.20049 ns (at least 0), u_fill_control/downstream[0]$_SDFF_PP0_/QN to u_fill_control/downstream[15]$_SDFF_PP0_/D

Every project check passed but ``check-macros``, whose reference,
``runs/release_3_0_macros.def``, had not been committed and was read as a
missing file. ``make macro-reference`` then wrote it from the release run's
final DEF (``3085f7b``), identical to the one written earlier from the
working build, and ``check-macros`` passed on the release database against
it and against release 2.1's rebuilt DEF. The run took 63 min 26 s and ended with exit 2 on that check alone.

.. list-table:: Release 3.0 at both grades (release run)
   :header-rows: 1

   * - Figure
     - 1.35 GHz
     - 1.125 GHz
   * - Setup, func_A at SS
     - +56.8 ps
     - +200.5 ps
   * - Setup, func_B at SS
     - +149.8 ps
     - +219.5 ps
   * - Setup, scan_shift at SS
     - +1,032.1 ps
     - +1,032.1 ps
   * - Hold, every mode (FF)
     - +10.0 ps
     - +10.0 ps
   * - Skew, worst (``make check-skew``)
     - 23.3 ps (clk_core_mux, func_A, SS)
     - 23.3 ps
   * - Insertion, clk_core (``make check-insertion``)
     - 361.4 ps (clk_core_mux, func_B, SS)
     - 361.4 ps
   * - Static IR drop, VDD and VSS
     - 0.83% and 0.53%
     - 0.75% and 0.47%
   * - Decoder capacity
     - 74.45 Gbps (6.8937 symbols a cycle)
     - 61.98 Gbps (6.8862)
   * - Power, func_A at SS, workload run
     - 62.99 mW (SRAMs 48.79 mW)
     - 58.90 mW (SRAMs 46.03 mW)

Clock latency does not depend on the period, so the skew and insertion
checks give the same figures at both grades. Coverage is 98.7% of lines and
98.0% of branches, and the mutants 30 of 30 and 18 of 20, at both grades.
The SLVT share is 2.5% (1,494 of 58,921 cells), utilization at the stitched
placement 54.84%, and every logic cell has a spare of each kind within
20.3 um.

``make power-grades`` then measured every mode at both grades in the release
run's folder (42 min 32 s), with func_A from each grade's sign-off run:

.. list-table:: Power at SS by mode and grade (mW; standard cells with the spares, without them in brackets)
   :header-rows: 1

   * - Mode
     - 1.35 GHz total
     - 1.35 GHz standard cells
     - 1.125 GHz total
     - 1.125 GHz standard cells
   * - func_A, workload run
     - 62.99
     - 14.21 (14.03)
     - 58.90
     - 12.88 (12.72)
   * - func_B, rate_b run 4 to 51 us
     - 54.08
     - 9.84 (9.71)
     - 53.66
     - 9.42 (9.30)
   * - scan_shift, scan shift bench
     - 12.85
     - 5.92 (5.87)
     - 12.85
     - 5.92 (5.87)

func_A at 1.35 GHz stays below release 1.1's 93.54 mW. func_B's standard
cells are 38.9% below release 1.1's 15.41 mW at 1.125 GHz, the grade of that
target, and 36.1% below at 1.35 GHz. scan_shift runs on scan_clk alone and is
the same at both grades. The SRAMs' share of each total comes from their
typical-only models (48.79 mW of func_A's 62.99 mW at 1.35 GHz).

Setup at 1.125 GHz
~~~~~~~~~~~~~~~~~~

At 1.125 GHz the worst setup is +200.5 ps, 15.0 ps below release 2.1.1's
+215.5 ps, on the same path from ``u_fill_control/downstream[0]`` to
``downstream[15]``. Sign-off's reports of the two release runs split the loss
as follows.

.. list-table:: Worst path at 1.125 GHz, func_A at SS (sign-off setup reports)
   :header-rows: 1

   * - Part
     - 2.1.1
     - 3.0
     - Slack change
   * - launch clock latency
     - 310.4 ps
     - 275.1 ps
     - +35.3 ps
   * - capture clock latency, early
     - 264.2 ps
     - 234.7 ps
     - -29.5 ps
   * - clock reconvergence pessimism removed
     - 44.3 ps
     - 34.4 ps
     - -9.9 ps
   * - library setup time
     - 16.5 ps
     - 23.4 ps
     - -6.9 ps
   * - data path, clock pin to D
     - 628.3 ps
     - 632.4 ps
     - -4.1 ps
   * - slack
     - +215.5 ps
     - +200.5 ps
     - -15.0 ps

The trees are 30 to 35 ps shorter, so less of the path's clock is shared
and less pessimism is given back. The carry chain, repaired to its margin at
1.35 GHz rather than at 1.125 GHz, is 4.1 ps slower, and its capturing
flip-flop sees a slower D edge. The path at 1.35 GHz is the same one
(+56.8 ps), 148.2 ps of period and 4.4 ps of uncertainty away.

Cells
~~~~~

.. list-table:: Cells after synthesis and placed (``make cell-kinds``)
   :header-rows: 1

   * - Kind
     - 3.0
     - 2.1.1
   * - after synthesis
     - 43,000
     - 42,010
   * - clock tree
     - 1,061
     - 966
   * - hold buffers
     - 10,517
     - 11,858
   * - port buffers
     - 562
     - 572
   * - design and timing repair
     - 1,930
     - 1,817
   * - spares
     - 1,539
     - 1,501
   * - tie cells and lockup latches
     - 541
     - 537
   * - synthesized cells not placed
     - -229
     - -242
   * - placed
     - 58,921
     - 59,021

2.1.1's column is the same script on its release run's ECO database against
the patched RTL's synthesis, whose two ``resetting`` registers count as
"other".

Sign-off's clock skew
---------------------

Sign-off's ``clock_skew_ns`` is the largest spread of clock latency over one
clock's register clock pins, in any mode and corner, each pin's latency the
mean of its early and late arrival and a lockup latch read at its falling
edge. SRAM pins, clock gates and the divider are not sinks. ``make
check-skew`` takes the late arrival at every register and SRAM clock pin in
func_A and func_B, with a lockup latch read at its rising edge, per clock,
mode and corner. ``make signoff-skew-pair`` times each clock's sinks as
sign-off takes them on sign-off's own extraction. On the release runs of 2.0
and 2.1.1 it gives scan_clk in scan_shift at SS as the widest in both:

.. list-table::
   :header-rows: 1

   * - Release run
     - Earliest sink
     - Latest sink
     - Spread
   * - 2.0
     - ``u_lane_buffer/u_read/g_fifo[3].stored[37]`` (core root), 230.1 ps
     - ``scan_lockup_1`` (fabric root), 251.8 ps
     - 21.7 ps
   * - 2.1.1
     - ``u_chunk_fifo/words_read[3]`` (core root), 252.4 ps
     - ``scan_lockup_2`` (fabric root), 304.9 ps
     - 52.4 ps
   * - 3.0, 1.35 GHz
     - ``u_dp_tx/u_read/departures_q[3]`` (core root), 211.4 ps
     - ``scan_lockup_3`` (fabric root), 231.1 ps
     - 19.7 ps

In scan_shift each of the five root muxes passes scan_clk, so its sinks span
every root, where a functional clock spans one. In 2.1 scan_clk reached the
root muxes 7.5 to 62.5 ps later than in 2.0 (core root 69.4 to 76.9 ps, pixel
root 143.0 to 205.5 ps, fabric root 139.3 to 171.8 ps), and the core root's
own spread doubled. The two sinks share no timed path. Sign-off gives
19.7 ps for release 3.0 at both grades.

Removed cell of 2.1.1
---------------------

The frozen check of 2.1.1 counted one cell removed where the two DEFs hold
the same 375,144 components in the same places. The check counts netlist
instances with at least one signal pin connected. The ECO moved bit 0's gate
from the tie-low net ``_15062_`` to the tie-high net and removed
``_15062_``, which left ``u_ahb_regs/g_revision[0].u_strap/u_tie_low``
placed with no connection, the only such instance of sign-off's final
netlist.

Metal revision
--------------

The revision trial flips bit 0 (``REVISION`` ``0x00003001``) by the ECO
stage on a copy of the release run's routed database. It moved bit 0's gate from the tie-low net to the
tie-high net and rerouted two nets (``_15063_`` and ``_44994_``), with no
cell added, removed or moved, and changed three masks:

.. code-block:: text

   cells: 378707, 0 added, 0 removed, 0 moved, 0 of another master (fill and taps included)
   nets rerouted: 2
   layers changed (shapes added or removed): M1 4, M2 2, V1 4
   masks changed: 2 metal (M1 M2), 1 via (V1)

``make signoff-eco-revision_3_0_1 RECORD=1`` ended SIGNOFF PASS with 29
checks on ``signoff/cyllene_pcon_3_0_1.toml``, at 1.35 GHz, with ``frozen``
holding the base layers, ports, pins, outline and every layer from V2 to M9,
and the revision bench reading ``0x00003001``. Like 2.1.1's, the frozen check
counts one cell removed, the tie-low cell of bit 0 left without a
connection. Three masks miss the aim of two at M4 or above.

The drawn straps (``flow/revision_straps.tcl``) give each bit's two tie
outputs and the gate that reads it a stack up to a pad on M4, joined by an
M5 wire and V4s. On a copy of release 2.1's global route, routed in detail
without timing, a flip of bit 0 changed M5 and V4 alone by a comparison of
the two GDS, and sign-off's routing, DRC and LVS passed on both. On release
3.0's global route the drawing placed all four straps, but the detailed
route redrew the net of bit 2's gate and dropped its strap, so ``make
strap-trial`` fails and the base layers do not carry the drawing. The best
count on 3.0's base layers is therefore the trial's three masks, and two
upper masks stand only on the prototype.

A later spin would shorten the list of masks by these means:

* spare cells sited at the ECO points' own net ends, so that the new
  connections stay within M1 and M2;
* stubs drawn to M4 on the spares' inputs and outputs in the base layers,
  which an ECO joins in the upper layers alone;
* revision straps that the router leaves as drawn, for example as special
  wiring once the router keeps its spacing rules against it.

Metastability
-------------

``make metastability`` swept the data edge against the clock of each
first-stage master in the kit's extracted cells with the SS transistor
models (0.63 V, 100 C) and fitted t_cq = t_cq0 + tau ln(T0/dt). With the
synchronizer table of ``make grade-paths`` on the release run's database at
1.35 GHz (run at ``711b755`` in a folder of its own), the synchronizers into
the core clocks give a block MTBF of 1.9e6 years against the specification's
1,000 years.

.. list-table:: Fits at SS (``make metastability``)
   :header-rows: 1

   * - Master
     - tau, data rising / falling
     - T0, rising / falling
   * - SDFHx1
     - 11.40 / 11.59 ps
     - 2.56 / 2.22 ps
   * - DFFHQNx1
     - 11.56 / 11.34 ps
     - 1.21 / 2.09 ps
   * - DFFHQNx2
     - 12.17 / 11.80 ps
     - 1.13 / 1.81 ps
   * - DFFASRHQNx1, reset release
     - no slope down to 1e-17 s
     - a bound only

The worst single synchronizer is ``u_ahb_regs/u_apply/u_req_sync`` at
1.3e7 years. On a working database of the same base layers (block 1.5e7
years) the target held for tau up to 1.2 times the fits and failed at 1.25
times, and the check was seen to fail with tau doubled and with a target of
1e12 years.
The sum leaves out the synchronizers into hclk, frl_rx_clk and dp_tx_clk,
the rates are the plan's bounds in rate A, and the reset release's T0 is a
bound resting on an assumed slope.

Not run or not met
------------------

* The drawn revision straps did not survive the detailed route of 3.0's
  layout (above).
* Power and the views were measured after the release run in its folder,
  not inside ``make signoff``.
* The trial layouts A to D were scratch builds, and no target reproduces
  them beyond the flow with the named change.
* The SRAMs have only a typical view, and sign-off's DRC deck sampled 56 of
  the die's 276 windows.
