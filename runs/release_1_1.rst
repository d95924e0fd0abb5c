Release 1.1 runs
================

Sign-off run 10 built release 1.1 from a fresh clone of commit ``1fd2b89``
with an empty build folder, by ``make signoff RECORD=1`` at 8 threads. In one
make it rebuilt release 1.0 from commit ``280eeba``, applied the handshake
patch to a copy of the RTL and bench, synthesized the copy, patched the 1.0
routed database, and ran the 1.1 sign-off and every project check on the
result. It took 22 min 10 s.

.. code-block:: text

   rebuild: PASS 280eeba 6_final.def sha256 9874d9145622bfae... in 266 s at 8 threads
   eco cones: 48 registers, 38 new, 141 cells, 179 nets
   SIGNOFF PASS cyllene_pcon_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The final DEF has the sha256 ``8c1c733443e5d924...``, the same as the ECO
stage built in a working copy from the same files.

Sign-off run 11 repeated the same command on a new build machine, from a
fresh clone of ``dc6c7d1``, whose design, bench and flow files equal those of
``1fd2b89``. It took 48 min 13 s with other jobs sharing the cores (the 1.0
rebuild 510 s). The rebuild matched its checksum, the ECO stage logged the
same counts, the final DEF has the same sha256, sign-off passed the same 29
checks with the same figures (``runs/signoff.csv`` unchanged) and the same
two surviving mutants, and every project check passed. ``make views`` and
``make check-views`` on its database passed at 1.77 ps. Sign-off run 12, from
a fresh clone of ``fef69ef`` (the reset hold of F14 in the documents, a make
fix for the four-state start checks and the layout picture), gave the same
again in 51 min 41 s, with ``make views`` and ``make check-views`` passing at
1.77 ps. Both runs shared the cores with proof jobs, which explains their
times. Sign-off run 13, from a fresh clone of ``57df580`` (the lane buffer's
check split into one job an invariant, and the documents), gave the same
again in 36 min 59 s, its first 16 minutes beside the formal checks below
(the 1.0 rebuild 432 s). It is the release run of 1.1.

.. code-block:: text

   rebuild: PASS 280eeba 6_final.def sha256 9874d9145622bfae... in 432 s at 8 threads
   eco: 180 cells added, 24 removed, 0 resized, 6 moved
   eco: 259 nets rerouted, 0 router violations left
   SIGNOFF PASS cyllene_pcon_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   port timing: models within 1.77 ps of the flat netlist (limit 2.0 ps), largest at hrdata[10], scan_shift SS, output, latest

