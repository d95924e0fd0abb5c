Crossing flush after core reset pulses in rate B
================================================

The formal counterexample of the run record "Surviving control mutant of the
lane buffer" (two core reset pulses during a flush, a stale ``flush_ack`` in
the leader's synchronizer) used free clocks, with clk_core stopped for about
600 ns while ``core_rst_n`` was high. This run asks whether the block's own
clocking can produce the same kind of failure. The bench drives only ports:
clk_core keeps running, and in rate B gate B stops the core root at each pulse
as the block does it. The FRL or DP PHY clock is stopped in some variants, as
``test_stopped_clock`` does, but never while that domain's own reset is low.
The RTL is release 1.0, unchanged. Bench commits ``453ba2d`` and ``03ca725``.

Phases and checks
-----------------

``+test=flush_core_resets`` (the lane buffer; the FRL side follows) and
``+test=flush_core_resets_dp`` (the interleave buffer; the DP side follows)
bring up rate B with serial traffic. Each phase then starts a flush with a
core reset, with the neighbour's reset, or with the first pulse itself, waits
for a point of that crossing's handshake (``req`` or ``ack`` rising, ``ack``
falling, or the leader in RELEASE), waits an offset, and pulses
``core_rst_n`` twice (``width1``, ``gap``, ``width2``). After that it applies
ALLOC again and needs 256 chunk words. Each run simulates about 12 to 16 us
and takes 0.2 to 0.5 s. ``tb/flush_monitor.sv`` runs in every bench run,
the ten older ones included, and checks:

(a) Chunks arrive once and in order. This is the existing scoreboard, with
    its resync rule after a flush.

(b) A copy of the other side's count never steps back at an edge where its
    own side is not cleared before or after the edge. The "after" case is
    there by design: a neighbour reset's cleared count and its reset flag
    reach the leader through synchronizers of the same depth, so they can
    arrive at the same edge. The copies checked are ``u_read.arrivals`` and
    ``u_write.read_count`` for the lane buffer, and ``u_read.write_count_q``
    and ``u_write.read_count_q`` for the interleave buffer.

(c) No buffer access comes more than 3 edges of the accessing side's clock
    after the other side entered flush. The 3 edges are two synchronizer
    stages and the register that acts on them. The leader counts as in flush
    while its synchronized reset is low or its state is REQUEST. In RELEASE
    the follower may already move data, since the follower resumes first.
    The follower counts as in flush while its ``flushing`` output is high.
    The accesses checked are FRL writes and core reads of the lane buffer,
    and core writes and DP reads of the interleave buffer.

(d) A leader completes a request only on an acknowledge that answers it. The
    monitor takes the leader's REQUEST to RELEASE step from the leader's own
    next state, and times each acknowledge by the request sample that the
    follower acted on when it raised it, two follower edges before. The step
    fails when that sample was taken before the request last changed (its
    rise, or with the 1.1 patch also a change of its phase).

``make bench-flush-sweep`` draws every parameter from ``+seed=N``, with
widths from 0.1 to 90 ns, gaps from 0.1 to 120 ns, offsets from 0 to 30 ns,
and in 40 % of the seeds a stop of the follower's PHY clock lasting 10 to
600 ns. It writes ``build/bench_flush_sweep/sweep.tsv``. ``+fault=NAME``
injects bench-only faults through ``force``.

Results
-------

The frozen RTL is release 1.0. The 1.1 RTL is the frozen RTL with the patch
``eco/flush_handshake.patch`` applied to a copy, which also connects the
phase bits to check (d). Both rows of the sweep use seeds 1 to 650 of each
phase.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0
     - Release 1.1
   * - ``make bench``, the ten older runs
     - 10 of 10 pass
     - 10 of 10 pass
   * - ``make bench``, the three flush runs of design.json
     - 1 passes, 2 fail
     - 3 of 3 pass
   * - ``make bench-flush-sweep``, 1,300 variants
     - 90 fail: 34 lane-buffer and 66 interleave-buffer completions on an
       acknowledge raised from a request sample older than the request (d),
       and 26 core writes more than 3 edges into the DP side's flush (c)
     - 0 fail
   * - (a) and (b) in the sweep
     - no failure
     - no failure

