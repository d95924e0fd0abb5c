Cyllene-PCON specification
==========================

Cyllene-PCON (top module ``cyllene_pcon``) receives a DSC-compressed video
stream on four HDMI FRL lanes, corrects it with one shared Reed-Solomon
decoder, holds the DSC chunks in a buffer that models the sink's decoder
buffer, and sends them in the allocated slots of DisplayPort 128b/132b MTPs on
four UHBR lanes. It is one flat block in ASAP7 with twelve SRAMs. Its core
clock runs at 1.35 GHz or 1.125 GHz by speed grade in rate A, and at half that
in rate B.

This document defines the function, the data formats and the clocking. The
ports and registers are defined in the interface document, and the physical
plan in the implementation document.

Data flow
---------

Data enters at the west edge and leaves at the east edge. Every unit below is
one or more modules whose names start with the unit name.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``frl_rx``
     - frl_rx_clk
     - Character alignment per lane, block alignment, lane deskew, character
       decode, and writes or drops of whole blocks into the lane buffers
   * - ``lane_buffer``
     - frl_rx_clk to clk_core
     - Four two-port 128 x 64 SRAMs written in lockstep, Gray-coded pointers,
       and the read sequencer that feeds the decoder lane by lane
   * - ``rs_decoder``
     - clk_core
     - RS(255,251) decoder: syndromes, riBM key-equation solver, Chien search,
       Forney, and the flip-flop delay line that holds the block
   * - ``chunk_extractor``
     - clk_core
     - Transport packet parser that moves chunk payload into the chunk FIFO
   * - ``chunk_fifo``
     - clk_core
     - Four single-port 256 x 64 SRAM banks, interleaved by word address
   * - ``fill_control``
     - clk_core
     - Decoder-buffer fullness and the stuffing count of each MTP
   * - ``mtp_packer``
     - clk_core
     - MTP assembly, one slot per cycle, into the interleave buffers
   * - ``dp_tx``
     - clk_core to dp_tx_clk
     - Four two-port 64 x 64 SRAMs, 128b/132b framing, scrambler,
       RS(198,194) encoders, lane output
   * - ``bypass_pipe``
     - pix_clk
     - The pixel path's 161-bit bus, two register stages
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave and register file
   * - ``clock_control``
     - all
     - Divider, glitch-free rate mux, scan clock muxes, reset synchronizers

The size parameter ``RS_SYMBOLS_PER_CYCLE`` (P) of ``cyllene_pcon`` sets how
many code symbols the decoder takes per clk_core cycle. It may be 6, 7 or 8,
since a lane buffer read port gives 8 bytes a cycle and a larger P would have
nothing to feed it. It is 7 in this design: of the three values, 7 gives the
placed cell count nearest to the planned 50,000.

Rates and throughput
--------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rate A
     - Rate B
   * - core clock, 1.35 GHz grade
     - 1.35 GHz
     - 675 MHz
   * - core clock, 1.125 GHz grade
     - 1.125 GHz
     - 562.5 MHz
   * - frl_rx_clk, FRL line rate per lane
     - 333 MHz, 12 Gbps
     - 167 MHz, 6 Gbps
   * - dp_tx_clk, DP line rate per lane
     - 500 MHz, 20 Gbps
     - 250 MHz, 10 Gbps
   * - FRL payload, four lanes (16/18 of the line rate)
     - 5.33 byte/ns
     - 2.67 byte/ns
   * - decoder capacity at P = 7 (255 symbols in 37 cycles), 1.35 GHz
       grade
     - 9.30 byte/ns
     - 4.65 byte/ns
   * - decoder capacity at P = 7, 1.125 GHz grade
     - 7.75 byte/ns
     - 3.88 byte/ns
   * - DP payload, four lanes (3,760 of 3,960 bits)
     - 9.49 byte/ns
     - 4.75 byte/ns

A stream can be carried with all three clocks at the frequencies of one
column, and also with clk_core in rate A while frl_rx_clk and dp_tx_clk run at
their rate-B frequencies, since a faster core does no harm. The other mix, a
rate-B core with rate-A links, occurs only during a rate change, with the
source stopped.

A block of 256 bytes takes ``ceil(256 / P)`` decoder cycles, so the decoder
sustains ``255 / ceil(256 / P)`` code symbols per cycle: 5.93 at P = 6, 6.89
at P = 7 and 7.97 at P = 8. One symbol per cycle carries 10.8 Gbps at the
1.35 GHz grade and 9.0 Gbps at the 1.125 GHz grade, which gives 64.0, 74.4
and 86.1 Gbps at 1.35 GHz and 53.4, 62.0 and 71.7 Gbps at 1.125 GHz. Every
case is above the FRL line rate of 4 x 12 Gbps. In rate B the core clock and
the FRL line rate are both halved, so the margin is the same. The decoder
capacity goal of each grade is the symbols per cycle that the testbench
measures, times 10.8 or 9.0 Gbps, and it must reach 48 Gbps.

FRL receive
-----------

Lane format
~~~~~~~~~~~

