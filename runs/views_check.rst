Timing models against flat timing at byp_in[99]
=================================================

On the release layout ``make check-views`` fails because the func_B model at
FF asks 3.34 ps more input setup at ``byp_in[99]`` than the flat netlist with
its parasitics. The views were rebuilt from the release run's routed database
(layout stages held with ``make -o``) and gave the same tables as the release,
figure for figure.

Cause
-----

The first cell of ``byp_in[99]`` (``rebuffer1970``) is placed 68 um from the
pin, so the port's net carries 15.1 fF of wire against 0.4 fF on
``byp_in[98]``. The model gives the pin one capacitance of 15.73 fF, wire
included, and its setup table starts at the pin with the wire inside the
arc. Both views drive the port with the SDC's driving cell (BUFx4_ASAP7_75t_R,
zero input transition). In the flat netlist that cell drives the wire with its
resistance, which shields part of the capacitance. In the model it drives
15.73 fF lumped at the pin and comes out 3.64 ps slower.

The flat path at FF in func_B, from the port to ``u_bypass_pipe/stage1[99]``:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1   15.732   29.181    8.937    8.937 v byp_in[99] (in)
                     36.965    8.198   17.136 v rebuffer1970/A (BUFx4_ASAP7_75t_L)
                                      204.136   data arrival time
        1    2.659    9.474    2.200 1685.700 ^ pix_clk (in)
                               -9.406 1711.257   library setup time
                                      1507.121   slack (MET)

The same port on the model, and the setup table's lookup:

.. code-block:: text

   Fanout      Cap     Slew    Delay     Time   Description
        1   15.732   25.024   12.581   12.581 v byp_in[99] (in)
        1    2.659    9.531    2.284 1685.784 ^ pix_clk (in)
                             -118.913 1516.366   library setup time
                                      1503.785   slack (MET)

   pix_clk ^ -> byp_in[99] v
   ------- related_pin_transition = 9.5314
   |       constrained_pin_transition = 25.0236
   |        20.0000     40.0000
   v      --------------------
   5.0000 | 118.8700     122.8300
   10.0000 | 117.8200     121.7800
   Table value = 118.9131

Against the flat figure of 176.38 ps the model's 179.72 ps splits into the
driving cell (+3.64 ps), the clock port's driver (-0.08 ps, the same effect on
the clock pin's 2.7 fF) and the setup table (-0.23 ps). OpenSTA on the same
files gives the model's slack exactly and a flat slack 0.10 ps larger
(1507.220 ps), so the open timer sees the same difference at 3.44 ps. Every
check over the limit is on ``byp_in[99]`` or ``byp_in[36]``, and in each the
driving cell's share leaves at most 0.73 ps of the difference at FF and
1.21 ps at SS.

The other causes were tested as follows.

* The driving cell and input transition of the model's constraints: the
  func_B FF model written with the driving cell on ``byp_in[99]``, or with a
  25 ps input transition on it, is identical byte for byte to the model
  written without. The model writer samples each input with its own ramps and
  takes neither.
* The table's index points (0, 5, 10, 20, 40, 80, 160 and 300.7 ps at the
  port): flat timing with a 25.02 ps ramp at the port lies 0.15 ps from the
  straight line between its values at 20 and 40 ps, so interpolation costs
  0.15 ps at most here.
* The clock: with zero data slew the model's table equals flat timing with
  ideal ramps at both ports to 0.01 ps (113.53 ps at a 5 ps clock ramp), so
  the model carries the propagated clock latency. The clock port's driver
  differs by 0.08 ps.

Fix
---

The failure stays. The difference lies in representing a 15 fF wire with its
resistance by one lumped pin capacitance, which the model writer does and
which the project cannot set from outside. The writer takes no index points,
driver or wire model from the project, and the constraints it is given do not
change the model. The limit and the figures compared are unchanged. The
remedy is in the layout, with the first cell of these ports placed near the
pin as for ``byp_in[98]``, and the layout was left as released.

The check now names the cause. Each input's row records the arrival at the
port itself, and ``make check-views`` lists every check over the limit with
the driving cell's share.

.. code-block:: text

   FAIL port timing: func_B FF byp_in[99] input setup: the model is +3.34 ps off the flat netlist, with the driving cell +3.64 ps slower into the port
   FAIL port timing: func_A FF byp_in[99] input setup: the model is +3.34 ps off the flat netlist, with the driving cell +3.64 ps slower into the port
   FAIL port timing: func_B SS byp_in[99] input setup: the model is +3.10 ps off the flat netlist, with the driving cell +3.65 ps slower into the port
   FAIL port timing: 20 checks over the limit of 2.0 ps

``check-selftest`` runs the check on a case of the func_B FF tables, which it
passes, and on the same case with ``byp_in[99]`` added, which it rejects.

Worst ports
-----------

Port loads are the model's pin capacitance. Distances are from the pin to the
first cell, in x plus y. Differences are model minus flat.

