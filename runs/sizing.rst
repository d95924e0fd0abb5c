Sizing of the decoder
=====================

The specification lets the decoder take 6, 7 or 8 code symbols a cycle, and
asks for the value whose placed design comes nearest to the planned 50,000
cells. The full flow was run to detailed placement at each value, from commit
``c7e46c3`` with only the parameter changed.

.. list-table::
   :header-rows: 1

   * - P
     - Synthesized cells
     - Registers
     - Placed cells
     - Worst setup slack, clk_core_mux, func_A at SS, placed (ps)
     - Code symbols a cycle
   * - 6
     - 47,121
     - 13,873
     - 48,694
     - +161.3
     - 5.93
   * - 7
     - 47,717
     - 13,974
     - 49,422
     - +243.9
     - 6.89
   * - 8
     - 46,358
     - 13,756
     - 48,022
     - +137.4
     - 7.97

Placed cells count every standard cell after detailed placement and repair,
taps included; the clock trees and hold buffers come later. P = 8 is smaller
than P = 6 and 7 because its decoder needs no input or output gearbox.

P is set to 7. It is the value nearest to 50,000 placed cells, 1.2% below it,
and its decoder capacity stays 29% above the FRL line rate (62.0 Gbps
against 48 Gbps). The design is neither padded nor cut to reach the planned
size.

The slacks are with ideal clocks, before the clock trees.
