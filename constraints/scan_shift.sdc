# scan shift: scan_clk at every root; times in ps, loads in fF
source /opt/signoff/sdc.tcl

set scan_period 10000.0
set core_period 5000.0

# scan clock
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# clk_core still clocks the divider and the hand-over registers, which stay off the chains
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
# the clock tree stage sets ::building_clock_tree, since the tree builder fails on a clock generated at a
# register output
if {[info exists ::building_clock_tree] && $::building_clock_tree} {
    set div2_source [get_pins u_clock_control/u_gate_b/u_icg/GCLK]
} else {
    set div2_source [get_pins u_clock_control/u_divider/QN]
}
create_generated_clock -name clk_core_div2 -source [get_ports clk_core] -divide_by 2 $div2_source
set_clock_uncertainty -setup 300 [get_clocks clk_core_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_core_div2]

# test mode: every root takes scan_clk and every synchronized reset is its port
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports byp_out*]

# on-chip variation; the SRAMs have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64 */fakeregfile_64x64}]

# every port against the tester's scan clock, 4 ns of 10
set data_inputs [all_inputs -no_clocks]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Registers of the register port clocked by scan_clk feed CTRL.RATE into the hand-over registers on
# clk_core and its divided clock, which are asynchronous to it: bounded by the scan period, no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_core_div2}]
# the hand-over registers synchronize CTRL.RATE, so no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core clk_core_div2}]
# the active rate returns to the register port through a synchronizer on scan_clk
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core_div2] -to [get_clocks scan_clk]
# the register port synchronizes the active rate, so no hold check
set_false_path -hold -from [get_clocks clk_core_div2] -to [get_clocks scan_clk]