.. list-table:: Worst input checks, release views and views of this work, ps
   :header-rows: 1

   * - Port
     - Load, fF
     - Distance, um
     - Mode, corner, check
     - Release
     - This work
     - Driving cell
   * - byp_in[99]
     - 15.73
     - 68.9
     - func_B FF setup
     - +3.34
     - +3.34
     - +3.64
   * - byp_in[99]
     - 15.73
     - 68.9
     - func_B FF hold
     - -2.95
     - -2.95
     - +3.25
   * - byp_in[99]
     - 15.65
     - 68.9
     - func_B SS setup
     - +3.10
     - +3.10
     - +3.65
   * - byp_in[99]
     - 15.73
     - 68.9
     - scan_shift FF setup
     - +3.03
     - +3.03
     - +3.64
   * - byp_in[36]
     - 12.42
     - 71.2
     - func_B FF setup
     - +2.76
     - +2.76
     - +3.11
   * - byp_in[136]
     - 9.47
     - 71.9
     - func_B FF setup
     - +1.68
     - +1.68
     - +1.81
   * - byp_in[42]
     - 9.76
     - 67.5
     - func_B FF setup
     - +1.39
     - +1.39
     - +1.53
   * - byp_in[98]
     - 0.97
     - 3.5
     - func_B FF setup
     - -0.05
     - -0.05
     - +0.01

Not checked
-----------

* Only the SDC's driver was compared. A weaker driver at the top sees a
  different share of the wire, and the model's table was not compared with
  flat timing under other drivers. With an ideal ramp at the port, the table
  rises more slowly with the ramp than flat timing does, by 1.9 ps at 20 ps
  and 2.8 ps at 80 ps, which partly offsets the driver's error here.
* The layout of run 4, whose views met the limit at 1.11 ps, was not
  examined.
* The sign-off run and the layout stages were not rerun.

Release 2.0
-----------

Release 2.0 was rebuilt from synthesis, and its timing repair again left the
only load of many data inputs far from the pin. The views of ``a3cd088``
failed ``make check-views`` at 9.72 ps (``byp_in[52]``, func_B, SS, input
setup). On that commit's clock tree database, 162 single-load data inputs had
their first cell 45 to 104 um from the pin, most of them hold buffers of the
bypass inputs, which hold repair adds next to the first register stage.

Fix: the flow itself now moves each such buffer (a buffer or hold delay cell)
to its pin after the timing repair at global route and after the post-route
repair, before the legalizer runs, and fails the stage if one stays more
than 20 um away (``flow/port_buffers.tcl``; implementation plan, Pins). The
stage's check was run on the clock tree database before the move, where it
failed on all 162 ports, and after the move and legalization, where the
first cells lay at most 16.7 um from their pins.

Main build of ``d4c9c16`` (layout stages, then ``make views`` and ``make
check-views``): the global route stage moved 162 buffers, the post-route
repair none, and the first cells lie at most 16.4 um from their pins. The
models come within 1.44 ps of flat timing (``hrdata[0]``, scan_shift, SS,
output, latest), and ``make check-views`` passes. ``byp_in[52]`` in func_B at
SS now differs by -0.03 ps in setup (242.78 ps in the model, 242.81 ps flat).
The two notes on ``core_rst_n`` in scan_shift, which is captured by a clock
made inside the block and so has no counterpart in the model, are printed as
before and not judged.

The release run of ``4e4bfc9``, whose clock tree stage also delays the SRAM
clock pins, gave the same result in its own clone: the models within
1.45 ps of flat timing (``hrdata[0]``, scan_shift, SS, output), and ``make
check-views`` passes.

Clock roots, outline of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of ``e5a1cbb``, the first with the smaller outline of release
2.0 (implementation plan, Floorplan), passed sign-off and every project check,
and in its clone ``make views`` built every view, but ``make check-views``
failed: the scan_shift model at SS put eight ``hrdata`` outputs 2.01 to
2.15 ps later than the flat netlist (``hrdata[0]``: 849.37 ps in the model,
847.22 ps flat, latest arrival).

The difference sits at the clock port. The tree builder had put the root
buffer of scan_clk (``clkbuf_0_scan_clk``) 60.6 um from its pin, and the root
of clk_core 59.6 um from its pin, so the port nets carried 7.1 and 7.5 fF of
wire (scan_clk: 4.2 fF in the release run of ``4e4bfc9``). On ``hrdata[0]``
the SDC's driving cell takes 17.50 ps into scan_clk's distributed wire in the
flat netlist, and 19.42 ps into the model's 9.46 fF lumped at the pin, the
same effect as on ``byp_in[99]`` above.

Fix (``ab78c73``): the clock tree stage moves the only load of each clock
input, its root buffer, next to the pin and fails if one stays beyond 20 um,
and the later stages hold clock inputs as they hold data inputs. On a trial
build with the same floorplan and placement (layout stages from the clock
trees on, then ``make views`` and ``make check-views``) two roots moved, by
59.6 and 60.6 um, and the models came within 1.49 ps of flat timing
(``hrdata[0]``, scan_shift, SS, output, latest); ``make check-views`` passes.
The rest of ``hrdata[0]``'s difference was not traced.

The release run of ``05dd620`` (the same floorplan, with the roots at their
pins) gave the trial's result in its own clone: the models within 1.49 ps of
flat timing (``hrdata[0]``, scan_shift, SS, output, latest), and ``make
check-views`` passes.