Run 10 differs from run 9
(commit ``ed17f4a``) in two ways. The request phase is set only while the
core side sees the follower held in reset, which closes finding F9 of the
design review (run record "Flush handshake redesign"). The ECO stage also
moves six input buffers next to their pins, which brings the hand-off views
within the comparison's limit. Sign-off run 8 (commit ``6aff340``) was the
first candidate, whose handshake the design review found open (F5 to F8).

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
     - Run 10
   * - ``make bench-flush``, three listed variants
     - 2 fail (check (d))
     - 3 pass
     - 3 pass
     - 3 pass
   * - ``make bench-flush-sweep``, 1,300 variants
     - 90 fail
     - 0 fail
     - 0 fail
     - 0 fail
   * - design.json's two port-driven flush runs, on RTL and in gate-level
       simulation of the synthesized and routed netlists
     - pass
     - pass
     - pass (sign-off bench and gatesim)
     - pass (sign-off bench and gatesim)
   * - ``make check-flush-start``, four-state start with late FRL and DP
       clocks, judged at the end of the run
     - not run (no phase levels)
     - fails, both crossings in flush with unknown phases
     - pass
     - pass, through the later FRL and DP reset pulses
   * - ``make check-flush-start-early``, the same start judged at the
       power-up reads
     - not run
     - not run
     - pass
     - fails, both crossings in flush with unknown phases (F13)
   * - ``make check-flush-start-held``, the same start followed by the
       shortest FRL and DP resets of the integration notes
     - not run
     - not run
     - not run
     - pass
   * - ``make formal-handshake``, answer check
     - not run
     - fails (review's model, step 53)
     - proved
     - proved
   * - ``make formal-handshake-late``, data and answer checks
     - not run
     - not run
     - fail on the resume check (F9)
     - proved

The bench runs of run 10 were made on the working copy of the same patch
before the fresh clone, and the sweep used seeds 1 to 650 of each of its two
tests.

The ECO
-------

The run record "Functional ECO of release 1.1" describes the stage. In this
run:

.. code-block:: text

   eco: patch of 38 new registers and 141 cone cells, 24 dead gates removed
   eco: 1 hold buffers, 0 endpoints failing setup after repair
   eco: 180 cells added, 24 removed, 0 resized, 6 moved
   eco: 259 nets rerouted, 0 router violations left
   eco: antenna violations after rerouting: 0

Sign-off's ``frozen`` check passed all seven items against the rebuilt 1.0
DEF, with the 38 new clock sinks, the 24 removed gates and the six moved port
buffers of ``except`` and no other change to ports, pins, pin order, outline,
placement or clock tree. ``equiv`` proved the final netlist against the
resynthesized copy.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 (run 7)
     - 1.1 first candidate (run 8)
     - 1.1 (run 9)
     - 1.1 (run 10)
   * - Setup, func_A at SS
     - +174.1 ps
     - +174.1 ps
     - +174.1 ps
     - +174.1 ps
   * - Setup, func_B and scan_shift at SS
     - +230.2 ps, +337.5 ps
     - +229.5 ps, +337.5 ps
     - +230.2 ps, +337.0 ps
     - +229.8 ps, +337.4 ps
   * - Hold, every mode at FF
     - +10.5 ps
     - +10.5 ps
     - +10.3 ps
     - +9.5 ps
   * - Skew, worst
     - 43.4 ps
     - 43.4 ps
     - 43.4 ps
     - 43.4 ps
   * - Insertion, clk_core_mux in func_B at SS
     - 377.9 ps
     - 378.0 ps
     - 377.8 ps
     - 378.3 ps
   * - SLVT share
     - 141 of 57,264 (0.2%)
     - 141 of 57,337 (0.2%)
     - 141 of 57,410 (0.2%)
     - 141 of 57,420 (0.2%)
   * - Cells after synthesis (sign-off's count)
     - 47,630
     - 47,838
     - 47,828
     - 47,917
   * - Cell area
     - 9,261.5 um2
     - 9,272.8 um2
     - 9,284.8 um2
     - 9,285.2 um2
   * - Power, func_A at SS
     - 93.5 mW
     - 93.5 mW
     - 93.5 mW
     - 93.5 mW
   * - Scan chains
     - 16 of 870 to 871 flip-flops
     - 16 of 870 to 875 (13,945 flip-flops, bound 889.0)
     - 16 of 870 to 879 (13,965 flip-flops, bound 890.3)
     - 16 of 870 to 879 (13,965 flip-flops, bound 890.3)
   * - Coverage, lines and branches
     - 99.2%, 98.4%
     - 99.0%, 98.3%
     - 99.0%, 98.3%
     - 99.0%, 98.3%
   * - Mutants, all and control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 18 of 20
   * - Hand-off views against flat timing (``make check-views``, limit 2 ps)
     - 3.34 ps, fails
     - not run
     - 3.34 ps, fails
     - 1.77 ps, passes

The run table has rows for runs 9 and 10 with their area left empty,
because the ECO stage does not report the flow's design area; the cell area
above is sign-off's. The 1.0 figure of the views is that of the release run's
views; run 8's views were not built.

The worst hold in runs 9 and 10 is the new crossing from the DP leader's
req_phase to the follower's request synchronizer in scan_shift at FF (+9.5 ps
in run 10), where every clock is scan_clk and the path is timed as one of a
single clock. In func_A and func_B at FF the worst hold is +10.3 ps.

The moved port buffers shorten the port wires of byp_in[136], byp_in[36],
byp_in[42], byp_in[99], scan_in[12] and scan_in[15], which the timing models
hold as one lumped capacitance. With them the models come within 1.77 ps of
the flat netlist, the largest difference being hrdata[10] (scan_shift, SS,
output), where before they asked up to 3.34 ps more input setup at
byp_in[99] (func_B, FF). The views were built from a working copy whose
final DEF is identical to run 10's.

Every project check passed on the run 10 database: floorplan and scan
balance, skew, insertion, SLVT, scan shift through 16 chains, four-state
after 5 resets, and the rate switch with and without 13 core resets.

Control mutant 99 of sign-off's draw for run 10 holds the term
``neighbour_in_reset && resetting_seen`` of the DP leader's ``phase_set`` at
0, so that the phase is never set. It survives the bench, which runs in two
states, where the phase always has a value and the setting changes no port.
The four-state ``make check-flush-start`` fails on it, with the interleave
buffer in flush and its phases unknown (run by hand on a copy of the patched
RTL with that change in the DP leader only). Control mutant 109 is the
lane buffer's ``arrivals[10:5] != block`` held at 1, numbered 108 in earlier
draws (run record "Surviving control mutant of the lane buffer").

Formal checks of the two buffers
--------------------------------

Plain pdr had no answer on either buffer's check after 90 minutes or more.
Each check now carries invariants of its own. A first task proves facts of
the flush order alone. The rest assume those facts, which the first task has
proved for every reachable state, and prove the counts' invariants together
with the unchanged property. Both clocks stay free to stop, and every
register starts at 0.

The interleave buffer's harness numbers the generations of each side's
counts, that is the runs between two clearings, and follows the generation of
every copy in the synchronizers and on the far side. Its facts say that a
copy is at most one generation old, and that a side is open only while it
holds the far count from a generation linked to its own. Its counts task
holds the Gray registers to their counts, the cleared counts to zero, and
every linked pair of counts around the ring to within the buffer's 64
entries.

The lane buffer's harness keeps binary copies of every Gray count in
flight and marks which were taken since the read side was last cleared. Its
control task says that while the read side runs, every count that it can see
is of the present epoch or is overtaken by a flush on its way to the core
side. Its 51 data invariants hold the counts in order around the loop, within
128 entries, and a block is read only after it has arrived. Asserted
together they were not decided: pdr had no answer after 57 minutes, and
one-step induction (smtbmc with yices or z3) none after 70. Each data
invariant is now a job of its own, a one-step induction that asserts it and
the property and assumes every other data invariant at the previous solver
step only (a delayed assumption). Every job thus starts from the same
hypothesis, that all 51 held one step before, so that together the jobs show
the conjunction to be inductive, and the property holds in every reachable
state. Each job takes one or two seconds.

.. list-table::
   :header-rows: 1

   * - Run
     - Interleave buffer
     - Lane buffer
   * - First task, 1.1 copy (pdr)
     - facts proved in 40 s
     - control proved in 23 s
   * - Invariants and property, 1.1 copy (smtbmc, yices)
     - counts and property proved by one-step induction in 16 min 22 s
     - 51 data jobs proved, each by one-step induction; ``make -j 12
       formal-lane-buffer`` took 25 s in all
   * - First task, 1.0 RTL
     - fails at step 29 in 3 s
     - fails at step 24 in 4 s (``control_write_stage2``)
   * - Data jobs, 1.0 RTL
     - not run
     - all 51 pass; they assume the control facts, which fail there
   * - The property alone, 1.0 RTL (bmc)
     - no failure to depth 120 (yices)
     - fails at step 352 (abc bmc3, depth 420, 338 s)
   * - First task, 1.1 copy whose core side accepts an acknowledge of any
       phase
     - fails at step 58 in 17 s
     - fails at step 54 in 10 s, and at step 31 with the labelled harness
   * - 1.1 copy whose far side acknowledges without waiting for the phase
     - facts pass, counts task no answer after 39 min
     - the whole check passes, control and 51 data jobs; the handshake
       model's data and answer proofs fail (steps 57 and 58)
   * - Lane harness with a false invariant added (``read_count`` never 64)
     - not run
     - its job fails the induction step
   * - Lane harness without the write count's Gray relation
     - not run
     - ``data_write_stage1_gray`` fails the induction step

Every run in the table with a fault or a changed harness was made on a
working copy. So the checks tell release 1.0 and a core side that ignores
the phase from release 1.1, and each lane job depends on the invariants that
it assumes. A far side that acknowledges without waiting for the phase passes the lane
buffer's whole check and the interleave buffer's facts, because both rest on
the core side's comparison of the returned phase. The handshake model
passed on it too, until its data and answer proofs were given the far side's
rule that ``flush_ack`` and ``flush_ack_phase`` never change at one edge
(run record "Flush handshake redesign"). They now fail on it, with ideal and
with late bits, and pass on the 1.1 copy. On
the interleave buffer of release 1.0 the property alone was not seen to fail
within 120 steps, and the fault of that release shows there only through the
facts. On a fresh clone of ``57df580``, ``make -j 4 formal-lane-buffer-1.1``
proved the lane buffer's check in 26 s and ``make formal-interleave-buffer``
the interleave buffer's in 15 min 13 s on the 1.1 copy; on the 1.0 RTL the
lane buffer's control task failed at step 24 and the interleave buffer's
facts at step 29. The interleave buffer's check runs outside CI, which runs
``make formal-lane-buffer-1.1``.

What failed or was not run
--------------------------

* The buffers' checks pass a far side that acknowledges without waiting
  for the phase, and only the handshake model's proofs fail on it (above).
  On that copy the interleave buffer's counts task had no answer after 39
  minutes.
* ``make check-flush-start-early`` fails (F13, above). It runs outside CI.
* With the FRL and DP clocks started after the core reset (xprop_tb with
  LATE_PHY, run by hand on the routed netlist), 292 samples of
  ``dp_tx_data`` and 5 reads of the register at 0x030 are unknown, in run 10
  as in runs 8 and 9; release 1.0's netlist gives 193 and 4. A probe of the
  DP leader's registers in the run 9 and run 10 netlists traced it. Once the
  core reset ends, the leader's state registers turn unknown, because they
  sample the follower's ``flush_ack``, ``flush_need`` and
  ``flush_ack_phase``, which have no value until the DP clock runs (their
  reset is synchronous), and the unknown request phase. The RTL takes an
  unknown ``if`` condition as false and stays in its request, so it passes
  this start; the gates pass the unknown on. The state gets a value at the
  bench's DP reset pulse with the clock running (760 ns in run 10), which
  resets the follower and sets the phase. In silicon these registers have
  values, but the formal model does not cover such a start. The
  requirements' four-state check, with every clock running from power-up,
  passes on the netlist.
* Control mutants 99 and 109 survive (above).
* The figures of paths and power that touch the SRAMs are estimates, as in
  1.0.
