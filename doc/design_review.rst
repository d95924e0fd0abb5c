Design review
=============

The plan was reviewed before design work by working concrete cases through
it. A second set of cases (C1 to C6) came from reading the plan and the
requirements later. Each finding below holds for the plan as it
was, and the specification now carries the fix. No requirement was eased.

The last column names the bench run (``+test=NAME``), the project script or
the sign-off check that covers the finding. A row stays open until that test
exists and passes; the release notes list the open ones.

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
bench's flush phases and their seeded sweep. F5 to F8 were found in that
review of the first form of the change, and the rule was then redesigned
(specification, Crossing flush). The redesign was checked in the same model,
now with proofs by induction, and reviewed again in the same way, this time
also with synchronizer bits and reset releases that may resolve one cycle
late and with four-state simulations of power-up. F9 to F12 are that
review's findings. F13 was found after F9 was fixed, and F14 after F13.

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
     - The request carries a phase bit that the acknowledge must return,
       the core side uses only samples taken after the phase last changed,
       and it needs a low acknowledge sample before the one it accepts.
     - ``flush_core_resets`` and ``flush_core_resets_dp``, check (d);
       ``make bench-flush-sweep`` (90 of 1,300 variants fail on 1.0, none
       on 1.1); ``make formal-handshake``, answer check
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
     - With the phase bit of the first form, a one-bit phase can still come
       round to the value of an earlier request. A reset of the FRL or DP
       side sets ``flush_ack_phase`` to 0 although that side never saw phase
       0, and a core reset with clk_core running takes the phase from that
       echo and then again from the late echo of the request before. The
       request after the reset then completes on the acknowledge of the
       request two before it. Shown by the handshake model's answer check,
       with realistic clocks at step 55 and with only an FRL or DP reset at
       step 48. No data moved in any of these traces.
     - medium
     - The core side keeps its phase through its own reset and inverts it
       only on a sample, taken after the last change, that returns the
       current phase, or for a new request after a completion. The follower
       raises ``flush_resetting`` before any other level in its reset and
       reloads ``flush_ack_phase`` before dropping it, and the core side
       ignores the echo while it sees that level. An acknowledge counts only
       after a low sample taken since the last change.
     - ``make formal-handshake``, answer check proved by induction; it fails
       on the review's model of the first form and on each of three mutants
       of the new core side
   * - F6
     - With the phase bit of the first form, a four-state simulation that
       starts the FRL or DP clock only after the core reset has been
       released stays in flush with ``flush_req_phase`` and ``need_phase``
       unknown, since both take values from unreset synchronizers.
     - medium
     - The phase no longer takes a value from the other domain. It is set
       to 0 while the core side sees the other side held in reset (F9's
       fix), and the follower's phases come from its synchronizer once its
       clock runs.
     - ``make check-flush-start`` (fails on the first form with both
       crossings in flush and the phases unknown); since F9's fix it passes
       only through the bench's later FRL and DP reset pulses (F13)
   * - F7
     - The specification said an acknowledge is accepted from a sample taken
       at least two clk_core edges after the request changed. The RTL's
       decision at the third edge uses the sample taken at the first edge
       after the change.
     - low
     - The specification now says that a sample counts if the synchronizer
       took it at an edge after the change, and that such a sample is first
       used at the third edge.
     - specification, Crossing flush
   * - F8
     - The specification said each request takes a new phase. A core reset
       within the round trip of a new request re-took the same phase from
       the echo that had not yet changed.
     - low
     - The phase is kept through a core reset, and the specification says
       which steps invert it.
     - specification, Crossing flush
   * - F9
     - With synchronizer bits that may resolve one cycle late, the power-up
       setting of the phase can act while the far clock is stopped and the
       follower has not yet registered its reset. The leader sets the phase
       to 0 without an echo, then samples ``flush_resetting`` late as low
       beside the follower's stale ``flush_ack_phase`` and a high
       ``flush_need``, and inverts the phase on it. Two more inversions on
       lagging echoes follow, a request completes on the acknowledge of an
       older one, and the core side resumes while the far side is still in
       flush. The data effect was not shown, since the pointer logic was
       outside the review.
     - medium
     - The phase is set only at the sixth of a run of clk_core edges at
       which the core side sees both its flag of the other side's reset port
       and ``flush_resetting`` high, so the follower is known to be in reset
       and reloads ``flush_ack_phase`` after the setting. The core side's own
       reset plays no part. With ``flush_resetting`` alone the setting can
       act on a sample taken after the follower has left reset, and the data
       and answer proofs fail with ideal and with late bits; without the run
       of six edges they fail too.
     - ``make formal-handshake`` and ``make formal-handshake-late``: data,
       answer and liveness pass with ideal and with late bits, and fail on
       the previous setting (late bits) and on both mutants
   * - F10
     - The handshake model did not check the release order that release 1.0
       broke: a leader that leaves step 4 without waiting for ``flush_ack``
       low passed the data proof. The model also had no late-resolving
       synchronizers.
     - medium
     - The model asserts that the core side resumes only with the far side
       out of flush, in reset or asking again, which the patch meets and the
       mutant fails. The late-resolving model is a target of its own.
     - ``make formal-handshake`` (data and answer with the resume check);
       ``make formal-handshake-late``
   * - F11
     - A four-state simulation that pulls both reset ports low at 1 ps and
       starts the PHY clock after the core reset leaves the phases unknown
       with the core reset held for five clk_core edges, and needs seven if
       the ports are low from time zero without an edge. Neither the
       specification nor the integration notes said what overlap the ports
       must have.
     - low
     - The specification and the integration notes ask for the core reset
       and the FRL or DP reset to be held together for at least eight
       clk_core cycles at power-up. Since F9's fix they ask instead for each
       FRL and DP reset to be held with its clock running (F13).
     - ``make check-flush-start`` (the xprop bench holds them for about 36)
   * - F12
     - Two comments of the patch did not match the RTL: the follower's said
       only ``resetting`` changes on the last edge out of reset, and the
       leader's named five edges where the phase is set on the sixth.
     - low
     - Both comments corrected; the netlist and the final DEF are
       unchanged.
     - review of the patch
   * - F13
     - Found after F9's fix, by a four-state probe. A power-up that releases
       ``frl_rx_rst_n`` and ``dp_tx_rst_n`` before their clocks start leaves
       both crossings in flush with the phases unknown until that side's
       reset is next held with its clock running, since the setting now
       needs the follower's own reset under way. The core reset's overlap no
       longer sets the phase.
     - low
     - None in the RTL, since a setting without the follower's reset is
       F9. The specification and the integration notes ask for each FRL and
       DP reset to be held low with its clock and clk_core running for at
       least one cycle of its own clock plus ten core root cycles (F14). In
       silicon the phase has some value at such a start, but the formal
       model does not cover a start without the setting. Release 2.1's
       metal-only ECO trial ``flush_start`` sets each follower's
       ``resetting`` asynchronously by its reset, which passes the early
       start; it is a trial on spare cells, not the release's RTL.
     - ``make check-flush-start-early`` fails on the patch (phases unknown
       at the power-up reads) and passes on the previous setting; it runs
       outside CI. ``make check-flush-start-held`` passes with the shortest
       FRL and DP resets that the integration notes allow
   * - F14
     - Found after F13, by reading the setting against the clocking. The
       hold was stated as one cycle of the FRL or DP clock plus ten clk_core
       cycles, but the setting counts core root edges, and the core root runs
       at half the clk_core rate in rate B. A reset held that long in rate B
       gives five root edges, fewer than the setting needs.
     - low
     - The specification, the interface and the integration notes state the
       hold in core root cycles: ten, which are twenty clk_core cycles in
       rate B.
     - ``make check-flush-start-held`` in rate A, which passes with ten and
       with eight root cycles and fails with seven or six (run by hand on
       copies of the bench). No check runs the start in rate B

