Sign-off run 3: first pass
==========================

The third whole sign-off ran on the routed block of commit ``3fc9f07``, from
``make signoff`` with the figures recorded, after the power grid change of
run 2 and the freeze of the outline. The RTL was that of run 2. The layout
took about 6 minutes to GDS and sign-off about 15 minutes.

.. code-block:: text

   figures: bench_workload_end_ns=28088 bench_rs_symbols_per_cycle=6.8862 synth_cells=47693 die_area_um2=26211
            core_area_um2=25232 cell_area_um2=9329.4 wire_length_um=3.2274e+05 power_mw=93.63 period_ns=0.88889
            setup_slack_ns=0.074801 hold_slack_ns=0.003176 timed_endpoints=87621 exceptions=36
            excepted_endpoints=1210 max_delays_ns=14.667 rs_capacity_gbps=61.976
   SIGNOFF PASS cyllene_pcon: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Record was not applicable because the run wrote ``runs/signoff.csv`` rather
than comparing with it. ``make signoff`` now records only with ``RECORD=1``.

The static drop came to 1.13% on VDD and 0.72% on VSS, as in the trial of
run 2. Against run 2, setup moved by 1 ps and hold in scan_shift at FF fell
from 8.0 to 3.2 ps, on ``scan_in[0]`` to the SI pin of a delay line register.

.. code-block:: text

   hold/scan_shift/FF pass 0.003176 ns (at least 0), scan_in[0] to u_rs_decoder/u_delay_line/data[25][11]$_DFF_P_/SI
   hold/func_A/FF pass 0.00783 ns (at least 0), u_rs_decoder/u_delay_line/data[24][23]$_DFF_P_/QN to u_rs_decoder/u_delay_line/data[23][23]$_DFF_P_/SI
   drop/VDD pass 1.1332 % (at most 3), 7.14 mV at u_dp_tx/g_lane[0].u_ram/u_ram (176.222, 99.312)

Project checks
--------------

In this run the scan shift, four-state and rate-switch checks did not judge
this layout. The stages are held old while the checks run, so the routed
netlist that the checks export, and the rate-switch cell models, were not
remade from the new database. Scan shift and four-state read the netlist of
run 2, and the rate-switch checks failed to build, because their cell models
had been made for the synthesized netlist and lacked the scan flops:

.. code-block:: text

   FAIL rate_switch: no verdict, exit 1; first: none; see build/rate_switch/rate_switch.log
   build/checks/final/6_final.v:636922: error: no module, interface, program or primitive is named SDFHx1_ASAP7_75t_L

``make signoff`` now empties the checks' folders before it runs them. All the
project checks were then run again on the database of run 3, with a fresh
routed netlist:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - pass, 53.58% utilization
   * - check-skew
     - pass, clk_core_mux 35.8 ps in func_B at SS, limit 80 ps
   * - check-insertion
     - pass, clk_core_mux 415.5 ps in func_B at SS, limit 420 ps
   * - check-vt
     - pass, 1,731 SLVT of 58,177 cells, 3.0%
   * - check-scan
     - pass, 16 chains, 13,927 flops, 1,090 shift cycles
   * - check-xprop
     - pass, no output unknown after each of 5 resets
   * - check-rate-switch, check-rate-switch-reset
     - pass, 27 chunks delivered once and in order, also with 13 core resets
