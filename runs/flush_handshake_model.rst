Flush handshake redesign
========================

The design review of release 1.1's first candidate left two medium findings
open (design review, "Flush handshake, release 1.1", F5 and F6). In that
candidate the leader took its request phase from the follower's echo at each
core reset and at each renewal, and the follower set its echo to 0 in reset.
After an FRL or DP reset and core resets the one-bit phase could come round
to an earlier request's value, so a request completed on the acknowledge of
the request two before it, and a four-state start with a late PHY clock left
both phases unknown.

Each candidate below was run in the review's model of the handshake alone
(both modules, reset synchronizers and flags, a start of 20 solver steps in
reset with both clocks running). The answer check holds a ghost epoch beside
each request; the data checks are those of the model's first use. Bounded
runs used depths of 80 (free clocks), 100 (clk_core stopping only in a core
reset, the far clock at most half as fast and free to stop) and 177 for the
liveness check, which stops resets at step 100 and expects both sides out of
flush at step 175.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Rule tried
     - Result
   * - First candidate (run 8)
     - answer fails at step 55 (realistic clocks) and 48 (only FRL or DP
       resets); late PHY clock leaves the phases unknown
   * - Phase owned by the leader, inverted on each renewal, set to 0 by
       every core reset; a low acknowledge sample needed before completion
     - answer fails at step 50 (free) and 52 (realistic): the reset took the
       phase back to a value that older samples in the follower's
       synchronizer still carried. Without a renewal when the first sample
       is already high, the liveness check also failed (a stale high
       acknowledge was never lowered)
   * - Phase kept through every reset, no power-up value
     - answer, realistic, FRL or DP only, core only and liveness pass, but
       the phase has no reset at all, so four-state simulation stays unknown
   * - As above, with the phase set to 0 after six clk_core edges of both
       sides in reset
     - answer fails at step 50, realistic at 64, and at 67 with the far
       clock never stopping: during its own reset the follower's echo still
       came from pre-reset samples, and the leader inverted its phase on it
   * - Echo frozen during the follower's reset, the follower's reset shown
       as ack and need together
     - answer fails at step 72 and realistic at 91: in the edge between
       need rising and ack rising the stale echo showed with need high
   * - A level of its own for the follower's reset (``flush_resetting``),
       plus a wait after the power-up value until the follower showed a
       reset
     - liveness fails at step 175: with clk_core stopped through the
       follower's whole reset the leader never saw it and waited forever
   * - ``flush_resetting`` without that wait (the patch)
     - every bounded run passes; proved by induction below

The patch's rule is in the specification, "Crossing flush". The follower
changes ``flush_resetting`` alone on the first edge of its reset and on the
last edge out of it, reloads ``flush_ack_phase`` from a post-reset sample in
between, and changes ``flush_ack_phase`` only while ``flush_ack`` is low. The
leader keeps its phase through a core reset, inverts it only on a counting
echo of the current phase or for a new request after a completion, ignores
the echo while it sees ``flush_resetting``, and needs a low sample before the
one it accepts.

Proofs
------

``make formal-handshake`` holds the patched RTL itself (not the review's
copies) with the same environment. Each task ran at one thread on the
previous patch, whose setting needed both sides in reset (commit a9fada6):

.. list-table::
   :header-rows: 1

   * - Task
     - Engine
     - Result
   * - data: the core side leaves flush only after the far side was in
       flush during it, resumes only with the far side out of flush, in
       reset or asking again, and the far side enters flush while the core
       side runs only with need raised
     - abc pdr
     - proved in under 1 s
   * - answer: the data checks, and a request completes only on an
       acknowledge raised from a sample of that request
     - abc pdr
     - proved in 43 s
   * - live
     - bmc, depth 177
     - pass in 9 s
   * - cover: a completion after a flush began, and one during a far-side
       reset
     - bmc cover
     - both reached, in 9 s

Each was seen to fail. The answer proof fails on the review's model of the
first candidate (step 53), and on three mutants of the new leader: without
the low sample (step 78), with the echo used during the follower's reset
(step 62), and with the phase set to 0 by every core reset (step 64). The
data proof fails on a leader that completes without an acknowledge
(step 66), and, with the resume check, on one that leaves step 4 without
waiting for the acknowledge to fall.

The data and answer proofs also assert the far side's rule that
``flush_ack`` and ``flush_ack_phase`` never change at one edge. Before that
assertion no proof failed on a follower that raises ``flush_ack`` without
waiting for its phase to match the request's. With it, the data and answer
proofs fail on that follower at steps 57 and 58, and at 98 and 54 with late
bits (a working copy of the 1.1 copy with that change). On the 1.1 copy
``make -k -j 7 formal-handshake formal-handshake-late`` passed every task in
112 s at commit ``1a26ced`` (data 24 s, answer 56 s, late data 35 s, late
answer 110 s).