Lane n arrives on ``frl_rx_data[36n+35:36n]``, 36 bits per frl_rx_clk cycle in
which ``frl_rx_valid`` is high. Bit 0 of a word is first in time. The words
carry a continuous stream of 18-bit characters whose boundaries may lie at any
bit offset of the word, and the four lanes may be skewed by up to 8 cycles
against each other.

A character has a 2-bit header in bits [1:0] (first in time) and a 16-bit
payload in bits [17:2]. Header value 1 marks a control character and value 2 a
data character. Values 0 and 3 are invalid. The payload carries two bytes: the
first in payload bits [7:0] and the second in payload bits [15:8].

A lane block is 128 characters, or 256 bytes. Character 0 is the only control
character. Its first byte is the block marker and every other byte of the block
belongs to one RS(255,251) codeword. Bytes 1 to 251 are the message and bytes
252 to 255 the parity.

.. list-table:: Block markers
   :header-rows: 1

   * - Marker
     - Meaning
   * - ``0x3C``
     - The message of lane 0 in this block index starts with a packet header
   * - ``0x1C``
     - Continuation block
   * - other
     - Invalid marker

All four lanes of one block index carry the same marker. The source places a
packet start marker at least every 16 block indices.

Alignment
~~~~~~~~~

Each lane searches for the character boundary by testing one bit offset at a
time. An invalid header moves the trial offset by one bit and restarts the
count. After 64 consecutive valid headers the lane is locked. A locked lane
then requires a control character every 128 characters, and it aligns its
output words so that the control character is the first character of a word.
From then on a block is exactly 64 aligned words. A lane loses lock on any
invalid header, on a control character out of place, or on a missing one.

Once all four lanes are block-aligned, the deskew stage delays each lane so
that all four present the first word of a block in the same cycle. Up to 8
cycles of skew are absorbed.

Block write or drop
~~~~~~~~~~~~~~~~~~~

Two aligned words of a lane make one 64-bit buffer entry. Entry e of a block
holds bytes 8e to 8e+7, with byte 8e in bits [7:0]. The four lanes write one
entry each, at the same address, in the same cycle.

At the first entry of each block index ``frl_rx`` decides for all four lanes
together. The block is written if the lane buffer has at least 32 free entries
and the crossing is open (no flush, and clk_core not in reset). Otherwise all
four lanes drop the whole block and the drop counter advances by one.

A block that is being written when any lane loses lock or alignment is
dropped too, and counted once. Its entries already written are withdrawn, one
per frl_rx_clk cycle, by stepping the write pointer back to the block start.
The read sequencer never sees the block as complete, so no byte of it reaches
the decoder, and the next block written carries ``GAP``. While the lanes are
not aligned (``LANES_ALIGNED`` low), no new block index is begun or decided,
so none is written, dropped or counted.

Writing, dropping and resuming therefore always happen in whole blocks at the
same block index, and entry 0 of a lane's buffer is always a block start.

Byte 0 of each written block is replaced by a status byte:

.. list-table:: Block status byte
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``PACKET_START``
     - The received marker was ``0x3C``
   * - 1
     - ``GAP``
     - The block is the first written after a drop, a flush, a reset of
       frl_rx_clk's domain, or a loss of lock or alignment on any lane
   * - 2
     - ``BAD_MARKER``
     - The received marker was neither ``0x3C`` nor ``0x1C``
   * - 7:3
     - 
     - Zero

Lane buffer and decoder
-----------------------

The lane buffer has one write pointer for all four lanes, since they are
written in lockstep. The read sequencer sends complete blocks to the decoder
in round-robin order: block k of lane 0, 1, 2 and 3, then block k+1. It starts
a lane block only when the whole block has arrived. The read pointer that
crosses back to frl_rx_clk advances by one for each entry of lane 3 that is
read, so it releases the space of a block index entry by entry as the last
lane is read.

The RS(255,251) code is over GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (``0x11D``) and alpha = 2. The generator polynomial
is g(x) = (x + 1)(x + alpha)(x + alpha^2)(x + alpha^3), so t = 2. The codeword
is systematic, and byte 1 of the block is the coefficient of x^254, byte 255
that of x^0. The parity is the remainder of m(x) x^4 divided by g(x).

The decoder takes P code symbols a cycle. It computes the four syndromes over
the 255 code bytes, solves the key equation with the reformulated
inversionless Berlekamp-Massey algorithm (riBM) in four iterations of one cycle
each, finds error locations by Chien search at P positions a cycle, and
computes error values by the Forney formula at the at most two locations found,
with one shared GF(2^8) inverter. While a block is decoded it is held in a
flip-flop delay line. The block then leaves the decoder with its errors
corrected and its status byte unchanged.

A codeword is uncorrectable when the Chien search finds a number of roots
different from the degree of the error locator, or when that degree exceeds 2.
An uncorrectable block leaves the decoder unchanged, flagged uncorrectable.
Blocks are counted as corrected (at least one symbol changed) or uncorrectable.

Transport packets
-----------------

The message bytes 1 to 251 of lanes 0, 1, 2 and 3 of one block index, in that
order, form 1,004 bytes of the transport stream. The stream is read in 4-byte
units (dwords), 251 per block index, so every block index starts on a dword
boundary. A packet is one header dword followed by its payload:

.. list-table:: Packet header
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Type
   * - 1
     - Payload length in bytes, bits [15:8]
   * - 2
     - Payload length in bytes, bits [7:0]
   * - 3
     - Check: byte 0 XOR byte 1 XOR byte 2

.. list-table:: Packet types
   :header-rows: 1

   * - Type
     - Packet
     - Payload length
   * - ``0x00``
     - Null packet; the payload is discarded. An all-zero dword is a null packet
       of length 0 and serves as padding
     - multiple of 4, up to 4,092
   * - ``0x41``
     - Other data; the payload is discarded
     - multiple of 4, up to 4,092
   * - ``0xC1``
     - DSC chunk; the payload is chunk data
     - multiple of 16, from 16 to 4,080

The source pads every chunk to a multiple of 16 bytes, so each chunk fills
whole chunk FIFO words and whole MTP slots. A header with an unknown type, a
wrong check or a length outside its range is a loss of packet
synchronization.

``chunk_extractor`` removes the status byte and the four parity bytes of each
block. It is synchronized after a packet start block and parses headers and
payloads. It packs chunk payload bytes into 64-bit words, the first byte in
bits [7:0], and writes them into the chunk FIFO. Chunk data of consecutive
chunks is contiguous. Every other byte is discarded and counted.

The extractor leaves synchronization after its reset, after a flush of the
lane buffer crossing, on a block whose status has ``GAP`` or ``BAD_MARKER``
set, on an uncorrectable block, and on a loss of packet synchronization. It
then discards every byte until the first byte of lane 0 of a block index whose
lane-0 status has ``PACKET_START`` set and whose lane-0 block is not
uncorrectable. ``GAP`` on that block index is part of the same event and does
not cause a new loss. The extractor decides block by block in stream order, so
an uncorrectable or ``BAD_MARKER`` block on a later lane of the same block
index leaves synchronization again. ``PACKET_START`` is ignored while
synchronized. A chunk that was cut by the loss is not completed, and the words
of it already written stay in the FIFO. The bytes of a FIFO word left
unfinished at a loss are discarded and counted.

Chunk FIFO
----------

The chunk FIFO holds 1,024 words of 64 bits (8 KB) in four single-port banks.
Word address w lies in bank ``w mod 4`` at row ``w div 4``. The extractor
writes one word a cycle at most. The packer reads one slot, two consecutive
words, a cycle at most. A slot starts at an even word address, so it reads
banks 0 and 1 or banks 2 and 3.

A bank serves one access a cycle. When the packer's read and the extractor's
write meet on one bank in one cycle, the read is performed and the write waits
for the next cycle. A read of an SRAM returns its data one cycle later, and the
data is registered before use. The extractor stops when the FIFO is full, and
the stop propagates back through the decoder to the lane buffer, where further
blocks are dropped.

Fill control
------------

``fill_control`` computes, in bytes, how much chunk data has entered the block
and not yet left it:

    F = 32 x A - D - 32 x T + N   (modulo 2^16)

.. list-table::
   :header-rows: 1

   * - Term
     - Count
     - Clock
   * - A
     - Lane-buffer entries written and not withdrawn (each entry is 8 bytes on
       each of 4 lanes)
     - frl_rx_clk, Gray-coded, 11 bits
   * - D
     - Bytes discarded by the extractor, status and parity bytes included
     - clk_core, 16 bits
   * - T
     - Interleave-buffer entries read by the DP side that carry chunk data
       (tagged entries, 8 bytes on each of 4 lanes)
     - dp_tx_clk, Gray-coded, 11 bits
   * - N
     - Bytes in tagged entries that are not chunk data
     - clk_core, 16 bits

F counts every byte written into the lane buffers, less the entries withdrawn,
until the extractor discards it, and chunk data until the DP side reads its
tagged entry. Besides the chunk data in the lane buffers, the decoder, the
extractor, the chunk FIFO and the interleave buffers, F therefore holds the
status, parity, null-packet and other-packet bytes of the blocks that the
extractor has not yet handled. A and T change by at most one per cycle of
their own clock, so their Gray codes change one bit at a time.

All four counts return to zero at a reset of clk_core's domain. A flush of the
lane-buffer crossing returns A and D to zero, and a flush of the
interleave-buffer crossing returns T and N to zero. Fill control then restarts
the sum of that side (32 x A - D, or 32 x T - N) from 8 times the chunk FIFO's
count of words written or read, so F stays equal to the data held. The value
of F that the packer uses is at most 8 clk_core cycles old.

At the start of each MTP the stuffing count is

    S = 0                                   if F >= TARGET
    S = min(COUNT, ceil((TARGET - F) / 16)) otherwise

where TARGET is the core copy of ``FILL_TARGET`` and COUNT is the number of
allocated slots (MTP packer). S is held at its reset value, COUNT, while
clk_core's domain, frl_rx_clk's domain or dp_tx_clk's domain is in reset or a
crossing is being flushed.

MTP packer
----------

