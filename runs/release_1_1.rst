Release 1.1 runs
================

Sign-off run 9 built release 1.1 from a fresh clone of commit ``ed17f4a``
with an empty build folder, by ``make signoff RECORD=1`` at 8 threads. In one
make it rebuilt release 1.0 from commit ``280eeba``, applied the handshake
patch to a copy of the RTL and bench, synthesized the copy, patched the 1.0
routed database, and ran the 1.1 sign-off and every project check on the
result. It took 23 min 28 s.

.. code-block:: text

   rebuild: PASS 280eeba 6_final.def sha256 9874d9145622bfae... in 241 s at 8 threads
   eco cones: 48 registers, 38 new, 131 cells, 169 nets
   SIGNOFF PASS cyllene_pcon_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEF has the sha256 ``8e09ae05c5a18976...``, the same as the ECO
stage built in a working copy from the same commits. Sign-off run 8 (commit
``6aff340``) was the first candidate, whose handshake the design review
found open (F5 to F8). Run 9 carries the redesign (run record "Flush
handshake redesign").

Flush phases, before and after
------------------------------

The probe build of the bench (``make bench-flush``, ``make
bench-flush-sweep``, ``FLUSH_RELEASE=1.1`` for the patched copy) holds the
crossing checks (run record "Crossing flush after core reset pulses in rate B").

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Run 8
     - Run 9
   * - ``make bench-flush``, three listed variants
     - 2 fail (check (d))
     - 3 pass
     - 3 pass
   * - ``make bench-flush-sweep``, 1,300 variants
     - 90 fail
     - 0 fail
     - 0 fail
   * - design.json's two port-driven flush runs, on RTL and in gate-level
       simulation of the synthesized and routed netlists
     - pass
     - pass
     - pass (sign-off bench and gatesim)
   * - ``make check-flush-start``, four-state start with late FRL and DP
       clocks
     - not run (no phase levels)
     - fails, both crossings in flush with unknown phases
     - pass
   * - ``make formal-handshake``, answer check
     - not run
     - fails (review's model, step 53)
     - proved

The ECO
-------

The run record "Functional ECO of release 1.1" describes the stage. In this
run:

.. code-block:: text

   eco: patch of 38 new registers and 131 cone cells, 24 dead gates removed
   eco: 1 hold buffers, 0 endpoints failing setup after repair
   eco: 170 cells added, 24 removed, 0 resized, 0 moved
   eco: 237 nets rerouted, 0 router violations left
   eco: antenna violations after rerouting: 0

Sign-off's ``frozen`` check passed all seven items against the rebuilt 1.0
DEF, with the 38 new clock sinks and 24 removed gates of ``except`` and no
other change to ports, pins, pin order, outline, placement or clock tree.
``equiv`` proved the final netlist against the resynthesized copy.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (run 7)
     - 1.1 first candidate (run 8)
     - 1.1 (run 9)
   * - Setup, func_A at SS
     - +174.1 ps
     - +174.1 ps
     - +174.1 ps
   * - Setup, func_B and scan_shift at SS
     - +230.2 ps, +337.5 ps
     - +229.5 ps, +337.5 ps
     - +230.2 ps, +337.0 ps
   * - Hold, every mode at FF
     - +10.5 ps
     - +10.5 ps
     - +10.3 ps
   * - Skew, worst
     - 43.4 ps
     - 43.4 ps
     - 43.4 ps
   * - Insertion, clk_core_mux in func_B at SS
     - 377.9 ps
     - 378.0 ps
     - 377.8 ps
   * - SLVT share
     - 141 of 57,264 (0.2%)
     - 141 of 57,337 (0.2%)
     - 141 of 57,410 (0.2%)
   * - Cells after synthesis (sign-off's count)
     - 47,630
     - 47,838
     - 47,828
   * - Cell area
     - 9,261.5 um2
     - 9,272.8 um2
     - 9,284.8 um2
   * - Power, func_A at SS
     - 93.5 mW
     - 93.5 mW
     - 93.5 mW
   * - Scan chains
     - 16 of 870 to 871 flip-flops
     - 16 of 870 to 875 (13,945 flip-flops, bound 889.0)
     - 16 of 870 to 879 (13,965 flip-flops, bound 890.3)
   * - Coverage, lines and branches
     - 99.2%, 98.4%
     - 99.0%, 98.3%
     - 99.0%, 98.3%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20

The run table has a row for run 9 with its area left
empty, because the ECO stage does not report the flow's design area; the
cell area above is sign-off's.

The worst hold in run 9 is the new crossing from the DP leader's req_phase to
the follower's request synchronizer in scan_shift at FF (+10.3 ps), where
every clock is scan_clk and the path is timed as one of a single clock.

Every project check passed on the run 9 database: floorplan and scan
balance, skew, insertion, SLVT, scan shift through 16 chains, four-state
after 5 resets, and the rate switch with and without 13 core resets.

What failed or was not run
--------------------------

* The formal checks of the two buffers did not decide.
  ``formal-lane-buffer`` and ``formal-interleave-buffer`` ran 90 minutes
  each on the run 9 copy, as they ran two hours on the run 8 copy and one to
  two hours on the 1.0 RTL, without an answer, which is not a pass. The
  handshake alone is proved (``make formal-handshake``).
* With the FRL and DP clocks started after the core reset (xprop_tb with
  LATE_PHY, run by hand on the routed netlist), 292 samples of
  ``dp_tx_data`` and 5 reads of the register at 0x030 are unknown. The
  routed netlist of run 8 gives the same counts and that of release 1.0 gives
  193 and 4, so the cause lies outside the handshake, and it was not traced.
  The RTL passes this start (``make check-flush-start``), and the
  requirements' four-state check, with every clock running from power-up,
  passes on the netlist.
* Mutant 108 survives (run record "Surviving control mutant of the lane buffer").
* The figures of paths and power that touch the SRAMs are estimates, as in
  1.0.
