Release 3.1, four RTL fixes on new base layers
===============================================

Release 3.1 mends four faults of release 3.0's RTL, each shown by a directed
test at the ports, and lays the block out anew with the flow, constraints
and floorplan of release 3.0. ``REVISION`` reads ``0x00003100``. The
outline, ports, pin order and pin shapes are still release 2.1's, and the
twelve SRAMs stand at release 3.0's places.

The fixes add 30 registers (a withdraw strobe, a registered hresetn level,
two synchronizers of two stages, and 24 bits that delay ALLOC in fill
control and the packer) and change the logic of five units. The ECO stage
maps plain logic onto spares within 24 um and leaves every other cell in
place, and release 3.0's own metal revision trial already changed three
masks, so the fixes were laid out on new base layers, which the flow builds
to GDS in about six minutes.

Faults and fixes
----------------

Each test is in ``tb/directed_tests.svh`` and runs in ``make bench-directed``
(every run must pass). ``make bench-directed-selftest`` builds the same bench
on release 3.0's RTL (``cfff66c``), where every test must fail through a
check of the bench. Both are steps of continuous integration. The messages
below are the first failure of each run on release 3.0's RTL, from
``make bench-directed-selftest`` at ``afcaa62``. The same runs all passed on
the fixed RTL (24 runs of 5 tests).

Lane losing lock inside a block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a lane lost lock while ``frl_rx_pack`` was writing a block index, the
index was completed with zero entries so that the write pointer stayed on a
block boundary, and then read and decoded like any other. The decoder
corrected some of the broken codewords to other codewords, counted them in
``CORRECTED_COUNT``, and the extractor passed their bytes on as chunk data.
Now the index is dropped and counted in ``DROP_COUNT``: ``frl_rx_pack``
withdraws the entries already written, one a cycle, by stepping the lane
buffer's write count back to the block start (``lb_wr_withdraw``). The read
side starts a block only once the write count has passed its end, so it never
sees the broken index, and the next block carries ``GAP`` as before. The lane
buffer's proof drives the withdrawal and proves the read side never reads an
entry that is later withdrawn (``make formal-lane-buffer``, with a self-test
on a read side that starts a block one entry early).

``lock_loss_in_block`` plays the workload as a serial stream, picks a block
row inside a stretch of error-free codewords, and writes a header of 0, 3 or
1 over one character past the first entry:

.. code-block:: text

   lock_loss_in_block,loss_lane=1,loss_character=60,loss_header=0  [3624.000 ns] check failed:
       lock loss: DROP_COUNT rose by 0, expected 1 for the broken block index
   lock_loss_in_block,loss_lane=3,loss_character=101,loss_header=3  [3628.000 ns] check failed:
       lock loss: DROP_COUNT rose by 0, expected 1 for the broken block index
   lock_loss_in_block,loss_lane=0,loss_character=30,loss_header=1,loss_rate_b=1  [7096.000 ns] check failed:
       lock loss: DROP_COUNT rose by 0, expected 1 for the broken block index

The same runs on release 3.0 also reported ``CORRECTED_COUNT`` rising by 2 or
3 and ``UNCORRECTABLE_COUNT`` by 1 or 2 with no symbol error in the input,
and in rate B zero words on the DP lanes in place of source words.

Counter copies and lane flags from a domain not yet reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A domain whose reset port rises before its clock runs stays in reset with
its registers at their power-up values. The register side took counter
copies (``ahb_regs_snapshot``) and the lane flags of ``STATUS`` from such a
domain whenever its synchronized toggle differed from its own, so
``DROP_COUNT``, the core counters and ``FULLNESS`` could read power-up values
and set events. The register side now takes the synchronized resets of the
clk_core and frl_rx_clk domains through ``sync_bits``. Until a domain has left
reset its snapshot takes no copy and sets no event, the lane flags read zero,
and ``CMD.APPLY`` is refused, since the core's acknowledge is not valid
before the core domain has been reset (the same cause, found while mending
the copies). Sign-off's crossing check lists the new synchronizer.

``counter_copies_frl_late`` and ``counter_copies_core_late`` start from
random register values (eight seeds each), release every reset port with the
FRL and DP clocks, or clk_core, stopped, and read every counter, ``STATUS``,
``EVENTS`` and ``irq`` before and after the clocks start. On release 3.0, six
of eight seeds of the first and every seed of the second failed, for example:

.. code-block:: text

   counter_copies_frl_late,seed 1  [208.000 ns] check failed: FRL and DP clocks late, before the late clocks
       start: DROP_COUNT: register 020 reads 0113ff05, expected 00000000
   counter_copies_frl_late,seed 5  [248.000 ns] check failed: ... STATUS lanes: register 014 reads 00000100,
       expected 00000000 (mask 000001f0)
   counter_copies_core_late,seed 4  [216.000 ns] check failed: clk_core late, before the late clocks start:
       CORRECTED_COUNT: register 024 reads d09ac452, expected 00000000
   counter_copies_core_late,seed 8  [532.000 ns] check failed: clk_core late: CMD.APPLY before the core domain
       was reset got OKAY after 67 wait states
   counter_copies_core_late,seed 1  [1288.000 ns] check failed: AHB: transfer to 010 not completed after 256 cycles

