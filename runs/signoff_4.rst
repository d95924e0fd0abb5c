Sign-off run 4: clean rebuild
=============================

The fourth whole sign-off ran on commit ``d3b50fa``, which has the RTL and
flow of run 3 and the bench with its four new phases. ``make signoff`` started
from an empty build folder and compared its figures with those that run 3
recorded. Synthesis and layout to GDS took about 6 minutes and sign-off about
11 minutes.

.. code-block:: text

   figures: bench_workload_end_ns=28088 bench_rs_symbols_per_cycle=6.8862 synth_cells=47693 die_area_um2=26211
            core_area_um2=25232 cell_area_um2=9329.4 wire_length_um=3.2274e+05 power_mw=93.63 period_ns=0.88889
            setup_slack_ns=0.074801 hold_slack_ns=0.003176 ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cyllene_pcon: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out the same as in run 3, figure for figure, so the flow
repeats at a fixed thread count. The bench's new phases took mutants to 30 of
30 caught and 19 of 20 in control logic (27 and 18 in run 3), and coverage to
99.2% of lines and 98.3% of branches.

The project checks, now run from emptied folders, passed on this database:
floorplan 53.58%, skew 35.8 ps, insertion 415.5 ps, SLVT 3.0%, scan shift
through 16 chains, four-state after 5 resets, and the rate switch with and
without 13 core resets on the routed netlist.