No variant loses or repeats data on 1.0. The failures are in the handshake
itself: a request completes on an acknowledge that answers an older request,
or the core side resumes while the other side is still in flush. Most failing
variants have a gap of 10 to 25 ns and a second pulse shorter than 3.5 ns, so
that the core root restarts between the pulses and again within about 7 ns.
Twelve of the 26 (c) failures stop the DP clock, but stops are not needed:
seed 127 below has none.

A leader that waits two edges after the request rises but has no phase
(the first form of the 1.1 rule) still fails: at seed 357 of
``flush_core_resets_dp`` the DP side raises ``ack`` at 3929 ns from a
request sample of 3921 ns, the leader's new request rose at 3927.2 ns, and
the leader completes on it at 3934.3 ns (d), then resumes on the following
dip of ``ack`` while the DP side is in flush (c). That form failed 14 of the
1,300 variants.

Three runs are registered in design.json:

* ``+test=flush_core_resets +starter=core +trigger=ack +starter_width=0.712
  +offset=1.295 +width1=1.427 +gap=25.749 +width2=4.839 +lead=104.526``
  passes on both releases.
* ``+test=flush_core_resets +starter=none +trigger=start +offset=24.718
  +width1=1.475 +gap=12.453 +width2=0.426 +lead=227.756`` (sweep seed 127)
  fails on 1.0 and passes on 1.1. It stays listed on 1.0 as a failing run.
* ``+test=flush_core_resets_dp +starter=none +trigger=start +offset=11.210
  +width1=25.209 +gap=20.005 +width2=2.383 +lead=385.591`` (sweep seed 15)
  fails on 1.0 in the same way and passes on 1.1.

The failing sequence, seed 127
------------------------------

Ports: rate B, with frl_rx_clk at 5.988 ns, dp_tx_clk at 4.0 ns and clk_core
running at 0.889 ns throughout. Traffic is running and no flush is under
way. ``core_rst_n`` falls at 3912.474 ns and rises at 3913.949 ns, then falls
at 3926.402 ns and rises at 3926.828 ns. No other port moves. The trace
(``+flush_trace``) for the interleave buffer:

* Pulse 1 closes gate B. The DP side sees the flag at 3917 ns and sets
  ``need`` at 3921 ns. The root restarts at 3922.7 ns. The leader gets two
  reset edges, then leaves reset at 3925.4 ns in REQUEST with ``req`` high.
* Pulse 2 closes gate B again. The DP side's flag of pulse 1 clears for one
  cycle (3929 to 3933 ns) before pulse 2's flag arrives. In that window
  ``need`` clears (3933 ns), ``ack`` rises (3937 ns) and ``need`` is set
  again. The leader restarts, leaves reset at 3936.1 ns and completes at
  3941.4 ns on the acknowledge sampled at 3937.8 ns, which is stale.
* The leader resumes at 3944.9 ns, sees ``need``, and requests again at
  3946.7 ns. At 3949 ns the DP side raises ``ack`` again, but from a
  ``req_seen`` that still shows the old request (sampled at 3941.0 ns,
  before ``req`` fell at 3941.4 ns). The leader takes that ``ack`` from its
  sample at 3950.3 ns, two root edges after ``req`` rose, and moves to
  RELEASE at 3953.8 ns.
* ``ack`` falls for one DP cycle at 3953 ns, when ``req_seen`` dips between
  the two requests. It rises again at 3957 ns to answer the new request.
  The leader samples the dip and resumes at 3957.4 ns, while the DP side
  stays in flush until 3965 ns. The core side writes the interleave buffer
  during that time. Check (c) fails at 3964.5 ns.

Data are not lost in this sequence. The DP side's ``flushing`` (``need``,
``ack`` or ``req_seen``) is high without a break from 3921 ns to 3965 ns. So
its pointers and its copy of the write count are zero when the core side
resumes, and it then picks up the write count from zero. The scoreboard, the
MTP checks and (b) all pass. What fails is the order of step 4 of the
handshake: the core side resumes on an ``ack`` low that comes before the
follower's answer to the current request.

With the patch the DP side's acknowledge at 3949 ns returns the old phase,
so the leader keeps its request until the DP side returns the new phase, and
it does not resume before the DP side has left its flush.

Why the formal trace does not occur with the block's clocks
----------------------------------------------------------