With each synchronizer bit and each reset release free to resolve one cycle
late (``make formal-handshake-late``, with at least two clk_core edges
between far edges outside a core reset), the data and answer runs of the
previous patch failed on the resume check that the second review added
(steps 93 and 88 in one run; the trace lengths of the induction engine
differ between runs). This was finding F9 of the design review: the power-up
setting of the phase, taken after six edges with both sides in reset, acted
on a stale echo while the far clock was stopped. With the setting removed
from the leader both runs passed. A setting that acted only while the leader
saw ``flush_resetting`` high, in its own reset or before its first completion
after it, failed the resume check even with ideal bits (step 56). The
liveness run passes only with its window moved from step 175 to step 230,
since a late bit can cost the leader one more renewal.

Setting tied to the follower's reset
------------------------------------

Each setting below was run in both models, with the data and answer proofs
and the liveness run. The resume check is the one that fails.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Setting of ``flush_req_phase`` to 0
     - Result
   * - Whenever ``flush_resetting`` and ``flush_ack_phase`` are seen high,
       with the follower showing ``flush_ack_phase`` high in reset
     - data fails at step 116 and answer at 57 with ideal bits, and at 68
       and 70 with late bits. The leader still saw ``flush_resetting`` high
       after the follower had left reset and reloaded ``flush_ack_phase``
       from a sample older than the leader's last inversion, and set the
       phase back to that value
   * - At the sixth edge of a run with ``flush_resetting`` seen high
     - data fails at step 95 and answer at 107 (ideal), 135 and 97 (late),
       in the same way
   * - Whenever the flag of the other side's reset port and
       ``flush_resetting`` are both seen high
     - data fails at step 65 and answer at 92 (ideal), 99 and 68 (late)
   * - At the sixth edge of a run with the flag and ``flush_resetting``
       both seen high, and the core side in reset
     - every run passes
   * - At the sixth edge of a run with the flag and ``flush_resetting``
       both seen high (the patch)
     - every run passes; also without restarting the sample age at the
       setting, which the patch does so that the age counts from every
       phase change

The patch's setting does not need the core reset, so a reset of the FRL or
DP side alone, held with its clock running, gives the phase a value as well.
With the patch every task of both models passes at one thread (run on
2026-12-23):

.. list-table::
   :header-rows: 1

   * - Task
     - Ideal bits
     - Late bits
   * - data (abc pdr)
     - proved in 25 s
     - proved in 21 s
   * - answer (abc pdr)
     - proved in 39 s
     - proved in 54 s
   * - live (bmc)
     - pass, depth 177, 5 s
     - pass, depth 232, 11 s
   * - cover (bmc)
     - both reached, 11 s
     - not run

What the model leaves out: the data paths themselves (the lane buffer's and
interleave buffer's own formal checks cover them and did not decide), starts
other than 20 steps of both sides in reset with both clocks running (but see
the stopped-clock start below), and
any clock relation but free or the realistic one above.

RTL runs
--------

On the patched copy the probe build's three listed flush variants pass and
the 1,300-variant sweep has no failure and no stale-acknowledge completion
(``make FLUSH_RELEASE=1.1 bench-flush bench-flush-sweep``). ``make
check-flush-start`` passes on the patch and fails on the first candidate,
with both crossings in flush and their phases unknown. Since the setting
needs the follower's reset under way, the patch passes it only through the
bench's later FRL and DP reset pulses. ``make check-flush-start-early``
judges the same start at the power-up register reads: it fails on the patch
with both crossings in flush and the phases unknown, and passes on the
previous setting (design review, F13). ``make check-flush-start-held`` adds
FRL and DP resets of one cycle of their own clock plus ten core root cycles
after the clocks start, and passes. It fails on a copy whose DP leader never
sets its phase, and a probe with resets of 3 ns (FRL) and 2 ns (DP) left the
interleave buffer's phases unknown.

Stopped-clock start
-------------------

Every task above starts with 20 solver steps of both resets with both clocks
running, so no proof reached the start of design review finding F13, in which
the FRL or DP reset is released before its clock has run. ``make
formal-handshake-start`` runs the same model from such a start
(``STOPPED_START`` in the harness). Both resets are asserted at the first
step. The far reset is held over ten clk_core edges, the specification's ten
core root cycles in rate A, and the far clock makes no edge until that reset
has been released. It may start at any later step or never. The core clock
and the core reset are free from the first step, so the core side can also
release its reset with its clock stopped. After the far release everything is
free, as in the other tasks, and the checks start there. The data, answer and
liveness tasks run with ideal and with late bits, with the windows of the
tasks above (175 and 230).

Two properties are added for the start:

* The core side neither completes a request nor resumes before the far side
  has made two edges out of its power-up reset (``start_completion`` and
  ``start_resume``, in the data, answer and known proofs).
* The phases are known (the ``known`` task). In two states a register without
  reset still holds some value, so release 2.1's start completes, and its
  liveness run passes at this start as well. The phase is unknown only in
  four-state simulation, where ``make check-flush-start-early`` judges it.
  The formal counterpart is a second pair of the same modules on the same
  clocks and resets, from a power-up state of its own. From the far release
  on, both pairs must show the same ``flush_req_phase``, ``flush_req`` and
  core flush level. Once the far side has made two edges out of its reset,
  they must also show the same ``flush_ack_phase``, ``flush_ack``,
  ``flush_need`` and far flush level. PDR proves this without a bound, and
  a value that only the power-up state decides shows as a disagreement.

Each configuration ran at ``make -k -j 4`` on the working tree of commit
``a7b23a7`` with this change, on 2026-12-24. "Patch" is release 2.1's RTL
with the follower's ``resetting`` set by its reset at once (the F13 change of
release 2.1.1). Times are each job's own, with up to four jobs side by side:

.. list-table::
   :header-rows: 1

   * - Task (``formal-handshake-start-``)
     - Release 2.1
     - Patch
   * - data (abc pdr)
     - proved, 22 s
     - proved, 10 s
   * - answer (abc pdr)
     - proved, 65 s
     - proved, 90 s
   * - known (abc pdr)
     - fails at step 22 on ``known_req_phase``, 1 s
     - proved, 123 s
   * - live (bmc, depth 177)
     - pass, 8 s
     - pass, 9 s
   * - cover (bmc)
     - all three reached (steps 47, 48 and 65), 45 s
     - all three reached (steps 55, 56 and 73), 99 s
   * - late_data (abc pdr)
     - proved, 45 s
     - proved, 22 s
   * - late_answer (abc pdr)
     - proved, 136 s
     - proved, 35 s
   * - late_live (bmc, depth 232)
     - pass, 12 s
     - pass, 14 s
   * - whole target
     - 160 s
     - 124 s

The third cover is new, and it shows both sides out of flush after this
start. On release 2.1 the known proof fails as follows::

  summary:   failed assertion flush_handshake_formal.known_req_phase at flush_handshake_formal.sv:280.7-280.60 step 22

In the trace the core reset is released at step 1, before the first clk_core
edge at step 2. The far reset is released at step 21, after ten clk_core
edges, and the far clock never toggles. ``resetting`` is 0 in both pairs
throughout, the leader sees ``resetting`` low from step 2 on, and the
setting of the phase never fires in either pair. At step 22
``flush_req_phase`` is 0 in one pair and 1 in the other, each pair's
power-up value. ``make formal-handshake-start-selftest`` runs the known task
on the RTL of ``rtl/`` and passes only if it fails on ``known_req_phase``,
so it passes on release 2.1's RTL. On the patched copy it fails with
``FAIL selftest: formal_handshake_start_known passed``.

Three probes were run by hand on the patched copy. The known proof fails
with the far reset held over seven clk_core edges (step 16) and passes with
eight (63 s), since the setting takes eight. The liveness run fails with its
window at step 150 or 160 and passes at 170. A leader that takes the echo
while ``resetting`` is seen and needs no low sample fails
``start_completion`` in the data task at step 38.

With this change both existing targets still pass on both copies, every
one of their seven tasks (``make -k -j 4 formal-handshake
formal-handshake-late``). The whole run took 114 s on release 2.1 and 56 s on the patch,
against 81 s on release 2.1 with the harness before the change. ``make
formal-handshake-start-patched`` and the other two targets also pass on
release 2.1.1's RTL copy, which carries the metal revision too (164 s).

What this case does not cover:

* A far clock that makes edges during the hold and then stops before the
  release. With that assumption removed, on a copy of the harness, the
  patch fails the known proof at step 28 on ``known_far``. The far clock
  made one edge at step 2, before the leader's phase was set, and stopped
  until the release. The follower's request synchronizer took each
  leader's power-up phase at that edge, and at the last edge in reset
  (step 24) ``need_phase`` was loaded from it, 0 in one pair and 1 in the
  other. The early edge had also used up a stage of the far side's flag of
  the core reset, so the flag had fallen before the first edge at which it
  reloads ``need_phase``. At step 28 ``flush_need`` cleared in one pair and
  stayed high in the other, and the leader answers a ``flush_need`` with a
  further renewal, so the two leaders can end with different phases.
  Release 2.1 fails the same probe on ``known_req_phase`` at step 22. A
  four-state simulation of the two modules alone, outside the project's
  benches, shows the same start. With the core reset released at 1 ns, one
  far edge at 1.5 ns, the far reset released at 12 ns and the far clock
  (3 ns) running from 20 ns, the patch is still in flush at 300 ns with
  ``flush_need`` high and ``need_phase`` unknown. Without the early edge it
  is out of flush with known phases, and release 2.1 fails both starts.
  The specification's hold, which no longer asks for the far clock to run,
  does not rule this start out.
* Rate B, in which the ten cycles of the hold are core root cycles at half
  the clk_core rate. The model counts clk_core edges.
* The known proof with late bits, since each pair resolves its own bits and
  the pairs may then differ without any power-up value deciding.
* Four-state values themselves. The known proof shows that no power-up
  value decides the levels, but it does not model how the simulator treats
  an unknown value in a condition.