Clock gating, release 2.0
-------------------------

The clock-gating plan of release 2.0 (specification, Clock gating) was
reviewed before the RTL changed, against the requirements and the
specification alone, with the power baseline of release 1.1 and the
register groups, enables and flop counts that the plan listed. The cases were
worked by hand from the RTL and the release 1.1 run records. The first form
of the plan gated the delay line stage by stage and estimated its saving from
the flip-flops' clock pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan's own figures could not reach the 20% saving in func_B. The
       delay line holds 3.93 of the 8.81 mW of flip-flop power, and stage by
       stage gating saves only the 31% of cycles in which a stage holds no
       valid word. The per-flop figure of 0.4 to 0.6 uW holds for clk_core
       only, and the slow-clock flops save about half of it. The upper bound
       came to 2.2 to 3.2 mW against the 3.09 mW needed.
     - high
     - The delay line's data becomes a circular buffer of rows written in
       turn, each behind its own gate, read through a row multiplexer at the
       write pointer, so that one row of 82 takes a clock edge a cycle. The
       load share of every group was measured before the gates were chosen.
     - ``make load-share``; the func_B power run of release 2.0 (run record
       "Power recovery of release 2.0")
   * - G2
     - The tree builder was assumed to balance gated leaves against the
       others. In 1.1 it balanced a clock cell's input like a register's and
       put ten buffers ahead of the divider. A gate fed at the leaf level
       (about 350 ps in func_B) with its own subtree behind it would put its
       leaves at 390 to 430 ps, over the 420 ps limit, or raise skew over
       80 ps.
     - medium
     - The tree builder balances branches behind gates against the rest of
       the tree, and feeds each gate at the leaf level, which put clk_core at
       409.7 ps in func_B at the tree stage in LVT buffers. The trees are
       built in SLVT buffers, which gives 372.6 ps.
     - the tree stage's insertion report; ``make check-insertion``, ``make
       check-skew``
   * - G3
     - An ICGx2 driving an SRAM clock pin (25.3 fF) alone is slower than the
       BUFx6f that in 1.0 made the SRAMs the latest sinks, and moving the
       SRAM clocks from early to level with their neighbours takes about
       40 ps from each SRAM read path, which rests on a typical-only model.
     - medium
     - The clock tree stage gives each SRAM clock pin behind its gate a
       root buffer (BUFx12f), and BUFx4 delay buffers ahead of it bring the
       pin to no more than 10 ps before the median arrival of its unit's
       registers. SRAM
       read paths are reported apart and marked estimates.
     - sign-off ``slack`` and ``clocks``; ``make check-skew``
   * - G4
     - The Forney inverter pipeline was called exact, but in 1.1 its stages
       go on changing for three cycles after a flush, with the planned enable
       low.
     - low
     - The group is treated as qualified: its stages are don't-care outside
       the window, and an assertion ties the window to the inverter's depth.
     - the RTL assertion (seen to fail with a window one cycle short)
   * - G5
     - The core counter snapshot's source enable rests on a synchronizer
       without reset, so a gate latch could hold an unknown value at a
       four-state start.
     - low
     - That group is not gated.
     - ``make check-xprop``
   * - G6
     - In scan_shift, scan_en is held at 1 by case analysis, so no gate's
       functional enable is timed there, and capture is not a timed mode.
     - low
     - None in the design. The functional modes time every gate's enable.
       The gates' test enable is the scan_en port itself, which no mode
       times, so a project check times scan_shift's constraints with
       scan_en free, against scan_clk, to every gate's test enable and every
       scan flip-flop's enable.
     - ``make clock-generation-report`` (func_A and func_B); ``make
       check-scan-enable``
   * - G7
     - The decoder input gearbox's enable, ``produce || accept``, runs
       through about ten logic levels into a gate clocked ahead of its
       leaves.
     - low
     - A shallower enable, or the group stays ungated.
     - sign-off ``slack`` (gating setup at the gate)

