Rate switch on the gate-level netlist
=====================================

``make check-rate-switch`` runs ``tests/rate_switch_tb.sv`` on the netlist of
``cyllene_pcon`` at zero delay, with the kit's cell models and the SRAM models
of ``models/``. The routed netlist is taken once the back end writes
``build/layout/6_final.v``, and the synthesized netlist until then. The
simulator command stands in ``tools/rateswitch.mk``.

The bench resets every domain once and applies ``ALLOC`` (first slot 1, 40
slots) and a ``FILL_TARGET`` of 2,048 bytes. It then plays the three segments
of the case ``rate_switch``, each with its own lock preamble, its own lane
delays and 10 block indices of payload. The chunk sequence numbers run on
across the segments, 0 to 26. After each segment the target is set to 0 and
applied, so that the tail of the stream leaves, and the bench waits for the
drain. Before segments 2 and 3 it writes ``CTRL.RATE``, waits for
``STATUS.RATE_B_ACTIVE`` and moves frl_rx_clk and dp_tx_clk to the periods of
the new rate (5.988 ns and 4.0 ns in rate B). The target then returns to
2,048 bytes.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Chunk stream
     - Every word at the DP output equals ``chunks.hex`` in order, and each
       segment is complete before the next rate is written. The first word of
       each chunk holds its sequence number
   * - DP lanes
     - Sync headers, zero RS(198,194) syndromes in every pair, MTP headers and
       sequence numbers, slot layout, as the DP monitor of the top-level
       testbench checks them
   * - Drain
     - All words of the segment delivered and ``FULLNESS`` below 64 within
       20 us
   * - Rate
     - ``STATUS.RATE_B_ACTIVE`` shows the written rate within 64 hclk
       cycles, and again before and after each segment
   * - No reset
     - One falling edge on each reset port, one MTP stream restart, and
       ``STATUS`` bits 3 to 1 clear at every read
   * - Core root
     - The output of ``u_clock_control/u_root_core/u_mux``: no phase shorter
       than half a clk_core period, every high phase one pulse of gate A
       (0.444 ns) or gate B (0.888 ns), every phase equal to the rate's half
       period outside a switch, and a stop of at most 16 clk_core periods
       during a switch
   * - Counters
     - ``DROP_COUNT``, ``CORRECTED_COUNT`` and ``UNCORRECTABLE_COUNT`` zero
       at the end

Drained means that every chunk word of the segment has left on the DP lanes
and ``FULLNESS`` is below 64 bytes. ``FULLNESS`` also counts the entries of a
block index that the lane buffer holds only in part, at 32 bytes each, and
they stay until the next stream completes that block. Each segment therefore
ends on a block index boundary, as every case does, and ``FULLNESS`` reads 0
after each drain.

Results
-------

Netlist of commit ``498cebb``, synthesized (47,489 cells):

.. code-block:: text

   [3476.000 ns] segment 1 drained in 635.0 ns: chunks 0 to 7 in words 0 to 1057, FULLNESS 0
   [3525.778 ns] rate B active after 41.8 ns, core root stopped for 4.884 ns at most
   [10224.000 ns] segment 2 drained in 1239.4 ns: chunks 8 to 18 in words 1058 to 2147, FULLNESS 0
   [10273.778 ns] rate A active after 41.8 ns, core root stopped for 2.664 ns at most
   [13660.000 ns] segment 3 drained in 635.5 ns: chunks 19 to 26 in words 2148 to 3165, FULLNESS 0
   DP output: 50 data pairs, 1 idle pairs, 91 MTPs, 1583 chunk slots, 2017 stuffing slots, 1 stream restarts
   core root: 23038 edges watched, 0 faults
   PASS rate_switch: A to B to A without reset, 27 chunks in 3166 words delivered once and in order, 50 data pairs with zero syndromes

.. list-table::
   :header-rows: 1

   * - Netlist
     - Result
     - Wall time, cell models included
   * - Synthesized, commit ``498cebb``
     - PASS
     - 2.5 s
   * - Written from the final layout database of ``build/layout``
     - PASS
     - 4.2 s
   * - Synthesized, gate A's hand-over synchronizer held low
       (``check-rate-switch-selftest``)
     - FAIL, as required
     - 2.6 s

The switch from A to B stops the core root for 5.5 clk_core periods and the
switch back for 3. With gate A's synchronizer of gate B's enable tied low,
gate A opens while gate B still runs when rate A returns, and the check fails
on the merged pulse:

.. code-block:: text

   [10245.744 ns] check failed: core root: high phase of 1.332 ns is no single pulse of either gate
   FAIL rate_switch: 1 checks failed; first: core root: high phase of 1.332 ns is no single pulse of either gate

Not covered
-----------

The flip-flops start from random values. Started from x, the same run fails
from 280 ns on because ``dp_tx_data`` is unknown. Gate B's enable and its two
synchronizers run on the divided clock, which the divider's reset holds high
for the whole core reset, so they leave reset unknown. The core root is then
unknown for four phases between 67.9 ns and 72.4 ns, after the divider
restarts at 66.2 ns, and ``u_core_reset_sync`` and the core registers take
that unknown clock. The root watch starts after reset and does not see it.

A core reset is outside this check. In a variant of the bench that asserts
``core_rst_n`` in rate B 0.2 ns after the core root falls, the divider's
asynchronous clear drives the divided clock high at once, gate B passes it,
and the root shows a low phase of 0.2 ns. The root then stays high until the
divider restarts after the reset.

Each switch falls at one phase of the divider, set by the bench's clocks.
pix_clk is held still. The flow does not write ``6_final.v`` yet, so the
routed run above used a netlist written from the final database outside the
flow.