hreadyout and hresp as hresetn falls
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data phase formed ``hreadyout`` and ``hresp`` from terms that used the
output of hresetn's reset synchronizer, which falls with the port between
edges. The terms now use ``h_rst_n || h_rst_n_last``, with ``h_rst_n_last`` a
register, so the fall takes effect at the next edge and the rise as before.
``hresetn_fall_response`` drops hresetn a quarter period after the address
phase of a word read, a byte read (ERROR) and an idle bus, and checks both
outputs until the next edge and through the reset, and a write and a read in
the first cycle after each release. On release 3.0:

.. code-block:: text

   hresetn_fall_response  [91.010 ns] check failed: read of ID: hreadyout 0 hresp 0 0.01 ns after hresetn fell,
       1 0 before it

An APPLY near an MTP start
~~~~~~~~~~~~~~~~~~~~~~~~~~

The three core copies change in one clk_core cycle, but fill control formed
the stuffing count S from ``FILL_TARGET`` through three registers while it
capped and held S with the current ``ALLOC.COUNT``, and the packer met S with
the allocation two registers old. An MTP that started within a few cycles of
a copy could take COUNT, TARGET and the allocation from two APPLYs. COUNT now
passes two registers in fill control beside TARGET, and FIRST and COUNT one
more register in the packer, so every value used at an MTP start has the
same age.

``apply_near_mtp_start`` fills the chunk FIFO beyond 5 KB with the source
stopped, then makes 160 APPLYs alternating (COUNT 1, TARGET 0) and (COUNT 2,
TARGET 16383) and 80 alternating COUNT 63 and COUNT 1 at TARGET 16383, at
random gaps of 130 to 290 clk_core cycles, and judges C and S' of every MTP
(about 530 a run). On release 3.0 three of its four seeds failed:

.. code-block:: text

   apply_near_mtp_start,seed=1  [32157.000 ns] check failed: apply near an MTP start: MTPs 37 to 38 carry
       C 2 and S' 1 in 3 slots, where C 1 and S' 2 are due with ALLOC and FILL_TARGET of one APPLY
   apply_near_mtp_start,seed=2  [39285.000 ns] check failed: ... MTPs 103 to 104 carry C 1 and S' 3 in 4 slots,
       where C 0 and S' 4 are due ...
   apply_near_mtp_start,seed=4  [21663.000 ns] check failed: ... MTPs 196 to 197 carry C 1 and S' 3 in 4 slots,
       where C 0 and S' 4 are due ...

Layout
------

The block was laid out anew by ``make signoff`` from the fixed RTL, with
release 3.0's flow, constraints, floorplan and settings at 8 threads. A
first trial at ``e11ac85``, with the lock-loss fix alone in the RTL, reached
GDS in 6 min 6 s and +88.6 ps of setup at 1.35 GHz (sign-off's slack check
alone, ``--only slack``). No setting was changed for the release run.

Release run
-----------

``make signoff RECORD=1`` on a fresh clone of ``9bd6141`` with an empty
build folder ran for 69 min 6 s and ended with exit 0. It rebuilt release
2.1 to its DEF checksum (``c5ab3d12...``) for the frozen hand-off, built the
layout against the 1.35 GHz constraints, and signed off both grades on the
one routed database:

.. code-block:: text

   SIGNOFF PASS cyllene_pcon_1350: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cyllene_pcon: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS skew: worst clk_core_mux 28.3 ps in func_B at SS, limit 80 ps; 28 clocks and modes
   PASS insertion: worst clk_core_mux 394.7 ps in func_B at SS, limit 420 ps; 14 clocks and modes
   PASS vt_mix: 1962 SLVT of 59567 cells, 3.3%, limit 28%
   PASS spares: every cluster has the mix with its inputs tied and outputs free, and every logic cell
       has a spare of each of 13 kinds within 24 um
   PASS revision: REVISION reads 00003100, base layers 31, metal revision 0
   PASS macros: 12 macros with the release's names, places and orientations

Every project check passed at both grades, ``frozen`` passed against release
2.1's final DEF (0 changes to ports, pin order, pins and outline), and the
crossing check took the new synchronizer of the core and FRL resets (21 of
21 items). The final DEF's checksum is in ``runs/release_3_1.sha256``.

