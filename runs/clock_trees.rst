Clock trees: the generation cells and the SRAM clock pins
=========================================================

The first trees were built on the placement of commit ``99e5aeb``, with the
clock tree stage as first written: the tree builder on every clock, the SRAM
clock pins held off the tree and then hung on the nearest leaf net of their
register tree. Two results were far from the budget of the implementation
plan.

Divider behind the register tree
--------------------------------

The builder balanced the nine pins of ``clock_control`` on the clk_core port
(divider, gate A and the hand-over registers) against the 8,692 registers
behind gate A, and put ten buffers ahead of the divider:

.. code-block:: text

   [WARNING CTS-0927] clk_core reaches a clock gate or divider 237.0 ps before its last register.
    26.3  288.8 ^ clkbuf_leaf_1_clk_core/Y (BUFx4_ASAP7_75t_L)
     0.3  289.0 ^ u_clock_control/u_divider/CLK (DFFASRHQNx1_ASAP7_75t_L)
     0.5  695.8 ^ u_clock_control/u_core_reset_sync/stage2$_DFF_PN0_/CLK (DFFASRHQNx1_ASAP7_75t_L)

In func_B the core tree starts behind the divider, so its registers waited
for a whole register tree before it. The stage now takes the builder's
buffers out from under the port net and from the outputs of the divider, both
gates and the OR, and gives the port net one BUFx12f at the centre of its
nine sinks. The registers on the divider output get one buffer of their own,
so that the clock has a tree, and gate B stays on the divider output.

SRAM clock pins on leaf nets
----------------------------

Four lane buffer read clocks shared one leaf net whose driver stood up to
54 um away, and each pin loads 25 fF. Lane buffer 0 was clocked 122 ps after
the registers of its domain:

.. code-block:: text

   u_lane_buffer/g_lane[0].u_ram/u_ram/rclk             (clk_core_mux ^) r 355.20:411.99
   u_rs_decoder/u_output/buffer_count[0]$_DFF_P_/CLK    (clk_core_mux ^) r 245.40:290.09

Each SRAM clock pin now gets a buffer beside it, of the leaf buffers' size,
fed from the net that drives leaf buffers and whose driver is nearest.
``repair_clock_tree`` then evens the trees out.

Before and after
----------------

Late latency of clk_core_mux at SS, derates included, from
``report_clock_latency``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf nets, tree from the port
     - One root buffer, SRAM buffers
     - Commit ``ffb133e``
   * - latest clk_core pin (divider, gate A, hand-over registers)
     - 289.4 ps
     - 49.0 ps
     - 50.4 ps
   * - insertion, func_A
     - 412.0 ps
     - 334.8 ps
     - 321.4 ps
   * - insertion, func_B (target 420 ps)
     - 736.6 ps
     - 476.3 ps
     - 411.8 ps
   * - lane buffer 0 read clock, func_A
     - 412.0 ps
     - 329.7 ps
     - 321.4 ps

The middle column is the same placement as the first. The last is the
sign-off run, after the constraints moved the divided clock to the divider
output and the floorplan moved the bypass pins. In func_B the clock reaches
the OR output at 175 ps (51 ps to the divider, 84 ps divider clock to output,
23 ps through gate B and 17 ps through the OR), where the plan allows 60 ps
for the divider alone, so the tree after the root mux has 245 ps left.

Not checked here
----------------

Skew and insertion against the targets are judged by the project's clock
checks on the stage's DEF; the figures above are the timer's own reports in
the stage.
