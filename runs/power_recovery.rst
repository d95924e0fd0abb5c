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

Release run of release 2.0: a fresh clone of ``d4c9c16`` with an empty build
folder, ``make signoff RECORD=1``, 1,471 s: release 1.1 rebuilt to its
checksum, SIGNOFF PASS with 29 checks, and every project check passing but
utilization, which is listed (52.81% against 54% within one point). In the
same clone ``make power-b``, ``make power-scan`` and ``make power-breakdown``
measured func_B and scan_shift on that routed database. The first release
run, of ``a3cd088``, gave the same figures to within 0.1 mW and 0.2 ps; its
layout differs only in the input buffers that the flow now moves next to
their pins (run record "Timing models against flat timing at byp_in[99]",
Release 2.0).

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
     - 58.73
     - 12.70
     - 2.83
     - 5.77
     - 4.10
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
     - 53.50
     - 9.26
     - 2.04
     - 4.08
     - 3.14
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
     - 12.78
     - 5.84
     - 1.21
     - 2.86
     - 1.77
     - 6.93 (no allowance)

Each class holds its cells' leakage. Standard-cell power in func_B fell by
39.9% (target 20%), and in func_A by 41.1%. Leakage rose from 2.24 to
2.57 mW, with the SLVT tree. scan_shift rose by 0.58 mW in the standard
cells: in shift every gate is open, so the 176 gates add their own clock
power to that of the flip-flops behind them, and the SLVT tree leaks more.
The SRAM figures are estimates: the Liberty views charge each clock edge, so
gating their clocks lowers the model's power further than a real SRAM would
show. 99.29% of the pins were annotated in the scan_shift measurement.

``make gated-share`` on the synthesized netlist: 176 functional gates; 9,463
of 14,100 flip-flops (67.1%) and all 20 SRAM clock pins behind one.

.. list-table:: Flip-flops behind a functional gate
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Gated
   * - u_rs_decoder
     - 5,977
     - 5,409 (90.5%)
   * - u_frl_rx
     - 2,195
     - 1,088 (49.6%)
   * - u_dp_tx
     - 1,893
     - 256 (13.5%)
   * - u_mtp_packer
     - 1,195
     - 940 (78.7%)
   * - u_chunk_extractor
     - 728
     - 691 (94.9%)
   * - u_chunk_fifo
     - 611
     - 512 (83.8%)
   * - u_ahb_regs
     - 551
     - 303 (55.0%)
   * - u_lane_buffer
     - 439
     - 264 (60.1%)
   * - u_bypass_pipe, u_fill_control, u_clock_control
     - 511
     - none

.. list-table:: Timing and trees
   :header-rows: 1

   * - Figure
     - 1.1
     - 2.0
   * - setup, worst, SS (func_A)
     - +174.1 ps
     - +216.9 ps
   * - hold, worst, FF
     - +9.5 ps
     - +10.5 ps
   * - functional gates' enable, worst setup (SS) and hold (FF)
     - one gate (delay line)
     - +305.2 ps and +75.3 ps, 176 gates in every mode
   * - clk_core insertion, func_B, SS
     - 378.3 ps
     - 363.0 ps
   * - clk_core insertion, func_A, SS
     - 310.5 ps
     - 294.2 ps
   * - skew, worst
     - 43.4 ps
     - 52.7 ps
   * - SLVT cells
     - 141 of 57,420
     - 1,449 of 54,655
   * - placed cells
     - 57,420
     - 54,655

SRAM clocks
-----------

The SRAM clock pins are still clocked early: at SS in func_A they see the
clock at 241.5 ps against 294.2 ps at the latest register, and at FF at
145.2 ps against 182.8 ps, which sets the 52.7 ps skew of clk_core_mux. The
tree builder balances each SRAM gate's clock input as a leaf, as if the gate
drove the pin alone, and the buffer behind the gate comes on top. They were
left early, for this reason. Timed in a place-and-route session on the
routed database of ``d4c9c16`` with its parasitics (both corners loaded,
not sign-off), hold into the SRAM inputs at FF is +13.5 ps at worst, and 854
of the 928 SRAM input endpoints lie within 40 ps of a hold miss. Clocked
with their neighbours, about 38 ps later at FF, nearly all of them would
fail hold and need delay buffers at the SRAM pin edges, where about five an
input fit, on the address and data nets that toggle most. Setup out of the
SRAMs is +458 ps at SS and gains nothing from it. A tighter skew bound at
the tree stage was not tried.

Not run or not met
------------------

* Utilization at the stitched placement is 52.81%, outside 54% within one
  point, because the gates replaced about 2,000 hold multiplexers while the
  outline stays release 1.1's; it is listed in ``signoff/pending``.
* The gates' test enable is the scan_en port, held by case analysis in
  every mode, so it is timed in none (design review, G6). Capture is not a
  timed mode.
* Buffer entry 1 of the decoder output never opens its gate in any bench
  run, so that gate's enable is exercised only at 0.
* Mutants 98 and 108 (99 and 109 in earlier draws) survive as before.
* The scan_shift figures rest on the project's own simulation and timer, not
  on sign-off, which runs no scan workload.

``make views`` and ``make check-views`` pass in the release run's clone, and
on the main build of ``d4c9c16``, whose final DEF is the release run's: the
models lie within 1.44 ps of flat timing. Continuous integration passed 11
of 11 steps in 9 min 6 s on a fresh clone of ``c78baf5``, which holds the
same design files.
