Surviving control mutant of the lane buffer
===========================================

One control mutant survives sign-off's mutant run: the term
``arrivals[10:5] != block`` of ``ready_next`` held at 1 in the lane buffer's
read side (``lane_buffer_read.sv:73``, mutant 108). ``ready_next`` is read
only in the cycle after a block ends, when the next block must be complete
before it is read. The two forms differ only where a block ends with its own
index still unfinished in the synchronized write count, which the read side
should never see outside a flush.

Check
-----

``make formal-lane-buffer`` (``tests/formal/lane_buffer.sby``) asserts exactly
that on the lane buffer with the reset synchronizers and neighbour reset
flags of ``clock_control`` in function mode. Both clocks and the four inputs
are free, a clock may stop for any time, the SRAM read data are free and
every register starts at 0. It ran on commit ``8528c50``.

.. code-block:: text

   summary: engine_0 (abc pdr) returned FAIL
   summary:   failed assertion lane_buffer_formal._witness_.check_340 at lane_buffer_formal.sv:79.13-79.41 step 368
   DONE (FAIL, rc=2)

In the counterexample two core reset pulses during the first flush make the
FRL side raise its acknowledge twice. With ``clk_core`` stopped, the second
acknowledge stays in the core side's synchronizer, and the next flush
request completes on it within three core cycles. The core side leaves its
flush while the FRL side, whose clock then stops, flushes later and clears
its write count. The read side sees the count fall from 32 to 0 while it reads
block 0, and at the end of the block the mutant starts block 1 where the
design waits.

The inputs of this trace were replayed in the simulator on the RTL with and
without the mutant, and extended by 400 steps with both clocks running.

.. list-table::
   :header-rows: 1

   * - Steps
     - Read side
     - ``ram_read``, design
     - ``ram_read``, mutant
   * - 732 to 734
     - block 1, write count 0, no flush
     - 0000
     - 0001

The two read sides differ in 407 of the 1,139 steps. The mutant is therefore not
equivalent, and the argument that the term is used only after the write count
has passed the block does not hold for this sequence.

Equivalence tool
----------------

The RTL harness was given to the equivalence tool as golden, with the mutant
synthesized as candidate, from reset, with registers left unpaired and both
clocks listed.
It answered NOT-EQUIVALENT in 32 s, but the register values of its trace do
not follow the RTL (``block_plus_one`` falls from 1 to 0 with no read), and its
inputs replayed on the RTL gave no difference. The formal check above stands
in for it.

Open
----

The mutant stays a survivor. A bench phase that catches it would have to
bring the read side to this state, in which the design itself reads on after
the FRL side has emptied the buffer, so the design would not pass it either.
Whether that state can arise with the clocks of the chip (``clk_core`` is
gated only at rate switches, and the FRL clock comes from the PHY) is not
decided: with a ``clk_core`` edge required between any two FRL clock edges, an
earlier form of the check (the block end alone) had no answer after 20
minutes. The flush handshake's behaviour
after reset pulses during a flush needs a decision of its own, and the RTL is
unchanged here.

Release 1.1
-----------

The function sign-off of the release 1.1 copy (``signoff run
signoff/cyllene_pcon_1_1.toml --only lock,design,bench,coverage,mutants``,
with the bench's two flush runs) still reports mutant 108 as the control
survivor (19 of 20), with one more survivor among all modules (29 of 30):
bit 0 of ``state_next`` stuck at 0 in the release step of the interleave
buffer's flush_leader, a line that the patch added. Both stay listed. The
flush runs of design.json drive only ports and check the delivered data, and
the state in which the term matters needs a flush that the design itself
answers wrongly, which release 1.1 is meant to prevent.

With the redesigned handshake of sign-off run 9 the same function sign-off
catches 30 of 30 mutants and 19 of 20 in control. Mutant 108 is the only
survivor, and the leader's release step no longer has the surviving term.

In the draw of sign-off run 10 (commit ``1fd2b89``) the same term is mutant
109. That run catches 30 of 30 mutants and 18 of 20 in control, the other
control survivor being mutant 99, which never sets the DP leader's request
phase (run record "Release 1.1 runs").

Proof on release 1.1
--------------------

The check's property is the condition under which the mutant differs: a
block that ends with its own index unfinished while the read side is out of
flush. On the patched copy of release 1.1, ``make formal-lane-buffer`` now
proves that this state is unreachable, for any resets and clock stops of the
lane buffer with its reset synchronizers, with the FRL side writing whole
blocks only when ``lb_room`` shows space (run record "Release 1.1 runs",
Formal checks of the two buffers). Under those conditions the term held at 1
never changes a read, so on release 1.1 mutant 109 is equivalent to the
design in function mode, as long as the FRL side keeps to that write rule,
which the check assumes of ``frl_rx`` and does not prove. It stays listed as
a survivor for that reason. On release 1.0 the same check fails, and the
mutant there is not equivalent (above).
