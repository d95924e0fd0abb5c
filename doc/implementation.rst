Cyllene-PCON implementation plan
================================

``cyllene_pcon`` is implemented as one flat block in ASAP7 with twelve SRAM
macros. The flow is synthesis, then placement and routing stages written in
OpenROAD's Tcl (``flow/``), with a database and a DEF saved after each stage
under ``build/layout/``. The tools that run each step are listed in the
tools' own notes in ``tools/``.

A flat block was chosen because its 50,000 cells and twelve SRAMs fit the
tools' memory and run time, and because one clk_core tree has to serve three
modes within an 80 ps skew, which is simplest without partition boundaries.
Timing sign-off is therefore flat timing of this one level.

Floorplan
---------

Data enters at the west edge and leaves at the east edge, and the floorplan
follows it. The core is twice as wide as it is high. Its size was computed by
``flow/floorplan.tcl`` from the synthesized netlist: standard cells with the
area that the scan flip-flops add, the macros, the taps and an allowance for
placement growth, at 54% utilization.

.. list-table:: Core size at the first synthesis
   :header-rows: 1

   * - Item
     - Area
   * - standard cells, synthesized
     - 6,924 um2
   * - added by the scan flip-flops
     - 967 um2
   * - macros (4 x 8.36 x 33.6, 4 x 16.72 x 42.0, 4 x 8.36 x 28.0 um)
     - 4,869 um2
   * - core, 220.32 x 110.16 um
     - 24,270 um2
   * - die, with 1.08 um and 2.16 um margins
     - 224.64 x 112.32 um

At RTL freeze the netlist had 7,360 um2 of standard cells, and its scan
flip-flops add 1,017 um2. The outline was then fixed at 416 rows of 4,160
sites.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Size
   * - core
     - 224.64 x 112.32 um, 25,232 um2
   * - die, with 1.08 um and 2.16 um margins
     - 228.96 x 114.48 um, 26,211 um2
   * - utilization at the stitched global placement
     - 53.6%

