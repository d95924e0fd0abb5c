# floorplan
set target_utilization 0.54
set placement_growth 0.02
set core_aspect 2.0
set core_margin_y 1.08
set core_margin_x 2.16

# Outline of release 2.0: 411 rows of 4,110 sites, core 221.94 x 110.97 um,
# the size that the rule of the floorplan gives its netlist at 54%. Release
# 1.1 had 416 rows of 4,160 sites (224.64 x 112.32 um); the clock gates of 2.0
# took the place of about 2,000 hold multiplexers, and at that outline its
# placement came to 52.81%, outside the target.
set frozen_rows 411
set row_height 0.270
set site_width 0.054

# macro row
set macro_halo_x 1.0
set macro_halo_y 1.5
set pin_channel_min 6.0
set macro_back_gap 2.0
set ahb_gap_min 12.0
set macro_edge_gap 1.5
set lane_buffer_master fakeregfile_128x64
set chunk_bank_master fakeram_256x64
set interleave_master fakeregfile_64x64

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# bypass band along the south edge
set south_band_height 15.0
set south_band_density 30

# pins, by edge and part of the edge, in the order of release 1.1's hand-off,
# whose pins are in handoff_pins on its outline (die and AHB gap, um)
set handoff_pins flow/handoff_pins.tcl
set handoff_die {228.960 114.480}
set handoff_ahb_gap {56.918 70.131}
# least distance between neighbouring pins of an edge, as the pin placer left them
set pin_pitch 0.096
set pin_groups {
    west_upper   {frl_rx_valid frl_rx_data*}
    west_lower   {byp_in*}
    east_upper   {dp_tx_data*}
    east_lower   {byp_out*}
    north_gap    {hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
    south_west   {frl_rx_clk frl_rx_rst_n}
    south_centre {clk_core core_rst_n pix_clk hclk hresetn scan_clk scan_en test_mode scan_in* scan_out*}
    south_east   {dp_tx_clk dp_tx_rst_n}
}

# parts of the south edge as shares of the core width
set south_parts {
    south_west   {0.05 0.30}
    south_centre {0.40 0.60}
    south_east   {0.70 0.95}
}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7

# placement
set place_density 0.62
set scan_chain_count 16
# longest chain over the mean length
set scan_chain_balance 1.02
set scan_strip_width 10.0
set lockup_master DLLx1_ASAP7_75t_L
set scan_excluded {u_clock_control/*}
# first stages of the synchronizer wrappers, named u_*_sync
set scan_no_chain_end {*_sync/stage1[[$]*}

# spare cells: one cluster for every 900 logic cells, more where a cell or
# signal pin is over 18 um (Manhattan) from a cluster, and each cluster
# holding this mix
set spare_cells_per_cluster 900
set spare_reach 18.0
set spare_mix {
    INVx1_ASAP7_75t_L       {inv_0 inv_1 inv_2}
    NAND2x1_ASAP7_75t_L     {nand2}
    NOR2x1_ASAP7_75t_L      {nor2}
    AND2x2_ASAP7_75t_L      {and2}
    OR2x2_ASAP7_75t_L       {or2}
    AO21x1_ASAP7_75t_L      {ao21}
    AOI21x1_ASAP7_75t_L     {aoi21}
    OAI21x1_ASAP7_75t_L     {oai21}
    AO22x1_ASAP7_75t_L      {ao22}
    XOR2x1_ASAP7_75t_L      {xor2}
    BUFx2_ASAP7_75t_L       {buf}
    SDFHx1_ASAP7_75t_L      {register_0 register_1}
    DFFASRHQNx1_ASAP7_75t_L {register_reset}
}