An MTP is 64 slots. A slot is 4 bytes on each of the 4 lanes (16 bytes), and a
64-bit interleave-buffer entry of a lane holds two slots: slot 2k in bits
[31:0] and slot 2k+1 in bits [63:32], the first byte of a slot in its lowest
bits. An MTP is therefore 32 entries on each lane.

.. list-table:: Slot contents
   :header-rows: 1

   * - Slot
     - Each lane carries
   * - 0
     - Header: byte 0 ``0x4D``, byte 1 the MTP sequence number (modulo 256,
       zero after a flush), byte 2 the chunk slot count C, byte 3 the stuffing
       slot count S'
   * - allocated, first C
     - 16 chunk bytes over the 4 lanes: bytes 0 to 3 of the slot's first FIFO
       word on lane 0, bytes 4 to 7 on lane 1, bytes 0 to 3 of the second
       word on lane 2, bytes 4 to 7 on lane 3
   * - allocated, last S'
     - Stuffing, bytes ``0xF0``
   * - other
     - Fill, bytes ``0x00``

The allocated slots are ``ALLOC.FIRST`` to ``ALLOC.FIRST + ALLOC.COUNT - 1``
(core copies), limited to slots 1 to 63. At the start of each MTP the packer
takes the stuffing count S from fill control and the FIFO occupancy W in words,
and sets C = min(COUNT - S, W div 2) and S' = COUNT - C. COUNT, here and in S,
is the number of slots left after that limit, so ``FIRST`` 0 with ``COUNT`` 1
gives C = S' = 0. When C is below COUNT - S the chunk data ran short, and the
underflow counter advances by one.

FIRST, COUNT and TARGET pass the same number of clk_core registers on their
way to the MTP start, so every value that an MTP derives from them comes from
one APPLY. An MTP that starts 6 or more clk_core cycles after the core takes
the copy uses the new values, and an earlier one uses the previous values.

The packer writes one entry on each lane (two slots) per step into the
interleave buffers when they have room. An entry is tagged when either of its
slots carries chunk data, and N advances by 16 for each slot of a tagged step
that is not chunk data.

DP transmit
-----------

Each DP lane runs the same schedule in lockstep. A codeword pair spans 99
dp_tx_clk cycles (3,960 bits) and is sent continuously, pair after pair. Bit
40c + i of a pair leaves in cycle c on ``dp_tx_data[40n+i]``.

Framing
~~~~~~~

The 3,960 bits are 30 blocks of 132 bits. Block k starts at bit 132k with a
4-bit sync header (its bit 0 first), followed by 128 payload bits. In block 29
only the first 48 payload bits carry data and the last 80 bits (3,880 to
3,959) carry the RS parity, so a pair holds 3,760 payload bits.

.. list-table:: Sync headers
   :header-rows: 1

   * - Value
     - Block
   * - ``4'h3``
     - Block 0 of a data pair
   * - ``4'h5``
     - Blocks 1 to 29 of a data pair
   * - ``4'hC``
     - Block 0 of an idle pair
   * - ``4'hA``
     - Blocks 1 to 29 of an idle pair

At cycle 0 of each pair the lane decides for all four lanes whether the pair is
a data pair. It is if the crossing is open and at least 59 entries are
available in the interleave buffer. A data pair takes the next 3,760 bits of
the entry stream (entry bit 0 first) as payload. Partial entries carry over to
the next data pair. An idle pair carries payload bits of zero and takes
nothing from the buffer. After a flush the entry stream restarts at an entry
boundary.

Scrambler
~~~~~~~~~

The scrambler is a 23-bit LFSR s[22:0], set to all ones at bit 0 of every pair
and advanced once per bit position of the pair. The scrambling bit at a
position is s[22]. The next state is ``{s[21:0], s[22] ^ s[20] ^ s[15] ^ s[7] ^
s[4] ^ s[1]}``. Payload bits are sent XOR their scrambling bit. Sync headers
and parity bits are not scrambled.

RS(198,194)
~~~~~~~~~~~

Symbol j of a pair (0 to 395) is bits 10j to 10j+9, bit 10j being its least
significant bit. Even symbols form codeword 0 and odd symbols codeword 1, each
198 symbols long with the first symbol in time as the coefficient of x^197.
The code is over GF(2^10) with the primitive polynomial x^10 + x^3 + 1
(``0x409``) and alpha = 2, with generator g(x) = (x + 1)(x + alpha)
(x + alpha^2)(x + alpha^3). Symbols 388 to 395 (cycles 97 and 98) are the
parity. Codeword 0's parity coefficients of x^3 to x^0 are symbols 388, 390,
392 and 394, codeword 1's symbols 389, 391, 393 and 395. Each cycle carries
four whole symbols, two of each codeword.

A flush that begins during a data pair does not shorten it: the pair keeps its
data headers and its parity, and the rest of its payload is sent as zeros,
scrambled. The DP lanes carry interleave-buffer data for at most 8 dp_tx_clk
cycles after ``core_rst_n`` falls. The following pairs are idle until the
flush ends, and the partial entry is dropped. A sink therefore sees zero bytes
in the chunk slots of the last MTP before a flush.

