# Every mode and grade of cyllene_pcon, set by the calling mode file: mode is func_A, func_B or
# scan_shift, and grade is 1125 or 1350 (clk_core in MHz). Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# grades
set grade_core_periods {1125 888.89 1350 740.74}
if {![dict exists $grade_core_periods $grade]} {
    error "unknown grade $grade"
}
if {$mode ni {func_A func_B scan_shift}} {
    error "unknown mode $mode"
}
set functional [expr {$mode ne "scan_shift"}]
set rate [expr {$mode eq "func_B" ? "B" : "A"}]

# periods
set scan_period 10000.0
if {$functional} {
    set core_period [dict get $grade_core_periods $grade]
    set setup_share 0.03
} else {
    # clk_core still clocks the divider and the hand-over registers in shift, which stay off the chains
    set core_period 5000.0
}
set div2_period [expr {2 * $core_period}]
if {$rate eq "A"} {
    set frl_period 3000.0
    set dp_period 2000.0
} else {
    set frl_period 5988.0
    set dp_period 4000.0
}
set pix_period 1683.5
set h_period 4000.0

proc clock_margins {name period} {
    global functional setup_share
    if {$functional} {
        set_clock_uncertainty -setup [expr {$setup_share * $period}] [get_clocks $name]
    } else {
        set_clock_uncertainty -setup 300 [get_clocks $name]
    }
    set_clock_uncertainty -hold 8 [get_clocks $name]
}

# scan_clk
# In the functional modes the root muxes keep the tester's clock from every register while test_mode is 0.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_core and its divided clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
clock_margins clk_core $core_period

# The divided clock is defined at the divider's output, so that gate B's enable check and the registers
# on the divided clock are timed in both rates. The tree builder fails on a clock generated at a register
# output, so the clock tree stage sets ::building_clock_tree and gets the same clock on gate B's output.
if {[info exists ::building_clock_tree] && $::building_clock_tree} {
    set div2_source [get_pins u_clock_control/u_gate_b/u_icg/GCLK]
} else {
    set div2_source [get_pins u_clock_control/u_divider/QN]
}
create_generated_clock -name clk_core_div2 -source [get_ports clk_core] -divide_by 2 $div2_source
clock_margins clk_core_div2 $div2_period

# clk_core_mux
# The unselected gate's input of the OR is held at 0 rather than its enable, so that the hand-over
# registers and both gates' enable checks stay timed in each rate. A combinational generated clock on
# the OR output keeps the latency from being traced through the gates' enable registers.
if {$functional} {
    if {$rate eq "A"} {
        set_case_analysis 0 [get_pins u_clock_control/u_rate_or/B]
        set core_master clk_core
        set mux_period $core_period
    } else {
        set_case_analysis 0 [get_pins u_clock_control/u_rate_or/A]
        set core_master clk_core_div2
        set mux_period $div2_period
    }
    create_generated_clock -name clk_core_mux -combinational -source [get_pins u_clock_control/u_rate_or/Y] \
        -master_clock [get_clocks $core_master] [get_pins u_clock_control/u_rate_or/Y]
    clock_margins clk_core_mux $mux_period
}

# PHY, pixel and fabric clocks
if {$functional} {
    create_clock -name frl_rx_clk -period $frl_period [get_ports frl_rx_clk]
    create_clock -name dp_tx_clk -period $dp_period [get_ports dp_tx_clk]
    create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
    create_clock -name hclk -period $h_period [get_ports hclk]
    foreach {name period} [list frl_rx_clk $frl_period dp_tx_clk $dp_period pix_clk $pix_period hclk $h_period] {
        clock_margins $name $period
    }
}

# test mode and scan enable
# In shift every root takes scan_clk and every synchronized reset is its port.
set_case_analysis [expr {!$functional}] [get_ports test_mode]
set_case_analysis [expr {!$functional}] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports byp_out*]

# on-chip variation
# The SRAMs have a typical view only.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]

set async_resets [get_ports {core_rst_n frl_rx_rst_n dp_tx_rst_n}]

