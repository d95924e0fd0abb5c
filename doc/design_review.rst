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

Flush handshake, release 1.1
----------------------------

The crossing flush was reviewed again for release 1.1, with the change in
front of the review: each reset alone at each step of the handshake, either
clock stopped, reset pulses shorter than a synchronizer, several core reset
pulses in one flush, and a rate switch during a flush. The cases were worked
with a formal model of the handshake alone (both modules, the reset
synchronizers and the reset flags, free or realistic clocks, to a bounded
depth), random simulations of each crossing with tagged data, and the
bench's flush phases and their seeded sweep.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Release 1.0: after core reset pulses during a flush a request
       completed on an acknowledge raised for the request before, either
       kept in the core side's synchronizer (formal counterexample of the
       lane buffer, with clk_core stopped) or raised by the other side from a
       request sample older than the request (bench, rate B, no clock stop).
     - high
     - The request carries a phase bit that the acknowledge must return, a
       new request takes the opposite of the last returned phase, and the
       core side acts only on samples taken two edges after the request
       changed.
     - ``flush_core_resets`` and ``flush_core_resets_dp``, check (d);
       ``make bench-flush-sweep`` (90 of 1,300 variants fail on 1.0, none
       on 1.1); ``make formal-lane-buffer``
   * - F2
     - Release 1.0: the core side resumed on a one-cycle dip of
       ``flush_ack`` that the other side's ``flush_need`` caused, while that
       side was still in flush, and then wrote the interleave buffer.
     - medium
     - In the release step a ``flush_need`` sends the core side back to a
       new request, and it resumes only with ``flush_ack`` and
       ``flush_need`` both low.
     - check (c) of the flush phases; registered runs at sweep seeds 127 and
       15
   * - F3
     - The first form of the change (the two-edge wait without a phase)
       still completed a request on an acknowledge that the other side had
       raised from a request sample taken before the request rose (sweep
       seed 357 of ``flush_core_resets_dp``), and the core side then
       resumed while the DP side was in flush.
     - low
     - The phase bit of F1. No data were lost in these cases.
     - check (d) at seed 357 (14 of 1,300 variants fail with the first form)
   * - F4
     - The first specification text blamed the stale sample on a stopped
       clock only. The first two values that the synchronizer shows after a
       request changes always predate it, with both clocks running.
     - low
     - Crossing flush says so, and the two-edge wait covers it.
     - specification, Crossing flush
   * - F5
     - With the phase bit, a one-bit phase can still come round to the value
       of an earlier request. A reset of the FRL or DP side sets
       ``flush_ack_phase`` to 0 although that side never saw phase 0, and a
       core reset with clk_core running takes the phase from that echo and
       then again from the late echo of the request before. The request
       after the reset then completes on the acknowledge of the request two
       before it. Shown by the handshake model's answer check, with
       realistic clocks at step 55 and with only an FRL or DP reset at step
       48. No data moved in any of these traces (the data checks pass to
       depth 200, and 160 with late-resolving synchronizers).
     - medium
     - Open. Keeping the echo during the reset, and keeping the phase during
       the core reset, were each tried in the model and still fail. A
       direction to try: the follower lowers ``flush_ack`` whenever
       ``flush_req`` or its phase changes, the core side accepts only after
       a low sample taken after the request began, and the phase never
       changes while the current one is unechoed.
     - open; handshake model, answer and realans checks
   * - F6
     - With the phase bit, a four-state simulation that starts the FRL or DP
       clock only after the core reset has been released stays in flush with
       ``flush_req_phase`` and ``need_phase`` unknown, since both take values
       from unreset synchronizers. Silicon starts from some value and the
       liveness check passes from a random start, but the four-state check
       of the requirements fails for that start.
     - medium
     - Open. Reset values of the phase registers that do not depend on the
       other domain, proved together with the fix of F5.
     - open; four-state simulation with a late PHY clock
   * - F7
     - The specification says an acknowledge is accepted from a sample taken
       at least two clk_core edges after the request changed. The RTL's
       decision at the third edge uses the sample taken at the first, one
       edge after the change.
     - low
     - Open: the text or one more stage of ``request_age``.
     - specification, Crossing flush
   * - F8
     - The specification says each request takes a new phase. A core reset
       within the round trip of a new request re-takes the same phase from
       the echo that has not yet changed.
     - low
     - Open, with F5.
     - specification, Crossing flush