While dp_tx_clk's domain is in reset the lanes send zeros.

Bypass
------

``byp_out`` equals ``byp_in`` delayed by exactly two pix_clk cycles. The bypass
has no reset.

Clocks, modes and resets
------------------------

Speed grades
~~~~~~~~~~~~

From release 3.0 the block serves two speed grades, which differ only in the
clk_core period. Both are signed off on one routed database, so one GDS
serves the products of both grades. Nothing inside the block selects the
grade, and ``REVISION`` reads the same at both.

.. list-table::
   :header-rows: 1

   * - Grade
     - clk_core, rate A
     - Core root in rate B, clk_core divided by 2
   * - 1.35 GHz
     - 740.74 ps (1.35 GHz)
     - 1,481.48 ps (675 MHz)
   * - 1.125 GHz
     - 888.89 ps (1.125 GHz)
     - 1,777.78 ps (562.5 MHz)

frl_rx_clk, dp_tx_clk, pix_clk, hclk and scan_clk have the same periods at
both grades (see "Modes"), and so do the FRL and DP line rates and the budgets
of the data ports. Releases before 3.0 have the 1.125 GHz grade alone.

Every synchronizer must resolve well inside the faster grade's core period.
At SS and 1.35 GHz in rate A, the summed failure rate of the synchronizers
must correspond to an MTBF of at least 1,000 years, a hundred times a
ten-year service life, with each first stage's regeneration time constant
(tau) and window (T0) taken from circuit simulation of its cell.

Clock structure
~~~~~~~~~~~~~~~

clk_core passes through a divide-by-2 register and a glitch-free mux made of
two clock gates with falling-edge enable hand-over and an OR gate. Each clock
root then has a scan mux that selects ``scan_clk`` while ``test_mode`` is high.
The cells on clock paths are instantiated by name in wrappers, so that
constraints find them:

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Role
   * - ``u_clock_control/u_divider``
     - ``DFFHQNx1_ASAP7_75t_L``, QN fed back to D through ``u_divider_hold``
     - Divide-by-2 register, clocked by clk_core; ``clk_core_div2`` is
       generated at its QN pin
   * - ``u_clock_control/u_divider_hold``
     - ``OR2x2_ASAP7_75t_L``
     - Holds the divided clock low during a core reset
   * - ``u_clock_control/u_gate_a/u_icg``
     - ``ICGx2_ASAP7_75t_L``
     - Rate A gate on clk_core
   * - ``u_clock_control/u_gate_b/u_icg``
     - ``ICGx2_ASAP7_75t_L``
     - Rate B gate on the divider output
   * - ``u_clock_control/u_rate_or``
     - ``OR2x2_ASAP7_75t_L``
     - Output of the glitch-free mux (``clk_core_mux``)
   * - ``u_clock_control/u_root_<clock>/u_mux``
     - ``AO22x2_ASAP7_75t_L`` with an inverter on the select
     - Scan mux at the root of core, frl, dp, pix and hclk

The rate field ``CTRL.RATE`` is synchronized into clk_core and into the
divided clock. The enable of the gate being switched off falls first, on a
falling edge of its own clock; the other gate's enable rises only after the
first is seen low through a synchronizer on the other clock's falling edges.
The hand-over registers and the divider are not on scan chains, because they
only make the clock that test mode bypasses.

A core reset acts on the divider and on gate B's side of the hand-over only.
While ``core_rst_n`` is low, the divider is held with the divided clock low.
The hold passes a two-stage synchronizer on clk_core, so the divided clock
stops and restarts at rising clk_core edges only. A core reset shorter than a
clk_core period may leave the divider running, which is harmless. Gate B's
enable and its synchronizer of gate A's enable take ``core_rst_n`` as an
asynchronous reset, released through a ``reset_sync`` on the divided clock,
which runs again before that synchronizer can release. The enable resets to
0 and the synchronizer to 1, so that gate B treats gate A as enabled until
gate A's real enable has passed both stages. Gate A's side has no reset. It
sees gate B's enable fall and then follows ``CTRL.RATE``.

A core reset in rate A therefore leaves gate A and the core root running. In
rate B, gate B closes after its current high phase, and the core root stays
low until gate B opens again. That must happen within 16 clk_core periods of
``core_rst_n`` rising, so that the core is out of reset before a
``CMD.APPLY`` that the register port accepts after the reset can reach it.
The core registers then see two root edges with their synchronized reset low.

No phase of the core root is shorter than half a clk_core period. The one
exception is a core reset asserted within the setup and hold window of gate
B's latch before the divided clock rises, which can shorten that pulse. Only
core registers take it, and they are reset at the first root edges after the
release.

Clock gating
~~~~~~~~~~~~

Register groups that load in few cycles, and the SRAM clocks, are clocked
through functional clock gates, each an instance of the ``clock_gate``
wrapper (``ICGx2_ASAP7_75t_L``: a latch on ``ENA | SE`` that is transparent
while the clock is low, ANDed with the clock). A gate's enable is its group's
load condition, taken from registers through a few logic levels, with any
synchronous reset or flush clear of the group included, so that a reset also
reaches the group through its gate. The registers behind a gate load on every
edge of the gated clock. The test enable of every functional gate is
``scan_en``, so every gate is open in shift and the chains shift through
gated flip-flops, while in capture the functional enables act. The rate gates
A and B keep their test enable low, since test mode bypasses them at the
core root.

