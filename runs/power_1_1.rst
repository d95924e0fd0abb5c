Power of release 1.1
====================

Release 1.1 (commit ``57df580``, the routed database of sign-off run 13) was
measured at SS in its three modes. The func_A figure is sign-off run 13's own,
on the workload run. The func_B figure comes from the sign-off configuration of
power in rate B on the rate_b run of the same database. The scan_shift figure
is a project measurement, since sign-off has no scan workload, and was taken
with the scan shift bench of ``make check-scan`` at a scan_clk period of
10.0 ns (100 MHz). Every figure that holds the SRAMs is an estimate, because
their Liberty view is typical only.

.. list-table:: Power at SS
   :header-rows: 1

   * - Mode
     - Activity
     - Total (mW)
     - SRAM models (mW)
     - SRAM allowance (mW)
     - Standard cells (mW)
   * - func_A
     - workload run, sign-off run 13
     - 93.54
     - 35.99
     - 36.00
     - 21.55
   * - func_B
     - rate_b run, 4,000 to 51,000 ns
     - 75.70
     - 24.29
     - 36.00
     - 15.41
   * - scan_shift
     - scan shift bench, 8,800 to 18,860 ns, project measurement
     - 12.19
     - 6.93
     - none added
     - 5.26

Standard-cell power is the total less the SRAM models and the allowance of
3 mW for each of the twelve SRAMs. The allowance was not added to scan_shift,
because it stands for the functional accesses. With it the figure would be
48.19 mW. The integration notes' estimate for scan_shift without a workload
was about 17 mW, of which 6.5 mW in the SRAMs.

Method
------

``make power-b`` ran the sign-off configuration of power in rate B with
``--only power`` on the release database and gave 75.695 mW, as the earlier
run of the same configuration did.

The func_B window starts at 4 us, when the chunk FIFO holds its target, and
ends at 51 us. The FRL source plays from 0.16 to 51.56 us of the rate_b run,
and the drain and the closing core reset come after 51.6 us, so the window
covers sustained traffic only.

``make power-scan`` runs the scan shift bench on the routed netlist inside a
wrapper of its own that dumps the top nets and the cell pins. The bench itself
is unchanged and passed (16 chains, 13,965 flops, 4 latches, 1,886 shift
cycles). The chains start unknown, so the dump starts after the longest chain
(879 flops) has been filled, at 8,800 ns, and runs to the end of the bench at
18,860 ns through both root orders. The timer then reads the Liberty files at
SS, the routed DEF, its SPEF and the scan_shift constraints, reads the dump and
reports power.

.. code-block:: text

   scan power: scan_clk period 10.0 ns, dump from 8800.0 ns to the end of 1886 cycles
   annotated 225730 of 227300 pins (99.31%)
   scan_shift at SS: 12.194 mW from the Liberty models, a project measurement of the scan shift bench

The first reading of the dump annotated 155,192 of 227,300 pins (68.28%) and
the target failed on its 95% limit. The timer takes the brackets in a cell's
scope name (``corrected_reg[0]$_SDFFE_PP0P_``) for a bus index and had left
13,824 registers unannotated. The brackets of the cell scopes are now escaped
before the dump is read.

``make power-breakdown`` splits each run by class, clock domain and unit and
fails unless each table adds up to the run's total within 0.1%. It failed as
intended on the func_B table with the four interleave buffer SRAMs left out
(54.400 mW against 75.695 mW).

Breakdowns
----------

Leakage is shown as a class of its own, so the other classes hold dynamic
power. The SRAM allowance is counted in the domain and unit of its SRAM.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - Class
     - Cells
     - func_A
     - func_B
     - scan_shift
   * - Clock network
     - 547
     - 4.059
     - 2.791
     - 0.640
   * - Sequential
     - 14,021
     - 12.286
     - 8.472
     - 2.506
   * - Combinational
     - 42,852
     - 4.510
     - 3.448
     - 1.416
   * - SRAM model
     - 12
     - 34.441
     - 22.742
     - 5.387
   * - SRAM allowance
     - 12
     - 36.000
     - 36.000
     - 0.000
   * - Leakage
     - 
     - 2.239
     - 2.241
     - 2.245
   * - Unattributed
     - 0
     - 0.000
     - 0.000
     - 0.000
   * - Total
     - 
     - 93.536
     - 75.695
     - 12.194

The clock network holds the tree buffers, the three clock gates, the root
selection cells, the rate OR and the divider with the cells on its output.
The 351,228 fillers and taps draw no power.

