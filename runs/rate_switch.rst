Rate switch on the gate-level netlist
=====================================

``make check-rate-switch`` runs ``tests/rate_switch_tb.sv`` on the netlist of
``cyllene_pcon`` at zero delay, with the kit's cell models and the SRAM models
of ``models/``. The routed netlist is taken once the back end writes
``build/layout/6_final.v``, and the synthesized netlist until then. The
simulator command stands in ``tools/rateswitch.mk``.
``make check-rate-switch-reset`` runs the same bench with ``+core_resets``,
which adds core resets to the sequence below.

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

With ``+core_resets`` each switch is made through a core reset instead,
asserted 6 ns after ``CTRL.RATE`` is written for rate B, while both gates are
closed, and 3 ns after it is written for rate A, while gate B still runs.
Before segment 2 the bench then asserts ``core_rst_n`` in rate B 0.02, 0.2
and 0.6 ns after a falling edge of the core root and 0.02 and 0.5 ns after a
rising edge, each for about 30 ns, and once for 0.5 ns. Before segment 3 it
does the same in rate A, 0.02 and 0.2 ns after a falling edge and 0.02 and
0.3 ns after a rising edge, and once for 1.5 ns. The release moves by 0.3 ns
against clk_core from one reset to the next. After each release the bench
retries ``CMD.APPLY`` until the register port takes it and waits for the MTP
stream to restart.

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
   * - Core reset
     - With ``+core_resets`` only. In rate B the core root may stop while the
       core is in reset and keeps the other root rules. In rate A it also
       keeps its half period. It rises within 16 clk_core periods of the
       release, ``CMD.APPLY`` is taken within 32 attempts, and the MTP stream
       restarts within 4 us. Each reset adds one to the expected core resets
       and stream restarts

Drained means that every chunk word of the segment has left on the DP lanes
and ``FULLNESS`` is below 64 bytes. ``FULLNESS`` also counts the entries of a
block index that the lane buffer holds only in part, at 32 bytes each, and
they stay until the next stream completes that block. Each segment therefore
ends on a block index boundary, as every case does, and ``FULLNESS`` reads 0
after each drain.

Results
-------

Netlist of commit ``7383212``, synthesized (47,705 cells):

.. code-block:: text

   [3476.000 ns] segment 1 drained in 635.0 ns: chunks 0 to 7 in words 0 to 1057, FULLNESS 0
   [3525.778 ns] rate B active after 41.8 ns, core root stopped for 5.772 ns at most
   [10216.000 ns] segment 2 drained in 1237.4 ns: chunks 8 to 18 in words 1058 to 2147, FULLNESS 0
   [10265.778 ns] rate A active after 41.8 ns, core root stopped for 2.664 ns at most
   [13652.000 ns] segment 3 drained in 635.0 ns: chunks 19 to 26 in words 2148 to 3165, FULLNESS 0
   core root: 23028 edges watched, 0 faults
   PASS rate_switch: A to B to A without reset, 27 chunks in 3166 words delivered once and in order, 50 data pairs with zero syndromes

The same netlist with ``+core_resets``:

.. code-block:: text

   [3498.000 ns] core reset 6.0 ns after CTRL.RATE was written for rate B, 30.0 ns long
   [4093.778 ns] core root rose 9.348 ns after the release, MTP stream restarted 565.8 ns after it
   [5194.556 ns] core reset in rate B 0.20 ns after a falling root edge, 30.3 ns long
   [5993.778 ns] core root rose 9.460 ns after the release, MTP stream restarted 768.9 ns after it
   [8391.456 ns] core reset in rate B 0.30 ns after a falling root edge, 0.5 ns long
   [9157.778 ns] core root rose 7.192 ns after the release, MTP stream restarted 765.8 ns after it
   [17066.492 ns] core reset in rate A 0.02 ns after a falling root edge, 30.0 ns long
   [17461.778 ns] core root rose 0.616 ns after the release, MTP stream restarted 365.3 ns after it
   core root: 36120 edges watched, 0 faults
   PASS rate_switch_reset: 13 core resets in rate A and B, 27 chunks in 3166 words delivered once and in order, 75 data pairs with zero syndromes

In rate B the core root rose 9.0 to 9.7 ns after a 30 ns reset, 10 to 11
clk_core periods. In rate A it kept running through every reset. The switch
from A to B now stops the core root for 6.5 clk_core periods and the switch
back for 3, since the divider leaves reset in the opposite phase.

.. list-table::
   :header-rows: 1

   * - ``clock_control``
     - ``check-rate-switch``
     - ``check-rate-switch-reset``
     - Both runs started from x
   * - Commit ``54e33a0``, divider cleared asynchronously
     - PASS, 2.1 s
     - FAIL, 11 faults at the core root in rate B
     - FAIL, ``dp_tx_data`` unknown from 280 ns
   * - Commit ``762613d``, both sides of the hand-over reset
     - PASS, 2.0 s
     - FAIL, core root stopped for 34 ns in rate A
     - FAIL, ``FULLNESS`` unknown after each drain
   * - Commit ``7383212``
     - PASS, 2.3 s
     - PASS, 3.7 s
     - PASS
   * - Commit ``7383212``, gate A's hand-over synchronizer held low
       (``check-rate-switch-selftest``)
     - FAIL, as required
     - Not run
     - Not run

Each netlist was synthesized from the RTL of its commit, and the three differ
in ``clock_control`` only. The wall times include the cell models.

Cause and fix
-------------

The divider was cleared asynchronously from the core reset port, so its QN
output, the divided clock, rose the moment ``core_rst_n`` fell, and gate B
passed that edge. The run of commit ``54e33a0`` shows it:

.. code-block:: text

   [5191.004 ns] core reset in rate B 0.20 ns after a falling root edge, 30.3 ns long
   [5191.004 ns] check failed: core root: low phase of 0.200 ns, shorter than half a clk_core period
   [5223.660 ns] check failed: core root: high phase of 32.656 ns is no single pulse of either gate

The divider is now a plain register whose D is held through a two-stage
synchronizer of the reset on clk_core, so the divided clock stops low and
restarts at rising clk_core edges only. Gate B's enable and its synchronizer
are reset by the port and released on the divided clock, which also makes
them defined from x. Commit ``762613d`` reset gate A's side too, which
stopped the core root through every core reset in rate A. The core registers
then saw only two root edges with their reset low, after the register port
had already left reset. From x, the register port's copy of the core counters
then took an unknown toggle and ``FULLNESS`` stayed unknown. Gate A's side has
no reset in commit ``7383212`` and follows gate B's enable.

Not covered
-----------

The flip-flops start from random values in both make targets. Started from
x, both runs pass on the netlist of commit ``7383212``. ``make check-xprop``
passes on the same synthesized netlist, where the netlist of commit
``54e33a0`` gave 300 unknown samples (``dp_tx_data`` 295, ``hrdata`` 5). The
routed netlist was not run again, since the layout has not been rebuilt from
this ``clock_control``.

The simulation has no delays, so a core reset asserted within the setup and
hold window of gate B's latch is not exercised. Each switch through a reset
falls at one point of the hand-over. pix_clk is held still.