.. list-table::
   :header-rows: 1

   * - Module
     - Group
     - Flops
     - Gates
     - Enable
   * - ``rs_decoder_delay_line``
     - data, a circular buffer of 82 rows of 56 bits read at the write
       pointer; the valid bits stay a shift register behind the line's own gate
       (``advance || clear``)
     - 4,592
     - 82, one a row
     - ``advance && in_valid && pointer[row]``, from a one-hot row pointer
   * - ``rs_decoder_ribm``
     - solver
     - 142
     - 1
     - ``load || busy``
   * - ``rs_decoder_forney``
     - context; inverter pipeline
     - 66; 96
     - 2
     - ``step[1] || step[8] || step[9]``; ``|step[7:2]``
   * - ``rs_decoder_output``
     - held result; corrected word; packing; two buffer entries
     - 39; 60; 112; 138
     - 5
     - ``result_pop``; ``move``; ``advance && corrected_valid``; from ``pull``
       and the entry count
   * - ``lane_buffer_read``
     - read queue entries
     - 272
     - 4
     - ``fifo_push && fifo_write_pointer == i``
   * - ``frl_rx_deskew``
     - history, a gate for each lane and depth
     - 1,216
     - 32
     - ``strobe && (!locked || depth < delay[lane])``
   * - ``ahb_regs``
     - settings; counters
     - 31; 128
     - 2
     - ``write_enable || !h_rst_n``; ``frl_update || core_update || !h_rst_n``
   * - ``ahb_regs_snapshot``
     - destination data, in both snapshots
     - 144
     - 2
     - ``dst_take || !dst_rst_n``
   * - ``mtp_packer``
     - prefetch entries; entry halves; header; plan queue
     - 640; 256; 20; 32
     - 9
     - ``prefetch_push && prefetch_write == i``; ``consume && odd`` and
       ``consume && !odd``; ``advance && plan_type == SLOT_HEADER``;
       ``advance || consume``
   * - ``chunk_extractor``
     - queue entries; stages 1 to 3
     - 384; 307
     - 9
     - ``push && queue_write == i``; ``accept``, ``s1_valid``, ``s2_valid ||
       (s3_valid && assembled[0])``
   * - ``chunk_fifo``
     - staging entries; read data; write data
     - 256; 128; 128
     - 6
     - ``accept && stage_write == i``; ``read_done``; ``store_head``
   * - ``dp_tx``
     - lane entry registers
     - 256
     - 1
     - ``entry_load`` (``append_q[1]`` of the read side)
   * - SRAM wrappers
     - clock pins of the 12 SRAMs
     - 
     - 20
     - chunk RAMs ``ce``; lane and interleave register files ``wen`` on the
       write clock and ``ren`` on the read clock

In the delay line, the deskew history, the Forney inverter pipeline and the
chunk FIFO's write data, a register whose content no valid bit marks keeps its
old value where release 1.1 loaded a don't-care value, so the gates cut those
loads too. Nothing at the ports changes. Left ungated are the groups that load
in nearly every cycle (syndromes, Chien search, DP encoders, scramblers, lane
outputs and bit buffers, deskew output, FRL align words), the bypass pipe,
which has no valid bit and keeps its two pix_clk cycles of latency, the
decoder input gearbox, whose enable would be too deep for a gate, the core
counter snapshot's source, whose enable rests on a synchronizer without
reset, and groups of fewer than about 16 flops.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func_A``
     - clk_core through gate A, 0.74074 ns at the 1.35 GHz grade and
       0.88889 ns at the 1.125 GHz grade; clk_core_div2 at twice that
       period at the divider; frl_rx_clk 3.0 ns; dp_tx_clk 2.0 ns; pix_clk
       1.6835 ns; hclk 4.0 ns
     - test_mode = 0, scan_en = 0, rate B gate output held at 0
   * - ``func_B``
     - as func_A, but the core root is fed by clk_core_div2 through gate B;
       frl_rx_clk 5.988 ns; dp_tx_clk 4.0 ns
     - test_mode = 0, scan_en = 0, rate A gate output held at 0
   * - ``scan_shift``
     - scan_clk 10 ns at every root; clk_core 5 ns for the divider and the
       hand-over registers, at both grades
     - test_mode = 1, scan_en = 1

Resets
~~~~~~

Each clock domain has an active-low reset port, asserted asynchronously and
released through a ``reset_sync`` of its own clock: ``core_rst_n``,
``frl_rx_rst_n``, ``dp_tx_rst_n`` and ``hresetn``. pix_clk has no reset.
Registers inside a domain reset synchronously from the synchronizer's output,
and datapath registers have no reset, so every register but those of the
synchronizers can be a scan flip-flop. The exception is each crossing
follower's ``flush_resetting``, which the synchronizer's output sets
asynchronously from release 2.1.1 (Crossing flush). While ``test_mode`` is
high each synchronized reset is replaced by its port.