Spare cells and metal-only ECO, release 2.1
--------------------------------------------

The plan for spare cells, the revision field and the metal-only ECO stage
(run record "Spare cells and the metal-only ECO stage of release 2.1", Plan)
was reviewed by one reviewer before the flow changed, against the
requirements and the plan alone, with release 2.0's stitched placement and
final layout, the kit's LEF and Liberty, and the sign-off command's
descriptions of its checks. The cases were worked in the static timer, the
layout tool and synthesis on small netlists, and by script on the DEFs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Spare registers clocked by a tie cell are unclocked register pins
       (168 at 56 clusters) in every mode, which the timer's setup check
       reports, and which the project's clock tree checks count as register
       clock pins that reach no clock.
     - high
     - Each spare register takes the clock net of the nearest ungated
       register at insertion, before the trees are built, so the trees
       balance it and sign-off times it. Its data input stays tied.
     - sign-off ``timing``; ``make check-skew``, ``make check-insertion``
   * - S2
     - Spare scan flops outside the chains fail the chain check (112 flops on
       no chain), and their tied scan enables are not timed from scan_en.
     - high
     - The spares are inserted after global placement and before stitching,
       so the scan flops join the chains of their clock roots with scan_en
       on their enables. The checks keep no exception for spares.
     - ``make check-scan``, ``make check-scan-enable``, ``make
       check-floorplan``
   * - S3
     - A revision strap can not be flipped by an upper layer alone, since the
       tie cells' outputs are on M1 and a reroute changes V1 and M2 at each
       end. In release 2.0's layout the unused tie cell of each strap stood
       about 25 um from the gate that reads the bit, so a flip would have
       rerouted a long wire over M2 to M4 with their vias.
     - high
     - Both tie cells of each strap stand beside the gate that reads the bit,
       fixed, and marked do-not-touch with their nets, so that a flip is a
       short reroute. The aim of one or two layers is then met by V1 and M2
       at best; a flip in upper layers alone would need via stacks to an
       upper layer drawn as special wiring, which the plan does not add.
     - trial ``metal_revision`` (layers changed, in its report)
   * - S4
     - Remapping each changed register's whole cone needs far more spares
       than the change: an added term in the DP flush leader's phase setting
       gives cones of 30 gates (about 41 on the spare kinds), while the three
       clusters within reach hold 39 gates. A register whose enable or reset
       changes is also renamed by synthesis and would take a spare register.
     - high
     - The stage evaluates every net of the new cones and of the start
       layout's cones of the same registers over their boundary (every
       pattern up to 16 boundary nets) and reuses each start net that
       computes a needed value or its complement, so only the difference is
       mapped. Registers are matched by their RTL name without the synthesis
       suffix.
     - trial ``flush_start`` (cells mapped and reused, in its report)
   * - S5
     - The reach was Euclidean and the site script read only the components
       without a SOURCE attribute (41,837 of 43,441), so at most 21.6 um
       Euclidean and 29.1 um Manhattan stood between a logic cell and a
       spare kind. Port buffers moved to their pins after placement are not
       in the placement that the sites come from.
     - medium
     - Reach is the Manhattan distance from every logic cell and every signal
       pin to the nearest spare of each kind, 18 um at planning and 20 um on
       the final layout. Every component is read.
     - ``make check-spares``
   * - S6
     - Finding F13 has no fix in the RTL of the kind that the second trial
       asks for, and the plan named no other change, test or sign-off
       entries.
     - medium
     - The second trial's change, its own failing test and its sign-off
       configuration are named in the run record before the stage runs.
     - trial ``flush_start``
   * - S7
     - Three spare kinds (``AOI21xp5``, ``OAI21xp5``, ``XOR2xp5``) are barred
       by the frozen synthesis settings and the design uses none of them.
     - medium
     - The mix takes ``AOI21x1``, ``OAI21x1`` and ``XOR2x1``, the sizes that
       the design uses. A cluster is 8.96 um of row.
     - ``make check-spares`` (mix)
   * - S8
     - The floorplan check read the placement before the spare stage, so the
       utilization with spares was never judged.
     - low
     - With the spares inserted before stitching, the floorplan check and the
       early sign-off run read them.
     - ``make check-floorplan``
   * - S9
     - Connecting a pin of a do-not-touch instance, or taking a pin off a
       do-not-touch net, is refused by the layout database.
     - low
     - The ECO stage releases the mark on each spare and tie net that it
       rewires, and sets it again.
     - both trials

