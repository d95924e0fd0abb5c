Cyllene-PCON interface
======================

This document defines what is seen at the ports and registers of
``cyllene_pcon``. Data formats are defined in the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - ``frl_rx_clk``
     - in
     - 1
     - 
     - south, west part
     - FRL receive clock, 333 MHz (A) or 167 MHz (B)
   * - ``frl_rx_rst_n``
     - in
     - 1
     - async
     - south, west part
     - FRL receive reset, active low
   * - ``frl_rx_valid``
     - in
     - 1
     - frl_rx_clk
     - west, upper part
     - The word on ``frl_rx_data`` is valid
   * - ``frl_rx_data``
     - in
     - 144
     - frl_rx_clk
     - west, upper part
     - Lane n in bits [36n+35:36n], bit 0 first in time
   * - ``byp_in``
     - in
     - 161
     - pix_clk
     - west, lower part
     - Bypass bus input
   * - ``dp_tx_data``
     - out
     - 160
     - dp_tx_clk
     - east, upper part
     - Lane n in bits [40n+39:40n], bit 0 first in time
   * - ``byp_out``
     - out
     - 161
     - pix_clk
     - east, lower part
     - Bypass bus output, ``byp_in`` two cycles earlier
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - 
     - hclk
     - north
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - 
     - hclk
     - north
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - hclk
     - north
     - Interrupt, active high, level
   * - ``clk_core``
     - in
     - 1
     - 
     - south, centre
     - Core clock from the SoC PLL, 1.35 GHz or 1.125 GHz by speed grade
       (specification, "Speed grades")
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, centre
     - Core reset, active low
   * - ``dp_tx_clk``, ``dp_tx_rst_n``
     - in
     - 1
     - 
     - south, east part
     - DP transmit clock, 500 MHz (A) or 250 MHz (B), and its reset
   * - ``pix_clk``
     - in
     - 1
     - 
     - south, centre
     - Bypass clock, 594 MHz
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - 
     - south, centre
     - Register clock, 250 MHz, and its reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     - 
     - south, centre
     - Scan clock (100 MHz), shift enable, test mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - scan_clk
     - south, centre
     - Scan chain inputs and outputs

Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R``. Outputs drive 5 fF,
and ``byp_out`` 10 fF.

.. list-table:: Port timing in rate A (rate B scales FRL and DP with the period)
   :header-rows: 1

   * - Ports
     - Budget
     - Reference
   * - ``frl_rx_valid``, ``frl_rx_data``
     - input delay 1.2 ns of 3.0 ns (40%)
     - mean clock arrival at the port registers
   * - ``dp_tx_data``
     - output delay 0.8 ns of 2.0 ns (40%)
     - mean clock arrival at the port registers
   * - ``byp_in``
     - input delay 0.9 ns of 1.6835 ns
     - pix_clk pin
   * - ``byp_out``
     - output delay 0.85 ns of 1.6835 ns
     - pix_clk pin
   * - AHB ports and ``irq``
     - 1.8 ns in and out of 4.0 ns
     - mean clock arrival
   * - scan ports
     - 4.0 ns in and out of 10 ns
     - mean clock arrival

Registers
---------