Each side of a crossing also takes its neighbour's reset port through a
``reset_sync`` of its own clock, which is set asynchronously and so catches a
reset however short, even with the local clock stopped. Its output passes
through a ``sync_bits`` stage before any logic uses it, so that all logic sees
one clean level.

The register side also takes the synchronized resets of the clk_core and
frl_rx_clk domains through ``sync_bits``. The port flags above show only the
ports, while a domain whose port rises before its clock runs stays in reset
with its registers at their power-up values. Until that domain has left
reset the counter snapshots take no copy and the lane flags in ``STATUS``
read zero, and while clk_core's domain is in reset ``CMD.APPLY`` is refused.

Crossing flush
~~~~~~~~~~~~~~

Both crossings (lane buffer and interleave buffer) are flushed by a four-phase
handshake in which the clk_core side leads and the other side follows. The
request carries a phase bit, ``flush_req_phase``, which the other side returns
as ``flush_ack_phase``. The other side also shows its own reset on a level of
its own, ``flush_resetting``. Each level comes from a register and crosses
through a two-stage synchronizer of the receiving clock.

1. The core side enters flush on its own reset, on its flag of the
   neighbour's reset, or when the neighbour asks for a flush. It zeroes its
   pointer and counts and raises ``flush_req``. Entering flush from RUN or
   from step 4 also inverts ``flush_req_phase``, and a reset keeps it.
2. The other side, seeing ``flush_req`` high, zeroes its pointer and counts
   and its copy of the core's pointer, and raises ``flush_ack``.
3. The core side, once its own reset is released, completes the request on
   ``flush_ack`` high with ``flush_ack_phase`` equal to its own phase. It
   zeroes its copy of the other side's pointer and lowers ``flush_req``.
4. The other side, seeing ``flush_req`` low, lowers ``flush_ack`` and resumes.
   The core side resumes when it sees ``flush_ack`` low and no
   ``flush_need``.

The core side uses a sample of the other side's levels only if its
synchronizer took the sample at a clk_core edge after the one at which
``flush_req_phase`` last changed, so such a sample is first used at the third
edge after the change. It takes ``flush_ack_phase`` only from a sample that
shows ``flush_resetting`` low. Step 3 also needs a sample of ``flush_ack`` low
taken after the change, so an acknowledge that was already high when the
phase changed never completes the request. If the first such sample shows
``flush_ack`` high with the current phase, the core side inverts the phase,
and the other side lowers ``flush_ack`` before it answers the new phase.

During a request the core side inverts ``flush_req_phase`` only on a sample
that returns the current phase. A new request from RUN or from step 4 follows
a completion, which had such a sample. The phase is kept through a reset of
the core domain alone, so an older acknowledge never carries the current
phase. It is set to 0 at the sixth of a run of core root edges at which the
core side sees both its flag of the other side's reset port and
``flush_resetting`` high, so that it has a value in four-state simulation. The
flag is needed as well as ``flush_resetting``, because a sample of
``flush_resetting`` can still be high a few edges after the other side has
left reset and reloaded ``flush_ack_phase``, and a setting then could make
that reloaded, older phase look current. The other side's reset port must
therefore be held low with the core root running for at least ten core root
cycles, at power-up or at a later reset of that side, before the phase has a
value in four-state simulation. The other side's clock need not run
meanwhile, because its reset sets ``flush_resetting`` at once (see below).
If it runs while the port is low, it must keep running through the hold, as
in release 2.1. A clock that makes a few edges early in the hold and then
stops until after the release is not covered: the other side then takes its
``flush_need`` phase from synchronizer stages that have not yet seen the
request, and the phases can stay unknown.
The core root runs at half the clk_core rate in rate B, so ten of its cycles
are ten clk_core cycles in rate A and twenty in rate B. The setting takes
eight of them in the four-state start. The other side changes
``flush_ack_phase`` only while ``flush_ack`` is low, and ``flush_ack`` only
while ``flush_ack_phase`` holds, so the core side never samples a mix of the
two.

The other side asks for a flush by holding a ``flush_need`` level. Its own
reset and its flag of the core's reset set it, and it is cleared only when
``flush_req`` is seen high with a phase other than the one seen while it was
being set. The core side answers ``flush_need`` with a new request: from RUN,
from the release of step 4, and during a request, if a counting sample
returns the current phase while ``flush_need`` is still high. Neither side
moves data across while it is in any step of the handshake, so both resume
from zero. While the FRL side is in flush it drops blocks, and while the DP
side is in flush it sends idle pairs.

The other side's synchronized reset sets ``flush_resetting`` asynchronously,
so it is high from the fall of the reset port, before any other level
changes, whether or not that side's clock runs. At every edge of that side's
clock in reset, ``flush_need`` is raised with the request phase then seen as
its phase, and ``flush_ack`` is lowered. At the first edge out of reset
``flush_ack_phase`` is reloaded from the synchronizer, and
``flush_resetting`` falls one edge later. Until then ``flush_ack_phase``
holds its value from before the reset, which can be older than the request
that the core side shows.

