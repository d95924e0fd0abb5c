Release 1.1 candidate run
=========================

Sign-off run 8 built release 1.1 from a fresh clone of commit ``6aff340``
with an empty build folder, by ``make signoff RECORD=1`` at 8 threads. In one
make it rebuilt release 1.0 from commit ``280eeba``, applied the handshake
patch to a copy of the RTL and bench, synthesized the copy, patched the 1.0
routed database, and ran the 1.1 sign-off and every project check on the
result. It took 19 min 41 s. ``make views`` then wrote every view from the
same database. Release 1.1 is not released: the design review of the change
has open findings (F5 to F8).

.. code-block:: text

   rebuild: PASS 280eeba 6_final.def sha256 9874d9145622bfae... in 224 s at 8 threads
   eco cones: 28 registers, 18 new, 77 cells, 95 nets
   SIGNOFF PASS cyllene_pcon_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEF has the sha256 ``ec429281e463c296...``, the same as the earlier
clean build of the ECO stage.

Flush phases, before and after
------------------------------

The probe build of the bench (``make bench-flush``, ``make
bench-flush-sweep``, ``FLUSH_RELEASE=1.1`` for the patched copy) holds the
crossing checks (``runs/flush_after_core_reset.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
   * - ``make bench-flush``, three listed variants
     - 2 fail (check (d))
     - 3 pass
   * - ``make bench-flush-sweep``, 1,300 variants
     - 90 fail
     - 0 fail
   * - design.json's two port-driven flush runs, on RTL and in gate-level
       simulation of the synthesized and routed netlists
     - pass
     - pass (sign-off bench and gatesim)

The ECO
-------

``runs/functional_eco.rst`` describes the stage. In this run:

.. code-block:: text

   eco: 97 cells added, 24 removed, 0 resized, 0 moved
   eco: 164 nets rerouted, 0 router violations left
   eco: antenna violations after rerouting: 0

Sign-off's ``frozen`` check passed all seven items against the rebuilt 1.0
DEF (ports, pins, pin order, outline, placement and clock tree with 0
changes outside ``except``, and no unused ``except`` name). Its figures: 97
cells added, 24 removed, 0 resized, 0 moved, 193 nets rerouted. The
difference from the stage's 164 rerouted nets was not traced. ``equiv``
proved the final netlist against the resynthesized copy.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (run 7)
     - 1.1 candidate (run 8)
   * - Setup, func_A at SS
     - +174.1 ps
     - +174.1 ps
   * - Hold, every mode at FF
     - +10.5 ps
     - +10.5 ps
   * - Skew, worst
     - 43.4 ps
     - 43.4 ps
   * - Insertion, clk_core_mux in func_B at SS
     - 377.9 ps
     - 378.0 ps
   * - SLVT share
     - 141 of 57,264 (0.2%)
     - 141 of 57,337 (0.2%)
   * - Cells after synthesis (sign-off's count)
     - 47,630
     - 47,838
   * - Cell area
     - 9,261.5 um2
     - 9,272.8 um2
   * - Power, func_A at SS
     - 93.5 mW
     - 93.5 mW
   * - Scan chains
     - 16 of 870 to 871 flip-flops
     - 16 of 870 to 875 (13,945 flip-flops, bound 889.0)
   * - Coverage, lines and branches
     - 99.2%, 98.4%
     - 99.0%, 98.3%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Views, models against flat timing
     - within 3.34 ps (limit 2 ps)
     - within 3.34 ps (limit 2 ps)

Every project check passed on the 1.1 database: floorplan and scan balance,
skew, insertion, SLVT, scan shift through 16 chains, four-state after 5
resets, and the rate switch with and without 13 core resets. The clock
generation report gave no negative slack.

What failed or was not run
--------------------------

* ``make check-views`` fails as on 1.0: 20 checks over 2 ps, the largest
  +3.34 ps at ``byp_in[99]`` (func_B, FF). The cause is the layout
  (``runs/views_check.rst``), which this ECO did not change there.
* The formal checks did not decide. ``formal-lane-buffer`` (block writes
  limited to frl_rx's) and ``formal-interleave-buffer`` ran two hours each on
  the 1.1 copy and one to two hours on the 1.0 RTL without an answer, which
  is not a pass. A bounded search of the lane buffer on 1.0 with clk_core
  stopping only in a core reset found no counterexample to depth 410.
* The design review's handshake model shows an acknowledge of an earlier
  request completing a 1.1 request after FRL or DP and core resets (F5), and
  a four-state start with a late PHY clock staying unknown (F6). No data
  moved in these traces, and the data checks passed to depth 200.
* Two mutants survive on 1.1 (``runs/lane_buffer_mutant.rst``).
* The figures of paths and power that touch the SRAMs are estimates, as in
  1.0.
