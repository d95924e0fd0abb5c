Power recovery of release 2.0
=============================

Release 1.1's power was measured first (run record "Power of release 1.1"):
in func_B at SS on the rate_b run (4 to 51 us) its standard cells took
15.41 mW, of which 8.81 mW in flip-flops, 3.93 mW of it in the decoder's delay
line, whose gate was open in practically every cycle. The register load share
(``make load-share``, run record "Register load share of release 1.1")
showed most groups loading in 1% to 35% of cycles, and the delay line's
stages holding valid words in 69% of them.

Decisions
---------

* Functional clock gates on the load enables of 35 register groups and on the
  clock pins of the 12 SRAMs, 176 gates in all (specification, Clock gating).
* The delay line rebuilt as a circular buffer of 82 rows, one gate a row,
  after the review found that stage by stage gating could not reach the
  target (design review, G1). One row of 82 now takes a clock edge a cycle.
* Not gated: groups that load in nearly every cycle, the bypass pipe, the
  decoder input gearbox (enable too deep), the core snapshot source (enable
  on an unreset synchronizer).
* The trees in SLVT buffers, since the gates took clk_core to 409.7 ps at the
  tree stage in LVT (design review, G2). No sizing or threshold recovery on
  slack was applied.

Results
-------

Sign-off run of release 2.0: a fresh clone of ``a3cd088`` with an empty build
folder, ``make signoff RECORD=1``: SIGNOFF PASS, 29 checks; every project
check passes but utilization, which is listed (52.81% against 54% within one
point). func_B and scan_shift were measured on the main build of the same
commit, whose final DEF is byte for byte the release run's.

.. list-table:: Power at SS (mW)
   :header-rows: 1

   * - Mode
     - Release
     - Total
     - Standard cells
     - Clock network
     - Sequential
     - Combinational
     - SRAM (models and allowance)
   * - func_A, workload run
     - 1.1
     - 93.54
     - 21.55
     - 4.08
     - 12.62
     - 4.85
     - 71.99
   * - func_A, workload run
     - 2.0
     - 58.63
     - 12.60
     - 2.83
     - 5.77
     - 4.00
     - 46.03
   * - func_B, rate_b run 4 to 51 us
     - 1.1
     - 75.70
     - 15.41
     - 2.81
     - 8.81
     - 3.79
     - 60.29
   * - func_B, rate_b run 4 to 51 us
     - 2.0
     - 53.40
     - 9.16
     - 2.04
     - 4.08
     - 3.04
     - 44.24
   * - scan_shift, project measurement
     - 1.1
     - 12.19
     - 5.26
     - 
     - 
     - 
     - 6.93 (no allowance)
   * - scan_shift, project measurement
     - 2.0
     - 12.77
     - 
     - 
     - 
     - 
     - 

Standard-cell power in func_B fell by 40.6% (target 20%), and in func_A by
41.5%. Leakage rose from 2.24 to 2.57 mW, with the SLVT tree. The SRAM
figures are estimates: the Liberty views charge each clock edge, so gating
their clocks lowers the model's power further than a real SRAM would show.
The scan_shift breakdown of release 2.0 was not made.

.. list-table:: Timing and trees
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - setup, worst, SS (func_A)
     - +174.1 ps
     - +216.7 ps
   * - hold, worst, FF
     - +9.5 ps
     - +10.3 ps
   * - clk_core insertion, func_B, SS
     - 378.3 ps
     - 362.3 ps
   * - skew, worst
     - 43.4 ps
     - 52.9 ps
   * - SLVT cells
     - 141 of 57,420
     - 1,449 of 54,660
   * - placed cells
     - 57,420
     - 54,660

Not run or not met
------------------

* Utilization at the stitched placement is 52.81%, outside 54% within one
  point, because the gates replaced about 2,000 hold multiplexers while the
  outline stays release 1.1's; it is listed in ``signoff/pending``.
* The SRAMs are still clocked early (53 ps before the latest gated register):
  the tree builder balances their gates as if they drove the pin alone. A
  tighter skew bound at the tree stage was not tried.
* ``make views`` and ``make check-views`` were not run on release 2.0.
* Continuous integration was not run on the final commits.
* Mutants 98 and 108 (99 and 109 in earlier draws) survive as before.