.. list-table:: Power by clock domain, leakage and allowance included (mW)
   :header-rows: 1

   * - Domain
     - Cells
     - func_A
     - func_B
     - scan_shift
   * - clk_core
     - 32,788
     - 61.971
     - 50.663
     - 7.476
   * - frl_rx_clk
     - 10,935
     - 26.723
     - 21.595
     - 3.583
   * - dp_tx_clk
     - 8,515
     - 2.965
     - 1.602
     - 0.750
   * - pix_clk
     - 2,713
     - 1.434
     - 1.434
     - 0.187
   * - hclk
     - 1,618
     - 0.187
     - 0.187
     - 0.142
   * - scan_clk only
     - 9
     - 0.000
     - 0.000
     - 0.003
   * - Unattributed
     - 854
     - 0.256
     - 0.214
     - 0.052

A register or SRAM belongs to the functional clock port whose tree reaches its
clock pin, and a clock cell to the port that reaches it. An SRAM with a read
and a write clock is counted on its write side, so the lane buffers are in
frl_rx_clk and the interleave buffers in clk_core. A combinational cell takes
the domain of the nearest register or SRAM that its output reaches, a tie
going to the earlier domain in the table. The 854 unattributed cells are
combinational cells that reach no register or SRAM. 372 of them drive output
ports, and most of the others are buffers and inverters.

.. list-table:: Power by unit, leakage and allowance included (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - func_A
     - func_B
     - scan_shift
   * - u_ahb_regs
     - 2,562
     - 0.567
     - 0.455
     - 0.233
   * - u_bypass_pipe
     - 3,047
     - 1.598
     - 1.596
     - 0.217
   * - u_chunk_extractor
     - 2,710
     - 1.280
     - 0.945
     - 0.283
   * - u_chunk_fifo
     - 2,728
     - 22.149
     - 19.603
     - 1.911
   * - u_clock_control
     - 221
     - 0.126
     - 0.095
     - 0.026
   * - u_dp_tx
     - 10,626
     - 29.760
     - 23.188
     - 3.555
   * - u_fill_control
     - 547
     - 0.136
     - 0.097
     - 0.049
   * - u_frl_rx
     - 9,339
     - 1.935
     - 1.093
     - 0.816
   * - u_lane_buffer
     - 2,856
     - 25.308
     - 20.887
     - 2.876
   * - u_mtp_packer
     - 3,715
     - 1.327
     - 1.024
     - 0.370
   * - u_rs_decoder/u_delay_line
     - 10,657
     - 7.365
     - 5.272
     - 1.236
   * - u_rs_decoder/u_output
     - 2,392
     - 0.732
     - 0.528
     - 0.181
   * - u_rs_decoder/u_input
     - 1,118
     - 0.461
     - 0.330
     - 0.093
   * - u_rs_decoder/u_forney
     - 1,294
     - 0.198
     - 0.147
     - 0.095
   * - u_rs_decoder/u_chien
     - 695
     - 0.196
     - 0.142
     - 0.059
   * - u_rs_decoder/u_ribm
     - 2,009
     - 0.187
     - 0.141
     - 0.133
   * - u_rs_decoder/u_syndrome
     - 416
     - 0.135
     - 0.096
     - 0.026
   * - u_rs_decoder/u_results
     - 488
     - 0.076
     - 0.056
     - 0.035
   * - u_rs_decoder, own cells
     - 9
     - 0.001
     - 0.001
     - 0.001
   * - Unattributed
     - 3
     - 0.000
     - 0.000
     - 0.000

A cell belongs to the unit in its instance name. A cell that the flow inserted
without one (tree, repair and hold buffers) takes the unit of the nearest
named cell that its output reaches, else that of its driver.

Not measured
------------

* Glitch power, in every mode, because both activity runs are without cell
  delays. The scan shift bench also forces the roots' skews rather than taking
  the trees' delays.
* Any corner but SS, and scan capture cycles, which the bench does not run.
* The shift while the chains fill. The scan_shift window begins once they
  hold known bits.
* 1,570 pins in scan_shift (0.69%), which keep the timer's default activity:
  768 SRAM pins, whose buses the memory models dump as vectors, 768 pins of
  other cells, which were not traced, and 34 pins of the scan_clk tree before
  the roots, which take the clock's activity.
* The power of real memories, which must replace the SRAM models and the
  allowance before the chip's figures are final.
