Sign-off run 2: IR drop at the SRAMs
====================================

The second whole sign-off ran on the routed block of commit ``42b1aac``, from
a clean build by ``make signoff``, after the FRL alignment fix, the registered
lane lock flags, the clock control reset change, the port buffers and the
10 ps hold margin. The layout took about 8 minutes to GDS and sign-off
about 15 minutes.

.. code-block:: text

   figures: synth_cells=47693 die_area_um2=26211 core_area_um2=25232 cell_area_um2=9332.6 wire_length_um=3.2179e+05
            power_mw=93.622 period_ns=0.88889 setup_slack_ns=0.075819 hold_slack_ns=0.00804 rs_capacity_gbps=61.976
   SIGNOFF FAIL cyllene_pcon (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, crossings,
            power, slack, electrical, goals, record; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Every failed check failed only on its own pending row, with the message
"nothing fails under the pending row", so bench, gatesim, coverage, mutants,
crossings, power, slack, electrical, goals and record passed in substance.
The rows were removed. Hold in scan_shift, which failed by 6 ps in run 1, came
to +27.0 ps at SS and +8.0 ps at FF, and no data port lacked a buffer.

IR drop
-------

The one real miss was the static drop, which this run measured for the first
time:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 599 s
         fail drop/VDD: 14.522 % (at most 3), 91.5 mV at u_lane_buffer/g_lane[3].u_ram/u_ram (52.738, 96.72)
         fail drop/VSS: 13.263 % (at most 3), 83.6 mV at u_lane_buffer/g_lane[3].u_ram/u_ram (52.738, 96.336)

The average drop was 2.4 mV, so the grid was sound away from the SRAMs. The
current report showed 9.8 mA through a single M6 to M7 via at (47.38, 80.66),
at the south-west corner of lane buffer 3. The SRAMs are 8.36 um wide and the
core's M7 straps of one rail stand 10.8 um apart, so lane buffer 3 had no M7
strap of either rail over it, and its macro grid on M5 and M6 reached the
core grid only at its edge. Lane buffer 0 and interleave buffer 1 had the same
problem on VSS.

Each SRAM's macro grid now has M7 straps of its own at a 3.6 um pitch,
connected to the M8 straps. A sign-off run of the ir check alone on a layout
with that change gave 3.2% on VDD at interleave buffer 1, where the current
now ran along the single M8 strap of each rail over the SRAM row. M8 and M9
carry no signal, so their pitch went from 21.6 to 10.8 um. The ir check on
that layout:

.. code-block:: text

   drop/VDD pass 1.1332 % (at most 3), 7.14 mV at u_dp_tx/g_lane[0].u_ram/u_ram (176.222, 99.312)
   drop/VSS pass 0.71921 % (at most 3), 4.53 mV at u_dp_tx/g_lane[2].u_ram/u_ram (206.154, 99.312)

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD drop
     - Worst VSS drop
   * - Macro grids on M5 and M6, M8 and M9 at 21.6 um (run 2)
     - 14.5%
     - 13.3%
   * - Macro grids with M7, M8 and M9 at 21.6 um
     - 3.2%
     - under 3%
   * - Macro grids with M7, M8 and M9 at 10.8 um
     - 1.1%
     - 0.7%

Setup in the flow's final report moved by under 10 ps with the new
grid, and detailed routing stayed at zero markers.

Project checks
--------------

Run by ``make signoff`` after sign-off on the same layout. The rate-switch
checks ran on the synthesized netlist in this run, because the make rule
looked for the routed netlist under another name. They were then run on the
routed netlist of the same layout and passed as well, and ``make signoff``
now passes them that netlist.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass, 53.58% utilization, narrowest pin channel 6.61 um
   * - check-skew
     - pass, clk_core_mux 35.2 ps in func_B at SS, limit 80 ps
   * - check-insertion
     - pass, clk_core_mux 413.7 ps in func_B at SS, limit 420 ps
   * - check-vt
     - pass, 1,728 SLVT of 58,214 cells, 3.0%
   * - check-scan
     - pass, 16 chains, 13,927 flops, 1,090 shift cycles
   * - check-xprop
     - pass, no output unknown after each of 5 resets
   * - check-rate-switch, check-rate-switch-reset
     - pass, 27 chunks delivered once and in order, also with 13 core resets