Release 2.0's 176 clock gates took the place of about 2,000 hold
multiplexers (synthesized standard-cell area 11,864 um2 against 12,139 um2 on
release 1.1's RTL), and in this outline its stitched placement came to 52.81%,
outside 54% within one point. The same rule gives release 2.0's netlist 411
rows, and its outline is fixed there. The macros keep their row, order and
orientations; the pin channels narrow from 6.61 to 6.40 um and the AHB gap
from 13.21 to 12.80 um.

.. list-table:: Outline of release 2.0
   :header-rows: 1

   * - Item
     - Size
   * - core, 411 rows of 4,110 sites
     - 221.94 x 110.97 um, 24,629 um2
   * - die, with 1.08 um and 2.16 um margins
     - 226.26 x 113.13 um, 25,597 um2
   * - utilization at the stitched global placement
     - 54.16%

Macro row
~~~~~~~~~

The twelve macros stand in one row flush with the north core edge, in
data-flow order from west to east:

1. the four lane buffers (``fakeregfile_128x64``), mirrored (MY) so that their
   pins face east toward the decoder, which reads them at 1.125 GHz;
2. a gap of at least 12 um for the AHB pins and the register file;
3. the four chunk FIFO banks (``fakeram_256x64``), in two facing pairs, each
   pair sharing one pin channel;
4. the four interleave buffers (``fakeregfile_64x64``), unmirrored, so that
   their pins face west toward the packer.

Every macro has all its pins on one vertical edge on M4. Each pin channel is
at least 6 um wide, because each SRAM input needs room for about five hold
buffers. The logic runs west to east under the macro row in the order of the
unit table of the specification.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - west, upper part
     - ``frl_rx_valid``, ``frl_rx_data``
   * - west, lower part
     - ``byp_in``
   * - east, upper part
     - ``dp_tx_data``
   * - east, lower part
     - ``byp_out``
   * - north, in the gap between lane buffers and chunk FIFO
     - AHB ports and ``irq``
   * - south, west part
     - ``frl_rx_clk``, ``frl_rx_rst_n``
   * - south, centre
     - ``clk_core``, ``core_rst_n``, ``pix_clk``, ``hclk``, ``hresetn``,
       ``scan_clk``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - south, east part
     - ``dp_tx_clk``, ``dp_tx_rst_n``

Horizontal pins are on M4 and vertical pins on M5. The pins keep the order
of release 1.1's hand-off: the floorplan places each from the pin list that
the views wrote from release 1.1's routed database (``flow/handoff_pins.tcl``),
on the same edge, layer and size and in the same order along the edge. On the
smaller outline of release 2.0 the west pins keep their places, the east and
north pins stand on the new edges at their old heights and in the AHB gap,
the places along the south edge scale with the core width and those along
the north edge with the AHB gap, and each pin takes the nearest track in
order, at least 0.096 um from its neighbour and inside its part of the edge:
south pins moved by 1.872 um at most, north pins by 1.008 um. The floorplan
check holds the pins to the edges above, and sign-off's frozen check holds
the edge and order of every pin to release 1.1's.

A data input whose only load is one buffer has that buffer within 20 um of
its pin. Timing repair places its buffers next to their loads, and on the
bypass inputs its hold buffers stood up to 104 um from the pins; a timing
model holds such a port wire as one capacitance at the pin, and then asks
several ps more input setup than flat timing. After the repair at global
route and after the post-route repair, each such buffer moves to its pin
before the legalizer runs (``flow/port_buffers.tcl``), and the stage fails
if one stays further away. Clock inputs are held the same way from the clock
tree stage on: the tree builder had put the root buffers of scan_clk and
clk_core about 60 um from their pins, and with that wire lumped at the pin
the scan_shift model put the ``hrdata`` outputs up to 2.15 ps later than
flat timing. The clock tree stage now moves each clock input's only load,
its root buffer, next to the pin; every sink of that clock moves alike.

Bypass band
~~~~~~~~~~~

The pixel path's 161-bit bus crosses the block west to east. Its first
register stage is placed at the west edge and its second at the east edge. A
band 15 um high along the south edge has its placement density capped at 30%,
so that its tracks stay free for the bus.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - M1, M2
     - rails on every row
     - 0.018 um
   * - M5, M6
     - straps
     - 0.12 and 0.288 um, 5.4 um pitch
   * - M7
     - straps
     - 0.544 um, 10.8 um pitch
   * - M8, M9
     - straps; the M9 straps are the block's supply pins
     - 1.6 um, 10.8 um pitch
   * - M5, M6 over each SRAM
     - macro grid over the SRAM's M4 supply pins
     - 2.16 um pitch
   * - M7 over each SRAM
     - macro grid straps up to M8
     - 0.544 um, 3.6 um pitch

The vias between M6 and M7 and between M8 and M9 use cut pitches of 0.078 um
and 0.114 um, which keep the kit's via spacing rules. M8 and M9 carry no
signal.

Each SRAM draws 4.8 mA at SS. The core's M7 pitch is wider than the 8.36 um
SRAMs, so an SRAM can lie between two M7 straps of a rail. Its macro grid
therefore has M7 straps of its own, which reach the M8 straps over it. With
M8 and M9 at 21.6 um and no M7 in the macro grids, the worst SRAM dropped
14.5% (sign-off run 2). With its own M7 it dropped 3.2%, and with M8 and M9
also at 10.8 um 1.1%.

The static drop limit is 3% of the supply at SS (18.9 mV at 0.63 V), with the
activity of the sustained workload in func_A and 3 mW added for each SRAM. The
drop is fed at the M9 pins. If the block is later placed inside a hierarchy,
the 3% is shared with the levels above, since the drops add.

Clocks
------

The clk_core tree starts at the core root scan mux, which sits with the rest
of ``clock_control`` near the centre of the clk_core registers and SRAM clock
pins. The clock generation cells (divider, both gates and the hand-over
registers) are clocked from one buffer on the clk_core port, ahead of any
tree. The other trees start at their roots after the scan mux.

The functional clock gates (specification, Clock gating) are sinks of the
tree like the registers, and the tree builder balances the branch behind each
gate against the rest of its tree. It feeds each gate at the leaf level and
gives the gate a subtree of its own, so the gated registers are the latest
sinks, one gate and up to two buffers behind the last leaf buffer. In LVT
buffers that put clk_core at 409.7 ps in func_B at the tree stage, so the
trees are built from SLVT buffers (BUFx4 to BUFx12f), about 1,190 cells,
which gives 372.6 ps at the tree stage before the SRAM delay buffers and
378.1 ps routed, where an SRAM behind them is the latest sink. The divider is
placed as an SLVT DFFHQNx2, because its clock to output lies in every latency
of rate B and the LVT flip-flops take over 70 ps at its load.

Each SRAM clock pin sits behind the gate in its wrapper and gets a BUFx12f of
its own, since the gate alone drives the pin's 25 fF too slowly. The tree
builder balances the gate as if it drove the pin alone, which left the SRAM
clock pins 36 to 53 ps before the registers of their own unit. After the
tree, BUFx4 delay buffers therefore go ahead of that BUFx12f, a round at a
time, until no SRAM clock pin is more than 10 ps before the median arrival
of its clock's registers in its unit, in func_A at SS; a pin can end up to
one buffer's delay after it. Routed, the SRAM clock
pins then arrive at 280 to 310 ps against a median of 288.5 ps for
clk_core_mux, and within 6 ps of the medians of frl_rx_clk and dp_tx_clk.
Hold into the SRAM inputs then needs about 2,000 more hold buffers, and the
worst SRAM read path at SS goes from 458 to 420 ps of setup slack in the
flow's own timing.

.. list-table:: Insertion delay of clk_core at SS, latest sink, release 2.0
   :header-rows: 1

   * - Part
     - Budget
     - Rate A
     - Rate B
   * - port, port buffer, clock gate, OR and root mux
     - 100 ps
     - 104.0 ps
     - 108.2 ps
   * - divider clock to output (rate B only)
     - 60 ps
     - 
     - 63.8 ps
   * - tree to the functional gate (four buffers)
     - 240 ps for the three lines
     - 115.0 ps
     - 115.0 ps
   * - functional gate
     - 
     - 17.8 ps
     - 17.7 ps
   * - two SRAM delay buffers
     - 
     - 45.6 ps
     - 45.7 ps
   * - SRAM pin buffer and wire
     - 
     - 27.7 ps
     - 27.7 ps
   * - total
     - 400 ps (limit 420 ps)
     - 310.1 ps
     - 378.1 ps

The measured figures are those of ``make check-insertion`` on the extracted
routed layout of release 2.0 (its release run). The latest sink in both
rates is the clock pin of the chunk FIFO's bank 2 SRAM, and the latest
register lies 7 ps earlier. The trees of releases 1.0 and
1.1 had 307.3 ps and 375.9 ps when they were chosen (run record "Clock
trees: the generation cells and the SRAM clock pins"), with six buffer
stages after the root mux and no functional gate on the latest path. These
figures are kept as history. The trees of release 3.0 are built at 1.35 GHz,
and their insertion delays are given in the run record of release 3.0.

The other clocks have 350 ps, all of it for their scan mux and tree. Skew is
limited to 80 ps per domain and mode.

Timing budget
-------------

A clk_core cycle at SS leaves about 650 ps for logic and wire at 1.125 GHz
and about 525 ps at 1.35 GHz:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.125 GHz, ps
     - 1.35 GHz, ps
   * - period
     - 889
     - 741
   * - setup uncertainty, 3%
     - -27
     - -22
   * - scan flip-flop clock to output and setup (SDFHx1 at SS)
     - -115
     - -115
   * - skew allowance
     - -30
     - -30
   * - derate on the unshared clock path
     - -20
     - -20
   * - left for logic, before the 5% data-path derate
     - 697
     - 554
   * - left for logic and wire after the derate
     - about 650
     - about 525

The budget is a guide rather than a bound. At 1.35 GHz the fill control's
carry chain spends 546.5 ps from its launching flip-flop to the capturing D
pin, more than the column leaves, and still meets, because its flip-flops,
skew and clock derate take less than their allowances. The path classes of
"Speed grades" measure what the grade needs.

The SRAM outputs (218 ps clock to output in a typical-only view, derated 10%)
are registered at once. LVT is the flavour of registers and logic. SLVT is
placed by design for the clock divider and the clock tree buffers, and
otherwise by timing repair, for at most 28% of the cells. Timing is
repaired with all three modes loaded at SS and FF together, because hold
buffers on the shared clk_core tree serve every mode.

Post-route repair
~~~~~~~~~~~~~~~~~

The routed layout is filled and then repaired once more on extracted wires
(``flow/eco.tcl``), in func_A, func_B and scan_shift at SS and FF together.
Setup is repaired to 0 and hold to the flow's 10 ps margin, since hold at FF
fell from 10 ps at global route to about 6 ps after detailed routing. Slew is
repaired after the hold repair with a 10% margin, because a hold buffer of
this stage once reached 325.7 ps of input slew against its 320 ps limit. The
stage takes the wires off every net of a cell that it added, resized or moved,
routes those nets again with the SRAM pin edge strips in place, refills the
rows and writes the final database. Its log gives the counts, or states that
nothing changed. Later functional changes are made in the same way on its
output, and metal-only changes by the ECO stage ("Metal-only ECO").

Speed grades
------------

From release 3.0 the block has two speed grades, which differ only in the
clk_core frequency. At 1.35 GHz clk_core has a period of 740.74 ps in rate A
and 1,481.48 ps after the divider in rate B, with 3% of each period as setup
uncertainty (22.2 ps on clk_core). The layout is placed, its trees built and
repaired and the post-route stage run against ``constraints/1350``, and the
1.125 GHz grade is judged on the same routed database with
``constraints/1125``.

Release 2.1.1 at 740.7 ps
~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of this subsection comes from one run of ``make grade-paths`` on
the routed database of release 2.1.1's release run (build folder ``REL211``),
which was built for 1.125 GHz. It times func_A at SS flat on the layout's own
SPEF, once with ``constraints/1350`` and once with ``constraints/1125``.

.. code-block:: text

   make grade-paths GRADE_PLAN_DEF=REL211/eco/release_2_1_1/layout/6_final.def \
       GRADE_PLAN_SPEF=REL211/eco/release_2_1_1/layout/6_final.spef \
       GRADE_PLAN_SIGNOFF_REPORT=REL211/signoff/cyllene_pcon_2_1_1/report.json

The database already meets 740.7 ps, with +67.9 ps of setup slack on
clk_core_mux and no failing endpoint. At 888.9 ps it has 211.6 ps against the
215.5 ps of release 2.1.1's sign-off, which extracts its own SPEF and reads
its own copy of the sequential Liberty (the 3.9 ps were not divided between
the two). The worst path is a carry chain of 20 SLVT cells:

.. code-block:: text

   Startpoint: u_fill_control/upstream[0]$_SDFF_PP0_
                   35.1    2.8  309.3 ^ u_fill_control/upstream[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        1    0.6   24.1   13.1  933.6 ^ _47050_/Y (NOR2x1_ASAP7_75t_SL)
                   28.7    1.0 1004.1 ^ u_fill_control/fullness[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                 67.9   slack (MET)

The 2,000 worst endpoints of the core clocks fall into 39 classes by start and
end unit and kind of endpoint. A class that loses its margin takes the first
lever that fits its worst path: placement for a span over 50 um or a wire
share over 5%, Vt for over 25% of LVT cells, useful skew for a capture clock
over 15 ps early, a pipeline stage for 16 cells or more, and sizing otherwise.

.. table:: Worst path classes at 740.7 ps, all register to register (make grade-paths, release 2.1.1)

   ===================================  =========  ========  =====  =====  =========  ==============
   Start unit to end unit               Endpoints  Worst     Depth  Span   LVT share  First lever
   ===================================  =========  ========  =====  =====  =========  ==============
   u_fill_control                       30         67.9 ps   20     6 um   0%         pipeline stage
   u_rs_decoder                         792        77.8 ps   12     4 um   67%        Vt
   u_chunk_extractor to u_fill_control  7          91.2 ps   17     4 um   29%        Vt
   u_dp_tx to u_mtp_packer              40         95.4 ps   14     6 um   93%        Vt
   u_mtp_packer                         248        99.9 ps   9      64 um  89%        placement
   u_dp_tx                              81         100.5 ps  17     36 um  82%        Vt
   u_chunk_fifo                         149        110.2 ps  11     27 um  100%       Vt
   u_lane_buffer to u_chunk_extractor   17         116.1 ps  10     72 um  80%        placement
   ===================================  =========  ========  =====  =====  =========  ==============

Each rate gate enable is launched on the falling edge of its own clock. The
OCV derate (0.95 early, 1.05 late) costs the worst path 29.9 ps net of the
28.4 ps that pessimism removal returns, as timing it with no derate shows.

.. table:: Clock budget at 740.7 ps, func_A at SS (make grade-paths, release 2.1.1)

   ============================================  ===============  ========
   Item                                          Delay or setup   Hold
   ============================================  ===============  ========
   clk_core insertion, latest sink               37.7 ps
   clk_core_div2 insertion, latest sink          147.3 ps
   clk_core_mux insertion, mean and latest sink  305.1, 323.8 ps
   OCV derate on the worst path, net             29.9 ps
   divider loop (``u_divider/D``)                608.6 ps         57.5 ps
   gate A enable, 370.4 ps available             221.9 ps         436.0 ps
   gate B enable, 740.7 ps available             533.3 ps         846.8 ps
   176 functional clock gate enables, worst      146.2 ps         140.6 ps
   ============================================  ===============  ========

The MTBF of a synchronizer is exp(t/τ) / (T0 f_clk f_data), with t the time
stage 1 has to settle. τ and T0 are not in the ASAP7 Liberty, so the figures
are bounds, not measurements. τ is taken as half to one FO4 delay at SS
(INVx1, 22.3 ps), T0 as stage 2's setup and hold window (28 to 40 ps), and
data change at most once a source period (a microsecond at a reset port).

.. table:: MTBF of the worst synchronizers, rate A at SS (make grade-paths, release 2.1.1)

   ===============================================  ========  ========================  ===========  ============
   Synchronizer                                     Settling  Source, data rate         τ 11.1 ps    τ 22.3 ps
   ===============================================  ========  ========================  ===========  ============
   u_lane_buffer/u_leader/u_handshake_sync          584.8 ps  frl_rx_clk, 4 x 333 MHz   3.3e7 years  1.3e-4 years
   u_lane_buffer/u_write_sync                       603.0 ps  frl_rx_clk Gray, 333 MHz  7.6e8 years  1.3e-3 years
   u_dp_tx/u_write/u_departure_sync                 615.9 ps  dp_tx_clk Gray, 500 MHz   1.5e9 years  1.5e-3 years
   u_dp_tx/u_write/u_flush_leader/u_handshake_sync  631.1 ps  dp_tx_clk, 4 x 500 MHz    1.6e9 years  7.9e-4 years
   ===============================================  ========  ========================  ===========  ============

Between τ 11.1 and 22.3 ps the MTBF of the two-stage synchronizers on clk_core
and clk_core_mux falls from at least 3.3e7 years to under 2 years, and 1,000
years needs τ below 13.9 to 18.2 ps. A transistor-level estimate of τ near
11.5 to 12.3 ps for DFFHQNx1 and SDFHx1 was made outside the repository and is
reproduced by no target, so it is a weakness, not a result.

Base layers of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below were measured at the flow's final timing and by ``make
check-skew`` and ``make check-insertion`` on trial builds of release 3.0's RTL
at 1.35 GHz, not by sign-off. The release run's figures are in its run record.

In scan_shift the reset ports ``core_rst_n``, ``frl_rx_rst_n`` and
``dp_tx_rst_n`` start no hold or removal check, since the test program holds
them still through the shift and the scan shift simulation asserts it. A max
delay of one scan period, counted with the capturing tree's latency, bounds
them. From run A to run B the buffers before the first logic fell from 11 to 2
on ``core_rst_n`` and from 6 to 1 on the others (``scripts/port_buffers.py``),
and scan_shift setup on clk_core rose from +449.8 to +643.2 ps.

The tree repair round is judged by skew under a repair limit of 50 ps, near
the built trees' 45.6 ps spread. Judged by worst slack under the 80 ps limit,
as before, it left 50.7 ps (run B). Judged by skew under 80 ps, it kept a
round that raised the tree stage's estimate from 45.6 to 60.1 ps (run C). With
no repair round the skew is least, but setup falls (run C3).

.. table:: Trial builds, clk_core_mux (setup in func_A at SS, skew the worse of func_A and func_B)

   ===  ===============================  ========  =======  =======  =============================
   Run  Reset ports, tree repair         Setup     Skew SS  Skew FF  Insertion SS, func_A, func_B
   ===  ===============================  ========  =======  =======  =============================
   A    hold checked, by slack to 80 ps  +57.9 ps  41.2 ps  20.6 ps  317.6, 384.9 ps
   B    max delay, by slack to 80 ps     +68.3 ps  50.7 ps  32.3 ps  318.0, 385.1 ps
   C    max delay, by skew to 80 ps      +58.4 ps  37.1 ps  23.7 ps  306.1, 373.9 ps
   C2   max delay, by skew to 50 ps      +70.5 ps  36.4 ps  22.0 ps  304.3, 371.6 ps
   C3   max delay, no repair round       +51.3 ps  29.2 ps  17.0 ps  298.1, 365.3 ps
   ===  ===============================  ========  =======  =======  =============================

The bypass band turns soft before the spare cells are legalized. Hard until
scan stitching, it made the legalizer move a spare cluster 14 um north, and a
cell ended 24.5 um from a spare buffer (run C2). Soft, it leaves 19.9 um at
worst (run D, ``make check-spares``). The post-route stage repairs slew after
hold with a 10% margin, since the 1.125 GHz grade's sign-off found a hold
buffer's input at 325.7 ps against 320 ps.

Design for test
---------------

Scan flip-flops replace the plain flip-flops after the floorplan. Sixteen
chains are stitched after global placement, each from ``scan_in[i]`` to
``scan_out[i]``. The ASAP7 scan flip-flop has only an inverted output, so each
flip-flop inverts the shifted data. The registers of ``clock_control``
(divider, hand-over registers, rate synchronizers and reset synchronizers)
stay off the chains.

The chains are of equal length, so that the shift takes as many cycles as the
mean chain holds flip-flops. The longest chain may hold at most 1.02 times the
mean, which ``make check-floorplan`` holds. The flip-flops of each clock root
are ordered in a serpentine along vertical strips 10 um wide. The roots follow
one another from west to east by the mean x of their flip-flops, each starting
at the end nearer to where the one before it ended, and the whole sequence is
cut into sixteen equal parts. A chain can therefore pass from one root to the
next.

In test mode every root mux passes ``scan_clk``, but each root has a tree of
its own, with its own insertion delay. Where a chain changes root, a lockup
latch (DLLx1, transparent while its clock is low) is clocked by the root that
the chain leaves and placed beside the last flip-flop of that root. The latch
holds the bit launched at a rising edge while that root is high and passes it
when the root falls, so the flip-flop on the next root takes it at the
following rising edge, even with its clock up to half a period later. The
latch is not a shift stage, and a chain shifts as many cycles as it holds
flip-flops. ``make check-scan`` proves this by driving each root mux output
with its own copy of ``scan_clk``, the roots one step apart (half the scan
period over the number of roots) in the order in which the chains reach them
and then in the reverse order.

A synchronizer's first stage may feed only its second stage, so it neither
ends a chain nor drives a lockup latch. In the functional modes a lockup latch
feeds only a scan input that ``scan_en`` deselects, so its paths into the
next root's clock are bounded by the core period and have no hold check.

In test mode each reset synchronizer's output is replaced by its reset port.
That bypass is an instantiated inverter and AO22 behind the ``reset_bypass``
wrapper, kept by synthesis like the root clock muxes, so that the port reaches
the synchronized reset only through the ``test_mode`` term.

Spare cells
-----------

From release 2.1 the block carries spare cells in the base layers for
metal-only fixes. The spare stage (``flow/spare_cells.tcl``, database
``2_1_spares``) runs between global placement and scan stitching. Inserted
there, the spares are legalized with the logic, the spare scan flip-flops
are stitched like the others, and the clock trees and timing repair work
around them. The stage's settings (``spare_mix``, ``spare_cells_per_cluster``
and ``spare_reach``) are in ``flow/settings.tcl``.

The cluster sites are computed from the global placement by
``scripts/spare_sites.py``. The logic cells are grouped by k-means into one
cluster for every 900 logic cells, so that clusters stand denser where the
logic is denser. Clusters are then added until every logic cell and signal
pin lies within 18 um (Manhattan) of a site. Release 2.1 has 49 clusters
from the first rule and 30 from the second. Each cluster is placed as three
rows of about 2.9 um from its site upwards, narrow enough for the pin
channels between the macros.

.. list-table:: One spare cluster
   :header-rows: 1

   * - Cell
     - Instances (``spare_cNN_`` prefix)
     - Inputs
   * - ``INVx1``
     - ``inv_0``, ``inv_1``, ``inv_2``
     - tied low
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AO21x1``,
       ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``XOR2x1``, ``BUFx2``
     - ``nand2``, ``nor2``, ``and2``, ``or2``, ``ao21``, ``aoi21``,
       ``oai21``, ``ao22``, ``xor2``, ``buf``
     - tied low
   * - ``SDFHx1``
     - ``register_0``, ``register_1``
     - D tied low, clock and scan enable from the nearest flip-flops, scan
       input from stitching
   * - ``DFFASRHQNx1``
     - ``register_reset``
     - D tied low, set and reset tied high, clock from the nearest ungated
       flip-flop
   * - ``TIELOx1``
     - ``tie_low_logic``, ``tie_low_registers``
     - 
   * - ``TIEHIx1``
     - ``tie_high``
     - 

Each tie cell drives a net of its own name with ``_net`` added (such as
``spare_c07_tie_low_logic_net``). The gate inputs share one tie-low cell and
the register data inputs the other. Every spare register takes the clock net of the nearest ungated
scan flip-flop before the trees are built, so the trees balance it and
sign-off times it. A spare ``SDFHx1`` takes the scan enable net of its
nearest flip-flop, which lies as deep in the enable's buffer tree. Taken at
the port, the enable reached a spare near the pin too early for hold at the
change from shift to capture. The spare ``DFFASRHQNx1`` is on no chain,
since no ASAP7 scan flip-flop has an asynchronous set or reset.

After legalization the spares are fixed in place. Spare gates, tie cells and
tie nets are marked do-not-touch, so that repair neither sizes nor buffers
them. The spare registers are not, because the trees and the chains connect
them. The two tie cells of each revision strap (specification, "Spare cells
and metal revision") are placed beside the gate that reads the bit, fixed
and marked do-not-touch with their nets, so that a metal revision is a short
reroute.

.. list-table:: Spare cells of release 2.1 (release run of 2.1)
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 79
   * - spare cells, tie cells included
     - 1,501, 191.2 um2 (2.0% of 9,654 um2 of standard cells)
   * - utilization at the stitched global placement
     - 54.81%, and 54.03% without the spares
   * - scan chains
     - 16, with 14,205 flip-flops
   * - largest distance from a logic cell to the nearest spare of a kind,
       final layout
     - 23.3 um (Manhattan)

The utilization stays within one point of 54%, so release 2.1 keeps release
2.0's outline, pins and macro places. ``make check-spares`` holds the final
layout to the mix of every cluster, its tie-offs, and a reach of 24 um from
every logic cell to the nearest spare of each kind. Sign-off's frozen check
compares the outline, ports and pins with release 2.0's DEF (``make
release-2-0``), and ``make check-macros`` the macro places.

Metal-only ECO
--------------

A metal-only ECO is made on a copy of release 3.1's routed database, the
final database that main's files build. An ECO ``NAME`` is a folder
``eco/NAME/`` with the RTL change as a patch (``rtl.patch``) and the changed
points (``points.txt``), one ``register`` or ``strap`` line each with its
instance path, and sign-off entries of its own (``signoff.toml``). It is
listed in ``ECOS`` of ``mk/eco.mk`` with the layers that must stay
unchanged, the bench that proves it and its reason. The one ECO of the tree
is ``revision_3_1_1`` (``eco/revision_3_1_1``), a trial of metal revision 1
of release 3.1. ``make eco-NAME`` then runs these steps:

#. The patch is applied to a copy of ``rtl/``, which is synthesized with the
   frozen synthesis script and settings.
#. The cones of the listed registers and straps are compared over their
   boundary with the cones of the same registers in the start layout. Every
   net of both is evaluated (every pattern where a cone has up to 16
   boundary nets), and each start net that computes a needed value or its
   complement is reused. Only the rest is mapped, onto the spare kinds alone.
#. Each mapped gate takes the nearest free spare of its kind within 24 um of
   its endpoint and cone (``ECO_REACH``). A register that changes kind takes
   a spare of the new kind, and the old register's loads move to it, apart
   from its scan chain link. A strap moves its loads to the other tie cell.
#. The layout stage (``flow/spare_eco.tcl``) rewires the database copy,
   adds and moves no cell (fill included), and reroutes only the nets it
   touched.
#. The GDS is streamed, and ``scripts/eco_report.py`` compares the final DEF
   with the start DEF.

The stage stops on a router or antenna violation, on a setup or hold miss at
either corner of any mode, on a changed placement, and on a spare out of
reach. It maps plain logic only, so a new clock gate, latch or falling-edge
register stops it too. Its report (``eco_report.txt`` beside the ECO's
layout) lists the spares used by kind and cluster, the nets rerouted, and
the metal and via layers whose shapes changed, which are the masks of the
revision. The distance of each spare from its cone is in
``spares_used.tsv``.

Each ECO is signed off with its own configuration, which ``make
eco-configs`` generates from the 1.35 GHz grade's (``scripts/eco_config.py``),
``signoff/cyllene_pcon_3_1_1.toml`` for the trial. Its frozen check keeps the
base layers, ports, pin order, pins and outline against release 3.1's final
DEF and names the layers that must not change. The trial is not a release, so
``make signoff`` judges release 3.1 itself. Releases 3.0, 2.1.1 and 2.1 are
judged by ``make signoff RELEASE=3.0``, ``RELEASE=2.1.1`` and ``RELEASE=2.1``
in a clone of the commit that built them. Release 3.0's own trial
(``eco/revision_3_0_1``) stays in the tree and runs at commit ``38ac140``
(``make signoff-eco-revision_3_0_1`` there). The trials of release 2.1, retired at release 2.1.1,
and the masks of each change are listed in the integration notes, "Spare cells
and metal-only ECOs".