A reset port that rises before its side's clock runs leaves that side in
reset, because its reset synchronizer releases only at the second edge of
the clock. ``flush_resetting`` then stays high until the clock has run, so
the core side sets its phase while it sees the port low and ignores
``flush_ack_phase`` until the other side has reloaded it. Once the clock
runs, the other side passes two edges in reset and the handshake completes
as after any other reset. A start that holds the FRL and DP reset ports low
for ten core root cycles and releases them before their clocks run therefore
brings both crossings out of flush with known phases once the clocks run,
in four-state simulation too (make check-flush-start-early).

No acknowledge completes a request that it does not answer. The other side
raises ``flush_ack`` only from a request sample that shows the phase it
returns, and the core side completes a request only on a rise of
``flush_ack`` after its last phase change that returns the current phase. A
model of the handshake alone proves this, that the core side leaves flush
only after the other side has been in flush during it, and that it resumes
only with the other side out of flush, in reset or asking again, for every
sequence of resets and clock stops of both sides (make formal-handshake). The
same proofs hold with synchronizer bits that may resolve one cycle late
(make formal-handshake-late). Release 1.0 had
no phase and accepted the first value after ``flush_req`` rose. After core
reset pulses during a flush it could complete on an acknowledge raised for
the request before, or resume while the other side was still in flush.

The asynchronous setting of ``flush_resetting`` came in release 2.1.1, which
made it in the metal layers alone, on a spare register with asynchronous set
in each crossing. From release 3.0 it is part of the RTL. Before release
2.1.1, ``flush_resetting`` rose only at the first edge of the other side's
clock in reset, so the setting of the phase needed that clock to run while the
port was low. A start that released the FRL or DP reset before its clock ran
left that crossing in flush with the phases unknown in four-state simulation
until the reset was next held with its clock running (design review, finding
F13).

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Decoder, extractor, chunk FIFO, fill control and packer are cleared and
       the core copies of ALLOC and FILL_TARGET return to their reset values.
       Both crossings are flushed. The FRL side drops blocks and the DP side
       sends idle pairs until the flush ends. A CMD write gets an ERROR
       response. In rate B the core root stops until the reset is released.
       Pulses that come during a flush, with the core root stopped between
       them, restart it: the crossings resume only after a request that the
       other side has seen after its flag of the last pulse. The request
       phase is kept through the reset (Crossing flush)
   * - ``frl_rx_rst_n``
     - Alignment is lost and the lane-buffer crossing is flushed, which clears
       the decoder and the extractor. The chunk FIFO keeps its words, and up
       to four chunk words already in its write stage, which holds them
       beyond its 1,024, are still written. The next block written carries
       ``GAP``, and the extractor resynchronizes on it
   * - ``dp_tx_rst_n``
     - The lanes send zeros. The interleave-buffer crossing is flushed, and
       the packer restarts at slot 0 of an MTP with sequence number 0
   * - ``hresetn``
     - Registers return to their reset values, CTRL.RATE to rate A
       included. Transfers are handled as the interface document states

Rate change
~~~~~~~~~~~

A rate change is made between streams without any reset: the source stops at
the end of a block (``frl_rx_valid`` low), the chunk FIFO drains (FULLNESS
below 64), software writes ``CTRL.RATE``, the FRL and DP links retrain at the
new rate, and the source resumes. FULLNESS falls below 64 only after such a
stop, because it counts every byte of a block not yet handled. It stays above
64 while null blocks arrive and while half a block waits in the lane buffer.
The glitch-free mux hands clk_core over within a few clock cycles, and the FRL
side resumes with a ``GAP`` block.

Design for test
---------------

Sixteen scan chains are stitched by location after placement, between
``scan_in[i]`` and ``scan_out[i]``, with ``scan_en`` as shift enable. In the
RTL ``scan_out`` is tied low and the scan inputs are unread. The clock gates'
test enable is ``scan_en`` (Clock gating). The divider, the hand-over
registers and the reset synchronizers' flip-flops stay off the chains, and
so do the two ``flush_resetting`` registers, which are set asynchronously.
In release 2.1.1 they are spare registers, and from release 3.0 registers of
the RTL.

Spare cells and metal revision
------------------------------

From release 2.1 the base layers carry clusters of spare gates and spare
registers, so that a later fix of the logic can be made in the metal and via
layers alone. Spare gates have their inputs tied low and spare registers
their data inputs, and no spare drives functional logic, so the spares add
no function. Spare registers are clocked like the registers around them, and
the spare scan flip-flops are on the scan chains of their clock roots.

The ``REVISION`` register (interface document, "Registers") identifies the
layout release. Its ``BASE`` field names the release of the base layers and
reads ``0x31`` for release 3.1. Its ``METAL`` field names the metal revision
on those base layers and reads 0 for release 3.1. The interface document lists
the values of every release. Each ``METAL`` bit is taken from one of a pair of
tie cells, a tie-high and a tie-low, placed beside the gate that reads the
bit. A metal revision changes a bit by moving its wire to the other tie cell
of the pair, so it needs no base-layer change. Release 2.1.1 moved bit 0 of
release 2.1's straps to its tie-high cell.