Review of release 2.1, and release 2.1.1
----------------------------------------

Release 2.1 was read after its release run against the requirements and its
run record. Five findings (V1 to V5) came from that reading, and each is
closed by a run, a test or a written cause. Release 2.1.1 then changed the
flush handshake's reset behaviour in the metal layers (finding F13), and that
change was reviewed by one reviewer (R1 to R12) on the patched RTL, the ECO's
mapping and its routed database, with simulations of the follower alone and
of the start, proofs of the handshake model, and static timing of the new
set pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - Three figures moved from release 2.0 to 2.1 untraced: scan_shift
       setup from +629.8 to +276.3 ps, the clk_core insertion in func_B from
       361.8 to 391.6 ps, and the worst skew from 24.0 to 33.7 ps. The
       scan_shift path is ``core_rst_n`` to the divider's hold synchronizer,
       which took 13 hold cells (two in 2.0) for the removal check of the
       reset synchronizers in scan_shift. The insertion and the skew grew
       below the core root, where the tree repair round was kept in 2.1 for
       1.5 ps of estimated hold. No spare cell is on these paths.
     - low
     - Release 2.1's base stays, since every figure is inside its limit. For
       the next base layers: scan_shift gives the three reset ports the hold
       exception that the functional modes have, and the tree repair rounds
       are judged by skew or bounded near the trees' own spread (about 40 ps).
     - ``make release-compare`` on the two release builds; run record "Spare
       cells and the metal-only ECO stage of release 2.1", section "Figures
       that moved from release 2.0"
   * - V2
     - The func_B standard-cell power of 2.1 was a range (8.38 to 10.92 mW)
       because the breakdown put standard-cell and SRAM leakage in one row,
       while 2.0's was one number, and the spares' leakage and clock-pin
       power were estimated.
     - low
     - Standard-cell power is measured one way for 2.0, 2.1 and 2.1.1, by
       instance, with the SRAMs' leakage (1.55 mW) taken out, and the
       spares' own leakage and clock-pin power are measured on the
       database. In func_B at SS, 2.0 takes 9.26 mW and 2.1 takes 9.38 mW
       with its spares (9.26 mW without them, 0.12 mW in the spares).
     - ``make power-cells``; run record "Release 2.1.1, metal revision 1"
   * - V3
     - The handshake model started with both clocks running, so no proof
       covered F13's start, in which the FRL or DP reset is released before
       its clock has run. At that start release 2.1 leaves the phase to the
       power-up state: a second pair from other power-up values shows
       another ``flush_req_phase`` from the release on (step 22).
     - low
     - The model gains a stopped-clock start: both resets at the first step,
       the far reset held over ten clk_core edges with the far clock stopped
       until after its release, with ideal and late bits. The core side must
       neither complete nor resume before two far edges out of reset, and a
       second pair from its own power-up state must show the same phases and
       flush levels from the release on. Release 2.1.1's follower passes
       every task. A far clock that makes an edge during the hold and then
       stops is not covered, and release 2.1.1 fails there (listed in the
       release notes).
     - ``make formal-handshake-start-patched``, and ``make
       formal-handshake-start-selftest``, which passes only if release 2.1's
       RTL fails the known task on the phase
   * - V4
     - The README ran to about 700 lines, where the requirements ask for a
       short one, and four of its lines and one make comment named release
       1.1's frozen check, DEF and patch as current.
     - low
     - The README keeps the design, one picture, the target and release
       tables, the status and the build; the histories and every weakness
       are in the release notes. The stale lines are corrected.
     - the README and "Release notes"
   * - V5
     - The trials' routed netlists were never simulated, apart from the
       revision read.
     - medium
     - Release 2.1.1's project checks run on its own routed netlist: scan
       shift, four-state reset, rate switch with and without core resets,
       the revision read (``0x00002101``) and the flush start, which fails on
       2.1's routed netlist and passes on 2.1.1's.
     - ``make signoff`` (project checks of 2.1.1), ``make
       check-flush-start-netlist``
   * - R1
     - The new set is driven by the follower's reset synchronizer through
       its test-mode bypass, and a fall of ``test_mode`` can give a short
       pulse that sets ``resetting`` with no other register of that side in
       reset. A directed run shows ``resetting`` falling at the next edge,
       with ``flush_ack``, ``flush_need`` and the phase unchanged.
     - low
     - None needed: the leader only ignores echoes for a few cycles, and a
       functional reset follows scan in the integration notes.
     - directed simulation of the patched follower
   * - R2
     - ``resetting`` now rises at the reset's assertion, and the other levels
       change at the first edge in reset, which can come at once, so with
       late bits the leader can see them before ``resetting``.
     - low
     - None needed: the late-bit proofs pass on the patched RTL and fail a
       follower whose ``resetting`` falls at the first edge out.
     - ``make formal-handshake-late-patched``
   * - R3
     - Recovery and removal at the spare registers' set pins were new
       timing arcs on a metal-only change.
     - low
     - None needed: func_A removal +104.5 and +71.3 ps at SS, +45.0 and +32.1
       ps at FF; scan_shift removal from the ports +184.9 and +163.5 ps at SS.
     - sign-off ``slack``
   * - R4
     - ``resetting`` now also changes asynchronously to both clocks at the
       reset's assertion, a reset-domain crossing into the leader.
     - low
     - None needed: one inverter and one buffer to the leader's two-stage
       synchronizer, bound met by +723 ps.
     - sign-off ``crossings``
   * - R5
     - The integration notes said that scan does not test the two spare
       registers, though their set comes from the reset ports in test mode
       and their output reaches a chain flop.
     - low
     - The integration notes say how they are reached and that no pattern
       generator was run on them.
     - the integration notes, "Test"
   * - R6
     - About 56 pin faults around the two registers (0.012% of the
       netlist's) need a capture with a reset pulse or two captures.
     - low
     - None in the layout; pattern generation must allow the reset ports as
       capture events, or the loss is accepted. No pattern generator was
       run (listed in the release notes).
     - not covered
   * - R7
     - At the early start the follower's ``need_phase`` is unknown until the
       fourth FRL edge and takes its value only because ``core_rst_n`` was
       low before the FRL and DP clocks started.
     - low
     - None needed: every power-up of the integration notes holds the core
       reset first.
     - ``make check-flush-start-early-patched``, ``make
       check-flush-start-netlist``
   * - R8
     - The spare register with its inverters must equal the patched RTL's
       ``resetting``, including its polarity in reset.
     - low
     - None needed: traced by hand, and proved register by register.
     - sign-off ``equiv``
   * - R9
     - The old ``resetting`` cell stays on its chain, now feeding only its
       successor's scan input.
     - low
     - None needed: chain order and length are those of 2.1.
     - ``make check-scan``
   * - R10
     - The crossing entry of the spare registers named no receiver, so it
       would allow a crossing from a spare into any domain.
     - low
     - The entry names the two leaders' handshake synchronizers as its only
       receivers.
     - sign-off ``crossings``
   * - R11
     - The specification's "Crossing flush" still gave 2.1's rise of
       ``resetting`` at the first edge and its hold with the far clock
       running.
     - low
     - The section gives 2.1.1's behaviour, and 2.1's as history.
     - the specification
   * - R12
     - The ECO moves ``spare_c57_register_reset`` from a leaf of another
       tree to the FRL leaf of the follower, so two leaves change by one
       sink.
     - low
     - None needed: skew and insertion are judged on the ECO's layout.
     - ``make check-skew``, ``make check-insertion`` on 2.1.1

Grade plan of release 3.0
-------------------------

The grade plan of release 3.0 (implementation plan, "Speed grades") times
release 2.1.1's routed database against the 1.35 GHz constraints with
``make grade-paths``. It was reviewed by one reviewer before the release run,
with its tables of path classes and synchronizers, against the constraints of
both grades, the specification ("Clocks, modes and resets"), the implementation
plan ("Clocks", "Timing budget"), the RTL of the clock control and the
synchronizers, the trial layouts that built release 3.0 at 1.35 GHz (A without
fixes, B with the reset ports' hold exception in scan_shift, C, C2 and C3 with
the tree repair judged by skew, D with the bypass band soft before the spares,
E with the reset ports' max delay counting latency, and C2's settings adopted),
and the sign-off reports of both grades on a candidate database (DEF
``fdbb727b``) and the 1.125 GHz run of an earlier candidate. No layout,
sign-off, timing run or circuit simulation was made for the review. The
columns "Fix" and "Covered by" give what was done after it, up to the release
run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G8
     - The synchronizers on clk_core_mux and clk_core settle for 585 to 640 ps
       at 1.35 GHz, and their MTBF rests on τ, which the Liberty does not give.
       Between half and one FO4 delay (11.1 and 22.3 ps) the worst, the lane
       buffer's handshake synchronizer, goes from 3.3e7 to 1.3e-4 years. No
       requirement states a target, since the plan's 1,000 years is a constant
       of its script, and no run of the project measures τ. A transistor-level
       estimate made outside the project puts τ of DFFHQNx1 and SDFHx1 at 11.5
       to 12.3 ps. With the plan's settling times and rates, 12.3 ps gives
       about 2e5 years for the worst synchronizer and 1.9e5 years summed over
       all of them, but 1,000 years needs τ below 13.9 ps, a margin of 13%.
     - high
     - Made in part. ``make metastability`` fits τ and T0 of SDFHx1,
       DFFHQNx1 and DFFHQNx2 (11.3 to 12.2 ps) in the kit's extracted cells
       with the SS transistor models, and the specification sets the target at
       1,000 years for the block at SS and 1.35 GHz. On the release run's
       database the synchronizers into the core clocks give 1.9e6 years
       together, and the target holds for τ up to about 1.2 times the fits.
       Open: the synchronizers into hclk, frl_rx_clk and dp_tx_clk are not in
       the sum, and the reset release of DFFASRHQNx1 gave no slope, so its T0
       is a bound. No third stage is needed at these figures.
     - ``make metastability`` (fails below the target, seen failing with τ
       doubled and with a target of 1e12 years)
   * - G9
     - The MTBF figures mix conventions and bounds. The settling time adds
       stage 2's setup time (8.5 to 31.4 ps) back to the slack, while T0 is the
       Liberty's setup and hold window, so τ and T0 come from no common
       definition of resolution time. At τ of 12.3 ps the 31.4 ps of the worst
       synchronizer alone are a factor of 13 in its MTBF. The reset
       synchronizers resolve a release inside the recovery and removal window,
       not the setup and hold window. The handshake synchronizers are the worst
       only because each bit is bounded by one change per PHY clock period,
       though each level changes a few times per flush. The table gives each
       synchronizer alone, in rate A, and leaves out those on frl_rx_clk,
       dp_tx_clk and hclk.
     - medium
     - Made in part, with G8's run: τ and T0 are fitted together from one
       sweep, and the settling time is the stage-to-stage slack alone, since
       static timing already counts the clock to output that T0 is measured
       against. The rates stay the plan's bounds, in rate A only, and the
       other clocks' synchronizers are still left out.
     - ``make metastability``
   * - G10
     - The divider and the glitch-free OR mux meet their checks at 1.35 GHz in
       both rates, but their half-cycle paths assume a 50% clk_core duty cycle,
       which neither the constraints nor the integration notes bound. Gate A's
       enable and ``u_enable_b_sync`` each have half a clk_core period,
       370.4 ps, and the second also starts after the divider's clock to
       output. In sign-off of ``fdbb727b`` it is the worst setup path in func_B
       at SS (+154.9 ps), in func_A at TT and FF, and in both functional modes
       at every corner of the 1.125 GHz grade. Pulse width keeps +311.3 ps
       (func_A) and +324.5 ps (func_B) at SS there, and the plan gives the
       divider loop +608.6 ps and gate A's enable +221.9 ps.
     - low
     - Made in the integration notes, which ask for a clk_core duty cycle
       within 45% to 55% at either grade. The constraints keep a 50% clock,
       and at 1.35 GHz the present margin would allow a high phase down to
       about 29% of the period.
     - sign-off ``slack`` and ``make clock-generation-report`` at each grade,
       for a 50% duty cycle. The top's duty cycle is not checked here.
   * - G11
     - The functional gates are fed at the leaf level, so a gate's clock leads
       the registers that launch its enable by up to 96 ps. At 1.35 GHz the 176
       enables keep at least +146.2 ps of setup (``u_chunk_extractor/s3_keep``)
       and +140.6 ps of hold on release 2.1.1's database, and the decoder input
       gearbox stays ungated (G7).
     - low
     - None needed. Sign-off times every gate's enable in both rates (C4), and
       the worst setup of ``fdbb727b``, +81.9 ps in func_A at SS, bounds them.
     - sign-off ``slack``; ``make clock-generation-report`` at each grade,
       (release run: +193.1 ps setup at 1.35 GHz, +78.2 ps hold at FF)
   * - G12
     - In scan_shift the three reset ports start no hold or removal check, on
       the rule that the test program holds them still from the last capture
       through the whole shift. The scan shift simulation asserts the rule on
       its own stimulus, in which the ports are constant, so it shows that the
       assertion fires but says nothing of a real test program, and no pattern
       generator has been run (R6). The checks that the exception removes end
       at D pins that scan_en deselects in shift and at registers off the
       chains (reset synchronizers, ``flush_resetting``, clock generation). No
       chain flip-flop has an asynchronous pin, since the kit has no such scan
       cell.
     - low
     - None in the layout, since a reset edge in shift reaches no chain bit,
       only off-chain state that a later capture can read (R5). The rule stays
       a requirement on the test program in the integration notes, and the
       patterns' reset waveforms are checked against it when patterns are
       generated.
     - ``make check-scan``, and ``make check-selftest`` (``scan_reset_pulse``)
       for the project's bench. The patterns are covered by nothing yet.
   * - G13
     - The reset ports' max delay in scan_shift changed form twice. Bounded by
       5 ns without the tree's latency, the hand-off models were 198.6 to
       203.7 ps off the flat netlist at the three ports at SS. Counting the
       latency, trial E put them within 0.12 ps (5,622.98 against 5,623.10 ps),
       but with half the scan period the flow's timing had 24 ps left and drew
       repair. The bound is now the scan period with the latency, behind the
       tester's 4 ns input delay. The last comparison of the 1.125 GHz views
       that was read still failed by 203.7 ps, on views that predate the
       change. The functional bound, one core period (740.74 or 888.89 ps),
       keeps ``-ignore_clock_latency``.
     - low
     - Made in ``e0c00c2`` (the scan period with the latency), and the views
       now depend on the constraints' source (``f8d184b``), with the other
       grade's views made anew each time. In the release run's folder both
       grades' models come within 1.37 ps of the flat netlist.
     - ``make check-views`` at each grade; sign-off ``constrained``
       (``port_hold`` passes at both grades on ``fdbb727b``)
   * - G14
     - The tree repair limit (50 ps) and the skew limit (80 ps) judge different
       figures. The first bounds the tree stage's estimate of each clock after
       a round, and is a constant taken from trial layout C's estimate before
       repair (45.6 ps). The second bounds the routed skew per clock, mode and
       corner. A rebuilt tree whose own estimate starts near 50 ps can keep few
       rounds. Trial layout C3, with none, ended at +51.3 ps of setup against
       C2's +70.5 ps at the flow's timing. On ``fdbb727b`` the tree stage kept
       round 1 at 46.2 ps (44.5 before) and undid round 2 at 56.3 ps, and
       reported the pair of clk_core and clk_core_div2 at 107.8 ps, over
       ``-max_skew``, which is the divider's clock to output by design.
     - low
     - None needed for release 3.0, with routed skew at 36.4 ps worst in C2 and
       33.6 ps in sign-off of ``fdbb727b`` at both grades. For later layouts
       the limit is taken a few ps above the built trees' own estimate in the
       same run. The pair of clk_core and clk_core_div2 is judged by the timing
       of its paths (G10), not by skew.
     - ``make check-skew`` (80 ps, routed); the tree stage's log of kept and
       undone rounds; sign-off ``slack`` for the pair
   * - G15
     - The 1.125 GHz grade is signed off on a layout repaired only against the
       1.35 GHz constraints. Nothing is timed only at 1.125 GHz. The setup
       uncertainty grows by 4.4 ps where the period grows by 148.1 ps,
       half-cycle paths gain 74.1 ps, the crossing bounds (the faster period of
       each pair) and the reset ports' bound loosen to 888.89 ps, hold
       uncertainty stays 8 ps, scan_shift is the same at both grades, and no
       path is multicycle. No port budget follows clk_core, since every data
       port is timed against frl_rx_clk, dp_tx_clk, pix_clk, hclk or scan_clk.
       Sign-off of ``fdbb727b`` agrees. Hold is +28.9 ps at SS and +10.3 ps at
       FF at both grades, and the worst setup at 1.125 GHz, +224.5 ps on
       ``u_enable_b_sync``, is that path's +154.9 ps at 1.35 GHz plus 74.1 ps
       of half period less 4.4 ps of uncertainty. An earlier candidate's
       1.125 GHz run failed on one hold buffer's input slew (325.7 ps against
       320 ps in every mode at SS), which does not depend on the grade, and on
       a record that still held release 2.1.1's figures (setup +215.5 ps, 1,218
       excepted endpoints).
     - low
     - Made: the post-route stage repairs slew after hold (``e0c00c2``), and
       the release run recorded release 3.0's figures of both grades in
       ``runs/signoff.csv``.
     - sign-off of both configurations (``slack``, ``electrical``, ``record``),
       SIGNOFF PASS at both grades on ``fdbb727b``; the grade checks of ``make
       project-checks``
   * - G16
     - The implementation plan's "Timing budget" was derived at 889 ps. At
       740.7 ps the same allowances leave 553.5 ps before the 5% data-path
       derate and about 527 ps after it. The plan's worst path, the fill
       control's carry chain, spends 546.5 ps from the launching flip-flop's
       output to the capturing D pin, more than that, and still meets by
       +67.9 ps because its flip-flops (102.3 ps), skew (-1.7 ps) and clock
       derate take less than their allowances. The budget therefore does not
       show which paths fail first at 1.35 GHz.
     - low
     - Made: "Timing budget" gains a column at 1.35 GHz and says that the
       carry chain spends more than it and meets on smaller allowances, so the
       budget reads as a guide and the grade plan's path classes as the
       measure.
     - sign-off ``slack`` at each grade; placed timing within 5% of the period
       in every mode (R11)
   * - G17
     - The grade plan gives no power. Sign-off of ``fdbb727b`` gives 62.93 mW
       in func_A at SS on the workload run (SRAMs 48.79 mW, standard cells
       14.14 mW), against release 1.1's 93.54 mW, and 58.84 mW at 1.125 GHz. No
       power of func_B or scan_shift at 1.35 GHz was read, and the func_B
       target (standard cells 20% below release 1.1's 15.41 mW) was set with
       the core at 562.5 MHz, while the 1.35 GHz grade runs func_B's core at
       675 MHz. The SRAM figures rest on the same 3 mW allowance per SRAM at
       both grades.
     - low
     - Made. ``make power-grades`` measured every mode at both grades in the
       release run's folder (run record "Release 3.0, the 1.35 GHz grade"),
       and the func_B target is judged at 1.125 GHz, the grade at which it was
       set, with the 1.35 GHz figure given beside it.
     - sign-off ``power`` (func_A, each grade); ``make power-grades``
   * - G18
     - The decoder's capacity follows the core clock, and the faster core
       leaves the lane buffer emptier against the same PHY clocks. The plan
       gives neither.
     - low
     - None needed. The bench measures 6.8937 symbols a cycle with clk_core at
       0.74 ns, 74.45 Gbps against 48 Gbps (6.8862 and 61.98 Gbps at
       1.125 GHz), and every bench run passes at both grades in sign-off of
       ``fdbb727b``.
     - sign-off goal ``rs_capacity_gbps`` and ``bench`` at each grade

Review of release 2.1.1
-----------------------

Release 2.1.1 was read after its release run against the requirements and
its run record. Five findings came from that reading (W1 to W5), and
release 3.0 closes each by a run, a document or a picture.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Sign-off's own ``clock_skew_ns`` rose from 21.7 ps in 2.0 to 52.4 ps
       in 2.1, while ``make check-skew`` gave 33.7 ps, and neither the rise
       nor the difference was traced.
     - low
     - Traced. Sign-off's figure is the largest spread of clock latency over
       one clock's register clock pins in any mode and corner, each pin's
       latency the mean of its early and late arrival, with lockup latches at
       their falling edge and SRAM pins left out. The project's check takes
       the late arrival at register and SRAM clock pins of the functional
       modes alone. The widest spread is scan_clk's in scan_shift at SS, whose
       sinks span all five root muxes: 21.7 ps in 2.0, 52.4 ps in 2.1.1 and 19.7 ps in 3.0, each from a core-root register to a lockup latch of another root. The rise came with scan_clk
       reaching the root muxes 7.5 to 62.5 ps later in 2.1 than in 2.0.
     - ``make signoff-skew-pair`` on sign-off's own extraction; run record
       "Release 3.0, the 1.35 GHz grade", "Sign-off's clock skew"
   * - W2
     - ``frozen`` gave ``cells_removed`` 1 for 2.1.1, where the DEFs hold the
       same components in the same places.
     - low
     - Traced. The frozen check counts netlist instances with a signal pin
       connected. The ECO moved bit 0's gate from the tie-low net to the
       tie-high net and removed the tie-low's net, so
       ``u_ahb_regs/g_revision[0].u_strap/u_tie_low`` stayed placed with no
       connection, and the check counts it as removed.
     - run record "Release 3.0, the 1.35 GHz grade", "Removed cell of 2.1.1"
   * - W3
     - 2.1.1 changed 13 masks (M1 to M7, V1 to V6) for one bit and two
       registers.
     - low
     - The run record names what would shorten a later spin's list: a spare
       of each kind placed at the ECO points' own net ends, pre-drawn stubs up
       to the upper layers on the spares' pins, and drawn revision straps.
       The revision trial of 3.0 changes M1, V1 and M2 alone, and the drawn
       straps' trial changed M5 and V4 alone on a copy of 2.1's layout but
       did not survive the detailed route of 3.0's.
     - ``make eco-revision_3_0_1``, ``make strap-trial``; run record
       "Release 3.0, the 1.35 GHz grade", "Metal revision"
   * - W4
     - The scan_shift reset exception rests on the tester, and no document
       gave the tester the rule.
     - low
     - The integration notes ("Test") require the three reset ports to be
       held still from the last capture through the whole shift, and the scan
       shift simulation fails on a reset edge in shift.
     - ``make check-scan``; ``make check-selftest`` (``scan_reset_pulse``)
   * - W5
     - The README picture drew every layer at once, so the floorplan could
       not be read from it.
     - low
     - The README shows the SRAMs, the cells coloured by unit and the M8
       and M9 straps (``make floorplan-image``). The routed picture stays in
       ``doc/images/routed.png``.
     - the README