if {!$functional} {
    # tester, every port against scan_clk at 4 ns of 10
    set data_inputs [all_inputs -no_clocks]
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -max 4000 $data_inputs
    set_input_delay {*}$outside -min 0 $data_inputs
    set_output_delay {*}$outside -max 4000 [all_outputs]
    set_output_delay {*}$outside -min 0 [all_outputs]

    # The test program holds the three resets still from the last capture through the whole shift, so
    # they start no hold or removal check in shift. The scan shift simulation asserts it. A change
    # between captures has a scan period to settle, counted with the capturing tree's latency, which
    # the hand-off models can show: without it the models were 204 ps off the flat netlist.
    set_max_delay $scan_period -from $async_resets
    set_false_path -hold -from $async_resets

    # Registers of the register port clocked by scan_clk feed CTRL.RATE into the hand-over registers on
    # clk_core and its divided clock, which are asynchronous to it: bounded by the scan period.
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_core_div2}]
    # the hand-over registers synchronize CTRL.RATE, so no hold check
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_core_div2}]
    # the active rate returns to the register port through a synchronizer on scan_clk
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core_div2] -to [get_clocks scan_clk]
    # the register port synchronizes the active rate, so no hold check
    set_false_path -hold -from [get_clocks clk_core_div2] -to [get_clocks scan_clk]
} else {
    # FRL receive
    # The PHY abuts, 40% of the period.
    set frl_inputs [get_ports {frl_rx_valid frl_rx_data*}]
    set outside [at_mean_arrival frl_rx_clk]
    set_input_delay {*}$outside -max [expr {0.4 * $frl_period}] $frl_inputs
    set_input_delay {*}$outside -min 0 $frl_inputs

    # DP transmit
    # The PHY abuts, 40% of the period.
    set dp_outputs [get_ports dp_tx_data*]
    set outside [at_mean_arrival dp_tx_clk]
    set_output_delay {*}$outside -max [expr {0.4 * $dp_period}] $dp_outputs
    set_output_delay {*}$outside -min 0 $dp_outputs

    # bypass bus
    # Its endpoints are far away, so it is timed from the clock pin.
    set_input_delay -clock pix_clk -max 900 [get_ports byp_in*]
    set_input_delay -clock pix_clk -min 0 [get_ports byp_in*]
    set_output_delay -clock pix_clk -max 850 [get_ports byp_out*]
    set_output_delay -clock pix_clk -min 0 [get_ports byp_out*]

    # AHB-Lite and the interrupt
    # hresetn is sampled on hclk by the address-phase registers.
    set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
    set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
    set outside [at_mean_arrival hclk]
    set_input_delay {*}$outside -max 1800 $ahb_inputs
    set_input_delay {*}$outside -min 0 $ahb_inputs
    set_output_delay {*}$outside -max 1800 $ahb_outputs
    set_output_delay {*}$outside -min 0 $ahb_outputs

    # asynchronous resets
    # They reach only reset synchronizers in the functional modes and keep a bound of one core period to
    # every synchronizer. Their release is synchronized, so they have no hold check.
    set_max_delay -ignore_clock_latency $core_period -from $async_resets
    set_false_path -hold -from $async_resets

    # scan ports
    # Scan inputs reach only the SI pins of the first flops, which scan_en = 0 deselects. They are held
    # at 0 so that they start no path. scan_out follows the last flop of its chain and has no functional
    # receiver.
    set_case_analysis 0 [get_ports scan_in*]
    set_output_delay -clock scan_clk -max 4000 [get_ports scan_out*]
    set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]
    set_false_path -to [get_ports scan_out*]

    # A lockup latch stands where a chain passes to another clock root, and feeds only the SI pin there,
    # which scan_en = 0 deselects. Its paths into the other clock are bounded by the core period and have
    # no hold check. Layout inserts the latches after placement, so earlier steps find none.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_max_delay -ignore_clock_latency $core_period -from $lockups
        set_false_path -hold -from $lockups
    }

    # clock-domain crossings
    # They carry Gray counts, synchronized levels, and held data whose qualifier is synchronized. Each is
    # bounded by the faster clock's period, so that a Gray count's bits arrive within one cycle of each
    # other, and has no hold check, since the receiver synchronizes it.
    proc bound_crossing {from to} {
        global periods
        set bound [expr {min([dict get $periods $from], [dict get $periods $to])}]
        set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    set periods [dict create clk_core $core_period clk_core_div2 $div2_period clk_core_mux $mux_period \
        frl_rx_clk $frl_period dp_tx_clk $dp_period hclk $h_period]

    # lane buffer pointers, flush handshake and reset flags
    bound_crossing frl_rx_clk clk_core_mux
    bound_crossing clk_core_mux frl_rx_clk
    # interleave buffer pointers, departure count, flush handshake and reset flags
    bound_crossing clk_core_mux dp_tx_clk
    bound_crossing dp_tx_clk clk_core_mux
    # register port: APPLY handshake and counter copies
    bound_crossing hclk clk_core_mux
    bound_crossing clk_core_mux hclk
    bound_crossing frl_rx_clk hclk
    bound_crossing hclk frl_rx_clk
    # CTRL.RATE into the hand-over registers, and the active rate back to the register port
    bound_crossing hclk clk_core
    bound_crossing hclk clk_core_div2
    bound_crossing clk_core_div2 hclk
}
