Reset bypass cells and the post-route repair stage
==================================================

Two changes were built together on commits ``8106442`` to ``be32807``, from
run 4's flow settings, at 8 threads.

Reset bypass
------------

In run 4 synthesis had built each reset synchronizer's test bypass
(``test_mode ? arst_n : stage2``) as an OA222 whose consensus term also took
the reset port. The worst functional path, hresetn to hreadyout at +74.8 ps,
ran through that term, and two ``other`` crossing entries rested on it. The
bypass is now an instantiated INVx2 and AO22x2 behind ``reset_bypass``, kept
by synthesis (twelve instances). Synthesis gave 47,642 cells against 47,705.

The reset ports' bound (``set_max_delay -from``) now also ends at the AO22
input that ``test_mode = 0`` shuts off. That end has no clock, and the
placement stage's timing report stopped on it until it learnt to name such an
end ``unclocked``.

With the two crossing entries taken out, sign-off's crossings item passed
(20 of 20). Sign-off's slack item no longer shows hresetn to hreadyout in the
functional modes: the worst output setup became the bypass bus (+418.2 ps).
The stitched netlist was proved against the synthesized one with
``test_mode = 1`` as well (EQUIVALENT); tying the core bypass's port input to
1 made that proof fail, and the proof with ``test_mode = 0`` pass.

Post-route repair
-----------------

Hold at FF fell from the 10 ps margin of global route to 5.9 ps (scan_shift)
and 8.7 ps (function) once the route was extracted:

.. code-block:: text

   scene               hold_ps  failing endpoint
   func_A_FF               8.7        0 u_rs_decoder/u_delay_line/data[22][19]$_DFF_P_/SI
   scan_shift_FF           5.9        0 u_rs_decoder/u_delay_line/data[27][3]$_DFF_P_/SI

The new stage (``flow/eco.tcl``) repairs the filled layout on extracted wires
in all six scenes. The first try left 453 M4 spacing markers at the west lane
buffer's pins (x = 11.97 um), the fault that the route stage avoids with its
M5 strips along the SRAM pin edges. Those strips are now procs that both
stages use, and the second try routed clean.

.. code-block:: text

   eco: 1134 cells added, 0 removed, 222 resized, 0 moved
   eco: 6668 nets rerouted, 0 router violations left
   eco: antenna violations after rerouting: 0

.. list-table:: Sign-off's slack item, before and after the stage
   :header-rows: 1

   * - Figure
     - Run 4
     - With the stage (``acaef0f``)
   * - Setup, worst
     - +74.8 ps (hresetn to hreadyout)
     - +172.6 ps (func_A, SS, register to register)
   * - Hold, function, FF
     - +7.8 ps
     - +9.9 ps
   * - Hold, scan_shift, FF
     - +3.2 ps
     - +9.9 ps
   * - Cells
     - 58,177
     - 59,012

Only ``signoff run --only slack,electrical`` (both passed) and
``--only crossings`` were run on this layout. The project checks passed on
it, but ``check-insertion`` read 419.5 ps for clk_core_mux in func_B at SS,
0.5 ps under the limit, which the clock tree work that followed addresses
(run record "Clock trees: the generation cells and the SRAM clock pins").
