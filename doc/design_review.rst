Design review
=============

The plan was reviewed before design work by working concrete cases through
it. A second set of cases (C1 to C6) came from reading the plan and the
requirements later. Each finding below holds for the plan as it
was, and the specification now carries the fix. No requirement was eased.

The last column names the bench run (``+test=NAME``), the project script or
the sign-off check that covers the finding. A row stays open until that test
exists and passes; the README lists the open ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Fill control subtracted counts of different data: all FRL entries
       against all DP entries, so the computed fullness fell by about 520
       entries per microsecond and wrapped within 2 us.
     - high
     - Both ends count the same data: lane-buffer entries, bytes discarded in
       clk_core, and tagged interleave-buffer entries.
     - ``workload``: 20 us with no overflow or underflow event and the chunk
       stream equal to the model's
   * - R2
     - With RS ahead of framing a codeword pair filled 30.94 blocks, so pair
       and block boundaries drifted apart.
     - medium
     - Framing and scrambling first, RS over the framed stream with parity in
       the last 80 bits of block 29.
     - every run: the DP checker aligns on pairs and requires zero syndromes
   * - R3
     - A decoder that loses one cycle in three still passed the 48 Gbps goal.
     - medium
     - The bench also fails below 255 / ceil(256 / P) symbols per cycle.
     - ``workload`` capacity phase; ``bank_conflict``
   * - R4
     - At P of 9 or 10 the 64-bit read port starves the decoder.
     - low
     - P is limited to 6 to 8.
     - specification, parameter range; first synthesis
   * - R5
     - After a core reset alone, or a lane-buffer overflow, the FRL side
       resumed in mid-block and every later codeword was made of two halves.
     - high
     - frl_rx writes, drops and resumes whole blocks on all lanes at one block
       index, and counts drops.
     - ``core_reset``; ``workload`` capacity phase (core in rate B, FRL link in
       rate A)
   * - R6
     - A core reset shorter than one FRL period, or one while the PHY clocks
       are stopped, never reached the FRL side, and 64 entries were decoded
       twice.
     - high
     - Each side catches its neighbour's reset asynchronously; the crossing is
       flushed by a handshake.
     - ``core_reset`` (short pulse); ``stopped_clock``
   * - R7
     - The fill counts were never rebased after a reset of one domain.
     - high
     - Fill control accumulates count deltas and rebases at every flush and
       core reset; the stuffing is held while a neighbour is in reset.
     - ``core_reset``; ``frl_reset``
   * - R8
     - The glitch-free mux's registers had no clock in scan_shift.
     - medium
     - Divider and hand-over registers stay off the chains; clk_core is timed
       in scan_shift at 5 ns for them.
     - scan shift simulation (``scan_shift``); rate-switch simulation
       (``rate_switch``)
   * - R9
     - clk_core insertion in func_B came to about 484 ps against 420.
     - high
     - No scan mux or extra buffer in the functional path; the clock control
       sits at the centre of the clk_core sinks.
     - insertion-delay script (``insertion``), after clock tree synthesis
   * - R10
     - Static IR drop was planned at the typical corner.
     - medium
     - Power analysis in func_A at SS with 3 mW per SRAM.
     - sign-off ``ir``
   * - R11
     - The cycle budget used typical flop figures and began 37 ps negative.
     - medium
     - The SS budget is about 650 ps of logic and wire.
     - placed timing within 5% of the period in every mode
   * - R12
     - Clock and reset pins were placed off the south edge.
     - medium
     - All clock and reset pins are on the south edge, under their domains.
     - floorplan script (``floorplan``)
   * - C1
     - The departure count took 8 bytes for a tagged entry that holds a
       header or a stuffing slot, so the fullness drifted by 16 bytes per MTP
       and read 8 KB low after 512 MTPs.
     - high
     - The packer counts the non-chunk bytes of tagged entries (N), which are
       added back to the fullness.
     - ``workload`` (ALLOC.FIRST = 1, so every MTP has a tagged header entry)
   * - C2
     - With frl_rx_clk stopped, a pulse on frl_rx_rst_n left the FRL write
       pointer at 96 while the core restarted at 0 and decoded old blocks.
     - high
     - Four-phase flush handshake: neither side resumes before the other has
       zeroed its pointer.
     - ``stopped_clock``
   * - C3
     - After a dropped block or a reset the extractor read payload as a packet
       header and never found the stream again.
     - high
     - Packet-start block marker, GAP and BAD_MARKER status bits; the
       extractor discards up to the next packet start.
     - ``errors``; ``core_reset``; ``frl_reset``
   * - C4
     - Case analysis on the gate enables removed the mux select checks, and
       the rate-B gate's clock pin had no clock.
     - medium
     - The unselected OR input is held at 0 instead, and clk_core_div2 is
       defined at the divider output.
     - sign-off ``slack`` (gating checks on both gates in both rates)
   * - C5
     - The asynchronously set neighbour-reset flag fed running logic in hclk,
       so two registers could see different values and hang the bus.
     - high
     - The flag passes a two-stage synchronizer before any logic uses it.
     - sign-off ``crossings``; ``core_reset``
   * - C6
     - An AHB write in the first cycle after hresetn rose was lost with an
       OKAY response.
     - high
     - The address phase is captured from the hresetn port, and hreadyout is
       held low until the synchronized reset ends.
     - ``hclk_reset``