The RTL, together with the sweep, shows why the lane buffer's formal trace
does not come back:

* The core root stops only from the fall of ``core_rst_n`` until shortly
  after its rise. It restarted 8.8 ns after a 1.475 ns pulse and 6.6 ns
  after a 0.426 ns pulse. The path is the divider-hold sync (2 clk_core
  edges), the hand-over ``reset_sync`` (2 clk_core_div2 edges), the enable-A
  sync (2 falling edges), and then ``enable_b``. The formal model's 600 ns
  stop with ``core_rst_n`` high cannot happen.
* After a restart, ``reset_sync`` holds the leader in reset for the first two
  root edges, and ``u_handshake_sync`` keeps clocking through them. The
  first ``ack_seen`` that the leader acts on is therefore the sample taken
  at the first root edge after the restart. No value from before the stop
  survives. Staleness can only come from the follower, whose ``ack`` can
  rest on a request sample older than the request. That is the lane-buffer
  failure of (d) in 34 variants, in each of which the FRL side stayed in
  flush without a break, so nothing was written or read.
* The FRL side cannot write while it sees a core reset.
  ``lb_open = !flushing && !frl_sees_core_reset``, and ``frl_rx_pack`` also
  masks writes with the flag. The flag rises two FRL edges after the fall
  and ``need`` is set at the third. ``need`` clears only once ``req`` is
  seen high, and ``ack`` follows ``req_seen``. So after any pulse the FRL
  side writes only after it has answered a request that it saw after that
  pulse. A block takes 64 FRL cycles (383 ns) to write, far longer than any
  gap between the follower's flush intervals in these sequences.
* The lane-buffer write count is zero while the FRL side is in flush. A
  leader that resumes early therefore reads nothing. For ``arrivals`` to
  fall, the FRL side would need a second flush after writing, which the
  leader does not see. On the chip that flush can come only from a request
  pulse caught late, and in the formal trace that took the stopped core
  clock.

So no variant makes the read side see its write count fall, and the 1.0
lane-buffer hazard was not reproduced. The search covered the widths, gaps,
offsets, handshake points and PHY clock stops above, in steps of 1 ps, at
one clock ratio: the func_B periods, with the bench's phases of each clock.
It did not cover other PHY clock periods, metastable synchronizer samples,
or more than two pulses.

The checks fail on broken input
-------------------------------

Each fault runs the default phase with ``+fault=NAME``. The fault is forced
1.5 us after the restart and nothing is committed to the design.

.. list-table::
   :header-rows: 1

   * - Fault
     - Checks that failed
   * - ``lb_arrivals``: ``arrivals`` one lower for a core cycle
     - (b) core copy of the lane-buffer write count
   * - ``lb_read_count``: FRL copy one lower for an FRL cycle
     - (b) FRL copy of the lane-buffer read count
   * - ``ib_write_count``: the write count sent to the DP side two back
     - (b) DP copy of the interleave-buffer write count
   * - ``ib_read_count``: core copy one lower for a core cycle
     - (b) core copy of the interleave-buffer read count
   * - ``lb_write``: FRL side blind to a core reset and the request
     - (c) FRL writes up to N edges into the core side's flush; (b); no
       traffic afterwards
   * - ``lb_read``: FRL side flushes for 300 ns without telling the core
     - (c) core reads in the FRL side's flush; (b); (a) words that are
       neither source nor chunk start
   * - ``ib_read``: DP side blind to a core reset and the request
     - (c) DP reads in the core side's flush; (b); no traffic afterwards
   * - ``lb_stale_ack`` and ``ib_stale_ack``: the leader sees a ``need``
       and an ``ack`` that do not exist
     - (b) the follower's copy steps back. For the interleave buffer, also
       MTP sequence errors and no traffic afterwards
   * - ``ib_write``: DP side ``need`` forced, core side blind to it
     - (b) only: the cleared read count leaves no room, so the core side
       stops writing. The core-write rule of (c) is shown failing by the 26
       variants of the sweep on the 1.0 RTL

   * - a leader with the two-edge wait and no phase
     - (d) and (c) at seed 357, and 14 of the 1,300 sweep variants

``make bench`` on the frozen RTL gives 11 passed and 2 failed, the two listed
runs. On the 1.1 copy it gives 13 passed.