The registers are in hclk's domain and are accessed only with 32-bit
transfers. Addresses are byte offsets in the 4 KB window of ``haddr``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x50434F4E``
     - Block identifier
   * - ``0x004``
     - ``CTRL``
     - RW
     - 0
     - [0] ``RATE``: 0 rate A, 1 rate B
   * - ``0x008``
     - ``ALLOC``
     - RW
     - ``0x00000001``
     - [5:0] ``FIRST``, first allocated slot; [13:8] ``COUNT``, allocated
       slots. Takes effect in the core on ``CMD.APPLY``
   * - ``0x00C``
     - ``FILL_TARGET``
     - RW
     - ``0x00001000``
     - [13:0] target fullness in bytes. Takes effect on ``CMD.APPLY``
   * - ``0x010``
     - ``CMD``
     - WO
     - 
     - [0] ``APPLY``: copy ``ALLOC`` and ``FILL_TARGET`` into the core.
       Reads return 0
   * - ``0x014``
     - ``STATUS``
     - RO
     - 
     - [0] ``RATE_B_ACTIVE``; [1] ``CORE_IN_RESET``; [2] ``FRL_IN_RESET``;
       [3] ``DP_IN_RESET``; [7:4] ``LANE_LOCKED``; [8] ``LANES_ALIGNED``
   * - ``0x018``
     - ``EVENTS``
     - RW1C
     - 0
     - [0] ``DROP``; [1] ``UNCORRECTABLE``; [2] ``UNDERFLOW``;
       [3] ``CORRECTED``
   * - ``0x01C``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [3:0], one bit for each bit of ``EVENTS``
   * - ``0x020``
     - ``DROP_COUNT``
     - RO
     - 0
     - Blocks dropped by the FRL side (frl_rx_clk count)
   * - ``0x024``
     - ``CORRECTED_COUNT``
     - RO
     - 0
     - Blocks with at least one corrected symbol (clk_core count)
   * - ``0x028``
     - ``UNCORRECTABLE_COUNT``
     - RO
     - 0
     - Uncorrectable blocks (clk_core count)
   * - ``0x02C``
     - ``UNDERFLOW_COUNT``
     - RO
     - 0
     - MTPs whose chunk data ran short (clk_core count)
   * - ``0x030``
     - ``FULLNESS``
     - RO
     - 0
     - [15:0] fullness F in bytes (clk_core)
   * - ``0x03C``
     - ``REVISION``
     - RO
     - ``0x00003100``
     - [3:0] ``METAL``, metal revision; [15:8] ``BASE``, base-layer
       release. Values by release below

Every other offset, and every bit that no field names, reads zero and ignores
writes. Writes to these offsets and to RO registers are ignored with an OKAY
response.

``REVISION`` is a constant of the layout, so both speed grades read the same
value. ``BASE`` holds the release of the base layers as two hexadecimal
digits, the major release in [15:12] and the minor in [11:8], and changes only
with new base layers. ``METAL`` counts the metal-only revisions of those base
layers from 0, and a revision changes it in the metal and via layers alone
(specification, "Spare cells and metal revision").

.. list-table:: ``REVISION`` by release
   :header-rows: 1

   * - Release
     - ``REVISION``
     - ``BASE`` [15:8]
     - ``METAL`` [3:0]
   * - 1.0, 1.1 and 2.0
     - ``0x00000000``, since no register is at this offset
     - 
     - 
   * - 2.1
     - ``0x00002100``
     - ``0x21``
     - 0
   * - 2.1.1, a metal revision of 2.1
     - ``0x00002101``
     - ``0x21``
     - 1
   * - 3.0, new base layers
     - ``0x00003000``
     - ``0x30``
     - 0
   * - metal revision 1 of 3.0, a trial and not a release
     - ``0x00003001``
     - ``0x30``
     - 1
   * - 3.1, new base layers
     - ``0x00003100``
     - ``0x31``
     - 0
   * - metal revision 1 of 3.1, a trial and not a release
     - ``0x00003101``
     - ``0x31``
     - 1

The counters are 32 bits wide and wrap. Each lives in its own clock's domain,
returns to zero at a reset of that domain, and is copied to hclk by a
continuous handshake, so a read returns a value at most about 20 hclk cycles
old. An ``EVENTS`` bit is set when the copy of its counter changes to a value
other than zero. ``irq`` is high while ``EVENTS & IRQ_ENABLE`` is not zero.
``STATUS`` fields are synchronized levels, at most three hclk cycles old,
except at the end of a reset. ``CORE_IN_RESET``, ``FRL_IN_RESET`` and
``DP_IN_RESET`` show the reset ports as hclk samples them, through a reset
synchronizer and a synchronizer, so each clears at the fourth hclk edge after
its port rises, and a side whose port rose before its clock ran reads 0 while
that side is still in reset. A copy is taken only after the counter's domain
has left reset, two edges of its own clock after its port has risen, even when
the port rises before that clock runs. Until then the copy keeps its last
value (zero after ``hresetn``) and sets no event. ``LANE_LOCKED`` and
``LANES_ALIGNED`` likewise read zero until the frl_rx_clk domain has left
reset. ``RATE_B_ACTIVE`` is gate B's enable. A core reset clears it at once,
even with clk_core stopped, and it rises again only when gate B opens after
the release.

Transfers
---------

