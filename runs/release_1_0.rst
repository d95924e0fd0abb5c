Release 1.0
===========

The release run is sign-off run 7. It started from a fresh clone of commit
``280eeba`` with an empty build folder and an empty home folder, at 8
threads, and ran in turn:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make signoff RECORD=1`` (synthesis, the flow to GDS, sign-off, the
       project checks and the clock generation report)
     - exit 0, SIGNOFF PASS, every project check passing
     - 1,112 s
   * - ``make views``
     - exit 0, every view written and read back
     - 19 s
   * - ``make check-views``
     - exit 2, the models 3.34 ps from flat timing against a 2 ps limit
     - 1 s

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cyllene_pcon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   floorplan check: pass, build/layout/2_2_stitched.def
   PASS skew: worst clk_core_mux 43.4 ps in func_B at SS, limit 80 ps; 28 clocks and modes
   PASS insertion: worst clk_core_mux 377.9 ps in func_B at SS, limit 420 ps; 14 clocks and modes
   PASS vt_mix: 141 SLVT of 57264 cells, 0.2%, limit 28%
   PASS scan_shift: 16 chains, 13927 flops, 4 latches, 5 roots 1.0 ns apart in both orders, 1870 shift cycles, every bit arrived after its chain's flop count
   PASS xprop: no output unknown after each of 5 resets, 281 register port samples, 15 reads, ID 50434f4e
   PASS rate_switch: A to B to A without reset, 27 chunks in 3166 words delivered once and in order, 50 data pairs with zero syndromes
   PASS rate_switch_reset: 13 core resets in rate A and B, 27 chunks in 3166 words delivered once and in order, 75 data pairs with zero syndromes
   FAIL port timing: func_B FF byp_in[99] input setup: the model is +3.34 ps off the flat netlist

The recorded figures came out equal to those of run 6, so ``runs/signoff.csv``
did not change. The final DEF is identical to that of run 5 (``af40ec3``,
whose design files are those of ``280eeba``), as are the views' port timing,
clock latency and power tables and the clock generation report. The figures
of the README and of the integration notes are therefore those of this run.

Sign-off had two items not applicable that a block could have: ``frozen``,
since no ECO is configured against a frozen database, and ``antenna``, since
the kit states no antenna rules. Its DRC deck ran on 56 of the die's 276
windows, and every figure that touches the SRAMs is an estimate.

Views
-----

``make views`` wrote the GDS, the abstract LEF, the netlists with and without
the physical cells, the SPEF, one SDC for each of func_A, func_B and
scan_shift, timing models of each mode at SS and FF (each read back in a
session of its own), the pin order as a place_pin script and a CSV, and the
tables of port timing, clock latency and power.

``make check-views`` failed: the models ask up to 3.34 ps more input setup
than the flat netlist at ``byp_in[99]`` (func_B, FF; 3.46 ps at SS on the
layout of ``acaef0f``), against the comparison's 2 ps limit, which the views
of run 4 met at 1.11 ps. The scan_shift models are 2.6 to 2.7 ns pessimistic
on ``core_rst_n``, which that comparison leaves out by name. Both are listed
in the README and the integration notes.

Outside sign-off
----------------

The random-start bench and the formal check of the lane buffer are not part
of ``make signoff``, and ran after it in the same clone.

``make bench-random`` passed every run for seeds 8, 19 and 102 (30 of 30) in
82 s.

``make formal-lane-buffer`` stopped at elaboration (ERROR, rc 16): it had been
written before ``reset_sync`` instantiated ``reset_bypass``, and its file list
lacked that wrapper. The commit after the release adds it with a model of its
two cells. There the check ran in 156 s and returned FAIL with a
counterexample of 352 steps, as on ``8528c50`` (368 steps), so the mutant
remains not equivalent and the flush fault that it shows remains open
(run record "Surviving control mutant of the lane buffer").