.. list-table:: Release 3.1 against release 3.0, both from their release runs
   :header-rows: 1

   * - Figure
     - 3.0 at 1.35 GHz
     - 3.1 at 1.35 GHz
     - 3.1 at 1.125 GHz
   * - Setup, func_A at SS
     - +56.8 ps
     - +39.8 ps
     - +183.5 ps
   * - Setup, func_B at SS
     - +149.8 ps
     - +141.5 ps
     - +211.1 ps
   * - Setup, scan_shift at SS
     - +1,032.1 ps
     - +1,085.2 ps
     - +1,085.2 ps
   * - Hold, FF
     - +10.0 ps
     - +9.6 ps
     - +9.6 ps
   * - Skew, clk_core_mux
     - 23.3 ps
     - 28.3 ps
     - 28.3 ps
   * - Insertion, clk_core_mux in func_B
     - 361.4 ps
     - 394.7 ps
     - 394.7 ps
   * - IR drop, VDD and VSS
     - 0.83%, 0.53%
     - 0.83%, 0.55%
     - 0.75%, 0.47%
   * - Cells after synthesis, placed
     - 43,000, 58,921
     - 42,732, 59,567
     - one database
   * - SLVT share
     - 2.5%
     - 3.3%
     - one database
   * - Utilization at the stitched placement
     - 54.84%
     - 54.77%
     - one database
   * - Spares, farthest logic cell
     - 81 clusters, 20.3 um
     - 80 clusters, 21.9 um
     - one database
   * - Coverage, lines and branches
     - 98.7%, 98.0%
     - 98.9%, 98.1%
     - 98.9%, 98.1%
   * - Mutants, all and control
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20

The worst setup path at 1.35 GHz is in the same place as in 3.0, from
``u_fill_control/downstream_step[0]`` to ``downstream[15]``, 17.0 ps lower.
The new placement also gave a clk_core_mux tree 33.3 ps longer and 5.0 ps
wider, still inside the limits of 420 ps and 80 ps. The two surviving control
mutants are the ones listed since release 1.1 (``lane_buffer_read.sv``, the
``arrivals[10:5] != block`` term of ``ready_next``, and the DP leader's phase
set in ``flush_leader.sv``). The withdrawal of a broken block keeps the write
count at or above the start of the block being read, so the first of them is
still out of reach of the function.

Measured afterwards
-------------------

These targets ran on the release run's routed database in its folder:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make power-grades`` (38 min 19 s)
     - func_B at SS: 53.98 mW at 1.35 GHz, 53.57 mW at 1.125 GHz, standard
       cells 9.74 and 9.33 mW with the spares (9.61 and 9.21 without), 36.8%
       and 39.5% below 15.41 mW. func_A standard cells 14.08 and 12.77 mW,
       scan_shift 12.82 mW (standard cells 5.88 mW) at both grades
   * - ``make views check-views``
     - models within 1.55 ps of the flat netlist at both grades, largest at
       ``hreadyout`` (scan_shift, SS, output, latest)
   * - ``make grade-paths``, ``make metastability``
     - 2,000 core endpoints, worst 39.8 ps at 740.74 ps as in sign-off. Block
       MTBF of the synchronizers into the core clocks 1.2e7 years against
       1,000 (the worst one, ``u_dp_tx/u_write/u_flush_leader/u_handshake_sync``,
       3.5e7 years)
   * - ``make cell-kinds``
     - 42,732 cells after synthesis, 59,567 placed: 11,434 hold buffers,
       1,793 repair buffers, 1,520 spares, 1,003 clock tree cells, 612 port
       buffers, 536 tie cells
   * - ``make floorplan-image routed-image``
     - ``doc/images/floorplan.png`` and ``doc/images/routed.png``
   * - ``make eco-revision_3_1_1`` (48 s)
     - metal revision 1 (``0x00003101``): two nets rerouted, no cell added or
       moved, five masks changed (M1, M2, M3, V1 and V2).
       ``make signoff-eco-revision_3_1_1 RECORD=1`` then ended SIGNOFF PASS
       with 29 checks and ``frozen`` holding V3 to M9 (17 of 17 items) at
       ``65820f3``; a first run without ``RECORD=1`` failed only its record
       check, since ``runs/signoff.csv`` had no row for the trial
   * - ``make strap-trial``
     - passes on a copy of release 3.1's global route: four straps drawn up to
       M5, each kept its drawn wiring through the detailed route (on release
       3.0's the route dropped bit 2's strap). The release layout does not
       carry the drawing

Release 3.0 from its own tree
-----------------------------

``make signoff RELEASE=3.0`` ran in main's build folder at ``d326ef5``. In a
clone of ``38ac140`` it rebuilt release 3.0's layout to the final DEF of 3.0's
release run (``5d81cb38...``) and ended SIGNOFF PASS with 29 checks at both
grades (the lock check not applicable in the clone) and every project check
passing, exit 0 in 54 min 41 s.

Not run or not met
------------------

* The flip of a revision bit in at most two layers at M4 or above is not
  met (above).
* The directed tests ran in the two-state simulator only, not on a netlist
  or in four states. ``apply_near_mtp_start`` passes on release 3.0's RTL
  with one of its four seeds, since a mix shows only when an APPLY lands
  within about two cycles of an MTP start.
* The lane buffer's proof assumes the withdrawal that ``frl_rx_pack`` makes
  and does not prove it against ``frl_rx_pack``.
* No synthesis or timing was run on the fixes before the layout. The first
  trial layout and the release run were the first timing of them.
