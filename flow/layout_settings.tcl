# clock trees
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_skew_limit 80.0
# The tree repair round may not raise a clock's skew beyond the built trees'
# own spread (45.6 ps worst before repair at 1.35 GHz).
set clock_repair_skew_limit 50.0
set sram_clock_pins {clk rclk wclk}

# SRAM clock pins end within this of their unit's registers, ps
set sram_clock_delay_cell BUFx4_ASAP7_75t_SL
set sram_clock_tolerance 10.0
set sram_clock_rounds 4

set clock_generation_port clk_core
set clock_divider u_clock_control/u_divider
set clock_divider_master DFFHQNx2_ASAP7_75t_SL
set clock_generation_cells {
    u_clock_control/u_divider
    u_clock_control/u_gate_a/u_icg
    u_clock_control/u_gate_b/u_icg
    u_clock_control/u_rate_or
}
set scan_enable_fanout_limit 100

# insertion delay at SS in the functional modes, ps
set insertion_limits {clk_core 420.0 clk_core_div2 420.0 clk_core_mux 420.0}
set insertion_limit_other 350.0

# timing repair after the trees
set hold_margin 10.0

# an input's only buffer stands within this distance of its pin, um
set port_buffer_reach 20.0

# routing
set routing_adjustment 0.25
set sram_pin_keepout 0.06
set stacked_via_layers {M6}
set congestion_iterations 100
set route_iterations 64

# detailed routing starts only above these slacks at global route, ps
set route_setup_slack_min -10.0
set route_hold_slack_min -5.0

# post-route repair, ps
set eco_setup_margin 0.0
set eco_hold_margin $hold_margin
set eco_slew_margin 10

# fill after routing
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
