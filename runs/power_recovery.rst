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

Release run of release 2.0: a fresh clone of ``05dd620`` with an empty build
folder, ``make signoff RECORD=1``, 1,732 s: release 1.1 rebuilt to its
checksum, SIGNOFF PASS with 29 checks, and every project check passing. In
the same clone ``make power-b``, ``make power-scan``, ``make
power-breakdown``, ``make views`` and ``make check-views`` measured that
routed database. Four earlier release runs also passed sign-off: those of
``a3cd088`` and ``d4c9c16`` clocked the SRAMs early (see SRAM clocks below),
and the first of them failed ``make check-views``; that of ``4e4bfc9`` kept
release 1.1's outline and left utilization at 52.81% (see Outline below);
that of ``e5a1cbb``, the first in the new outline, failed ``make
check-views`` at 2.15 ps (run record "Timing models against flat timing at
byp_in[99]", Clock roots). Their power was within 0.1 mW of this run's.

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
     - 58.69
     - 12.66
     - 2.60
     - 5.79
     - 4.27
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
     - 1.88
     - 4.09
     - 3.30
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
     - 12.80
     - 5.86
     - 1.14
     - 2.86
     - 1.86
     - 6.93 (no allowance)

Each class holds its cells' leakage. Standard-cell power in func_B fell by
39.9% (target 20%), and in func_A by 41.3%. Leakage rose from 2.24 to
2.57 mW, with the SLVT tree. scan_shift rose by 0.60 mW in the standard
cells: in shift every gate is open, so the 176 gates add their own clock
power to that of the flip-flops behind them, and the SLVT tree leaks more.
The SRAM figures are estimates: the Liberty views charge each clock edge, so
gating their clocks lowers the model's power further than a real SRAM would
show. 99.30% of the pins were annotated in the scan_shift measurement.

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
     - +226.8 ps
   * - hold, worst, FF
     - +9.5 ps
     - +9.2 ps
   * - functional gates' enable, worst setup (SS) and hold (FF)
     - one gate (delay line)
     - +304.8 ps and +79.4 ps, 176 gates in every mode
   * - clk_core insertion, func_B, SS
     - 378.3 ps
     - 361.8 ps (latest sink: chunk FIFO bank 3's SRAM)
   * - clk_core insertion, func_A, SS
     - 310.5 ps
     - 293.9 ps
   * - skew, worst
     - 43.4 ps
     - 24.0 ps (clk_core_mux, func_B, SS)
   * - SLVT cells
     - 141 of 57,420
     - 1,297 of 56,643
   * - placed cells
     - 57,420
     - 56,643

SRAM clocks
-----------

In the first two release runs of 2.0 the SRAM clock pins were clocked early:
the tree builder balances each SRAM gate's clock input as a leaf, as if the
gate drove the pin alone, and the buffer behind the gate comes on top.
Measured on the routed layout of ``d4c9c16`` in func_A at SS (project clock
latency script, every sink):

.. list-table:: SRAM clock pins against the registers of the same clock, func_A, SS (ps)
   :header-rows: 1

   * - Clock
     - Registers
     - SRAM pins, ``d4c9c16``
     - SRAM pins, ``4e4bfc9``
   * - clk_core_mux
     - 264 to 294, median 284.5
     - 241.5 to 272.2
     - 280.2 to 310.1 (registers 266 to 303, median 288.5)
   * - frl_rx_clk
     - 212 to 233, median 226.3
     - 190.6 to 192.2
     - 240.5 to 242.6 (median 237.6)
   * - dp_tx_clk
     - 207 to 216, median 211.9
     - 168.3 to 170.8
     - 209.0 to 211.4 (median 214.8)

A first trial put two BUFx4 delay buffers ahead of every SRAM pin's buffer.
It moved the SRAMs 40 to 50 ps later, so that some clk_core_mux SRAMs became
the latest sinks (320.5 ps), took about 2,000 more hold buffers into the
SRAM inputs, and left the func_B standard-cell power at 9.31 mW (9.26 mW
without). The clock tree stage now inserts the buffers a round at a time,
only where a pin is more than 10 ps before the median arrival of its clock's
registers in its own unit, which took 37 buffers for the 20 pins. Skew falls
from 52.7 to 43.9 ps in clk_core_mux, from 42.1 to 20.4 ps in frl_rx_clk and
from 47.2 to 10.0 ps in dp_tx_clk. Timed in a place-and-route session with
both corners loaded (not sign-off), the worst setup out of an SRAM at SS went
from 458 to 420 ps, and hold into the SRAM inputs at FF from +13.5 to
+15.0 ps after repair. The release run of ``4e4bfc9`` has this layout: its
final DEF equals that of the main build measured here.

In the release run of ``05dd620``, with the smaller outline and the clock
roots at their pins, the step took 35 buffers for the 20 pins. Measured the
same way on its routed layout, func_A at SS: clk_core_mux registers 269.9 to
292.3 ps (median 283.5), SRAM pins 271.2 to 293.9 ps; frl_rx_clk registers
209.0 to 222.9 ps (median 220.1), SRAM pins 216.5 to 230.2 ps; dp_tx_clk
registers 201.5 to 208.2 ps (median 205.6), SRAM pins 200.0 to 200.9 ps.
Skew is 24.0, 21.3 and 8.3 ps.

Outline
-------

The gates took the place of about 2,000 hold multiplexers: synthesized
standard-cell area fell from 12,139 um2 on release 1.1's RTL to 11,864 um2.
The release run of ``4e4bfc9`` kept release 1.1's outline (416 rows of 4,160
sites), as the hand-off asked, and its stitched placement came to 52.81%,
outside the specification's 54% within one point; the floorplan's own
estimate gave that netlist 411 rows. Meeting the target in that outline
would have needed logic added to reach a size, which the requirements
exclude, so the outline of release 2.0 is the one that the floorplan's rule
gives its netlist: 411 rows of 4,110 sites, core 221.94 x 110.97 um, die
226.26 x 113.13 um (25,596.8 um2 against 26,211.3 um2), still 2:1. The
stitched placement is at 54.16% in the release run of ``05dd620``.

What the level above sees change: the outline; the east and north pins,
which stand on the new edges; the places of the south pins (scaled with the
core width, 1.872 um at most) and of the north pins (scaled with the AHB gap,
1.008 um at most); and the macros, which keep their row, order, orientations
and distance from the north edge (within 0.006 um, the M4 track snap) and
moved west by 0 to 2.700 um. Ports, pin edges, layers, sizes and the order
along every edge are release 1.1's: sign-off's frozen check held ports and
pin order against release 1.1's DEF, and ``make check-macros`` held the
macros to the rule above (implementation plan, Floorplan and Pins).

Not run or not met
------------------

* The hand-off of the top changed its outline, pin places and macro places
  (see Outline above), which the job allowed only with a written reason;
  the reason is the utilization target, and a top built on release 1.1's
  views must take release 2.0's.
* The gates' test enable is the scan_en port, held by case analysis in
  every mode, so sign-off times it in none (design review, G6). ``make
  check-scan-enable`` times scan_shift's constraints with scan_en free, on
  the routed database of each run; it first ran on the main build of
  ``4e4bfc9`` (gates +3,908.8 ps of setup at SS, +110.3 ps of hold at FF;
  the 14,047 scan flip-flops +4,008.7 ps and +39.2 ps), and with scan_en
  arriving 9.9 ns after the tester's clock it fails, at -1,991.2 ps on a
  gate. The release run of ``05dd620`` ran it among the project checks, and
  it passed: gates +3,922.7 ps of setup (SS) and +116.4 ps of hold (FF), the
  scan flip-flops +3,995.8 ps and +14.7 ps.
* The full-chip bench never stalls the decoder's consumer, so buffer entry 1
  of the decoder output never loads there. ``make bench-decoder-output``
  runs the output stage alone with the consumer stalled in 40% of cycles:
  160 blocks, 5,031 words checked, entry 1 loaded 1,695 times; with that
  entry's enable tied low it fails on the first word that needs the entry.
* Mutants 98 and 108 (99 and 109 in earlier draws) survive as before.
* The scan_shift figures rest on the project's own simulation and timer, not
  on sign-off, which runs no scan workload.

``make views`` and ``make check-views`` pass in the release run's clone: the
models lie within 1.49 ps of flat timing.
Continuous integration passed 13 of 13 steps in 9 min 51 s on a fresh clone
of ``767a565``, whose design files are those of ``05dd620``, with an empty
home folder and only the system's search path. A first attempt stopped after
2 s because pip would not install pytest into the system's Python, and
``.ci/run`` now installs it from the distribution's packages. ``make
check-selftest`` failed in the release run's clone, because the decoder
output bench did not build the cell models it reads; it now does, and the
self-tests run as CI's first step.