The slave follows AHB-Lite. A transfer is taken when ``hsel``, ``hready`` and
``htrans[1]`` are high at a rising edge of hclk. Reads return data in the data
phase with no wait state. Writes take ``hwdata`` in the data phase with no
wait state, except as below.

.. list-table:: Responses
   :header-rows: 1

   * - Case
     - Outcome
   * - ``hsize`` other than 2 (word)
     - ERROR response (two cycles), no effect
   * - Any write to ``CMD``
     - One wait state in which the write data is registered, then as below
   * - Write to ``CMD`` with ``APPLY`` = 1 while clk_core's domain is running
     - ``hreadyout`` stays low until the core has taken the copy, then OKAY.
       Each MTP takes ``ALLOC`` and ``FILL_TARGET`` from one APPLY
       (specification, "MTP packer"), and the new values reach the DP lanes
       within four MTPs of the OKAY, because MTPs already begun in the packer
       and in the interleave buffers keep the old ones
   * - Write to ``CMD`` with ``APPLY`` = 1 while clk_core's domain is in
       reset, or reset while the write waits
     - ERROR response, no effect
   * - Write to ``CMD`` with ``APPLY`` = 0
     - OKAY, no effect
   * - Write to ``EVENTS`` in the same cycle as an event sets a bit
     - The bit is cleared only if its write data bit is 1 and no event sets
       it in that cycle; a set wins
   * - Read of a register in the cycle after a write to it
     - Returns the written value
   * - ``ALLOC`` or ``FILL_TARGET`` written while an APPLY waits
     - The copy holds the values at the time of the ``CMD`` write; the new
       values need another APPLY

Reset of the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~

``hreadyout`` is high and ``hresp`` low from the first rising edge of hclk at
which ``hresetn`` is low until the end of the reset. Both outputs come from
registers, so neither depends on ``hresetn`` or ``hwdata`` within a cycle. A
transfer whose data phase is under way when ``hresetn`` falls keeps its
response until that edge. The address phase of a transfer is captured on every
edge at which ``hresetn`` is high, even while the synchronized reset inside
the block is still active. A transfer captured in that window is held in its
data phase with ``hreadyout`` low until the synchronized reset has ended, and
is then performed normally. So a transfer in the first cycle after ``hresetn``
rises is never lost.

Resets of other domains
~~~~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset:

- While ``frl_rx_rst_n`` is low, FRL input is ignored. While clk_core's
  domain is in reset, or a lane-buffer flush is in progress, whole blocks are
  dropped and counted.
- While ``dp_tx_rst_n`` is low, ``dp_tx_data`` is zero. While clk_core's
  domain is in reset, or an interleave-buffer flush is in progress, the DP
  lanes send idle pairs.
- While clk_core's domain is in reset, ``CMD.APPLY`` gets an ERROR response.
  The register port sees the end of a core reset up to six hclk cycles after
  ``core_rst_n`` rises with clk_core running, because both the port and the
  domain's own reset pass a reset synchronizer and a synchronizer of hclk. If
  ``core_rst_n`` rises before clk_core runs, the window lasts until the
  domain has left reset. A ``CMD.APPLY`` in that window also gets an ERROR
  response and can be repeated. Reads of clk_core counters return the last
  copy taken.

A flush ends only on an acknowledge that returns the phase of its own request
and rose after that phase was set, so no block or pair written before a flush
is read after it. This holds for any number of resets of either side during a
flush, with either clock stopped, clk_core included as it is in rate B during
a core reset (specification, Crossing flush). The request phase is set only
while the core side sees the FRL or DP reset port low and that side in reset.
From release 2.1.1 on, the FRL or DP reset shows at once,
with that side's clock running or stopped, so in four-state simulation the
first flush after power-up ends, once the FRL and DP clocks run, if
``frl_rx_rst_n`` and ``dp_tx_rst_n`` have each been held low for at least ten
core root cycles with clk_core running (ten clk_core cycles in rate A, twenty
in rate B). In release 2.1 the reset shows only at an edge of that side's
clock, so that clock must also run while the port is low, and the hold is one
cycle of that clock longer.
Release 1.0 lacks the phase bit, and the integration notes list what that
release does after such pulses.

The first FRL word after ``frl_rx_rst_n`` rises is used for alignment. The
first pair after ``dp_tx_rst_n`` rises starts within 16 dp_tx_clk cycles and is
idle, and pairs stay idle until the flush has ended.
