Sign-off run 1
==============

The first whole sign-off ran on the routed block of commit ``ffb133e``, from a
clean build by ``make signoff``. The layout took 5 minutes to GDS and
sign-off 23 minutes. It failed:

.. code-block:: text

   figures: synth_cells=47556 die_area_um2=26211 core_area_um2=25232 cell_area_um2=9147.4 wire_length_um=3.2034e+05
            period_ns=0.88889 setup_slack_ns=0.059069 hold_slack_ns=-0.006035 timed_endpoints=87609
   SIGNOFF FAIL cyllene_pcon (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, crossings,
            power, ir, slack, electrical, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

Layout checks
-------------

Placement, grid, macros, routing, DRC, LVS, parasitics, corners, clocks,
constrained, exceptions and sdc passed. The router's own checker found no
marker, and the DRC deck none in the 56 of 276 windows that it sampled. The
flow's router had left 48 cut spacing markers between supply vias on V6,
which sign-off leaves to the DRC deck; see the routing record.

Two layout checks failed:

.. code-block:: text

   FAIL  slack        69 of 72 items passed, 324 s
         fail hold/scan_shift/SS: -0.0057 ns (at least 0), scan_in[12] to u_frl_rx/u_deskew/history[1][4][33]$_DFFE_PP_/SI
         fail hold/scan_shift/FF: -0.006035 ns (at least 0), ...; 4 of 28817 endpoints miss, by 0.00642 ns in all
   FAIL  electrical   18 of 19 items passed, 319 s
         fail port_buffers: 165 ports meet logic with no buffer or pad between: frl_rx_data[0], frl_rx_data[100], ...

The flow had timed the scan input path with 9.0 ps of hold slack at SS,
where sign-off found -5.7 ps. The data ports had no buffer of their own,
since neither placement nor the clock tree stage put one there. The clock
tree stage now buffers every data port before the trees, which also delays
``scan_in``, and the hold margin of the repairs rose from 5 to 10 ps.

Setup passed in every mode and corner, with 59.1 ps at SS in func_A and
func_B and 559.8 ps in scan_shift.

Other checks
------------

Bench, coverage, mutants and gatesim fail on one bench check, in the RTL and
in both netlists alike (``FULLNESS after the drain: register 030 reads
000003e0``). Power and IR drop could not run, because they take their
activity from that workload, and the goal ``rs_capacity_gbps`` has no figure
without it. Crossings fails on the lane lock status, which the RTL decodes
from two state bits without a register; it is on the pending list. Record
fails because ``runs/signoff.csv`` holds no recorded run yet.

Project checks
--------------

Run after sign-off on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass, 53.81% utilization, narrowest pin channel 6.56 um
   * - check-skew
     - fail, clk_core_mux 82.4 ps in func_B at SS, limit 80 ps
   * - check-insertion
     - fail, clk_core_mux 487.1 ps in func_B at SS, limit 420 ps
   * - check-vt
     - pass, 1,623 SLVT of 55,896 cells, 2.9%
   * - check-scan
     - pass, 16 chains, 13,927 flops
   * - check-xprop
     - fail, 300 unknown or wrong samples after reset (dp_tx_data 295, hrdata 5)

The clock checks read the clock tree stage's DEF with placement estimates and
the platform's clock wire resistance of 51 ohm/um, where M5 has 19. Read
from the routed DEF with the extracted SPEF, the same trees give:

.. code-block:: text

   PASS insertion: worst clk_core_mux 386.1 ps in func_B at SS, limit 420 ps; 14 clocks and modes
   PASS skew: worst frl_rx_clk 27.2 ps in func_B at SS, limit 80 ps; 28 clocks and modes

``make signoff`` now runs the project checks on the routed trees in that
way, and holds every stage as sign-off saw it. In this run a change to the
RTL during sign-off started a new synthesis and placement under the checks,
so check-scan judged a stitched netlist newer than the routed one.
