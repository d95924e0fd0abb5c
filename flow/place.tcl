source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_2_stitched.odb
source flow/modes.tcl
source flow/timing_report.tcl
source flow/hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The legalizer and check_placement take a partial blockage that covers taps
# as hard. Global placement has kept to the band's density by now, so the
# band goes on as a soft blockage.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        set box_corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        [odb::dbBlockage_create $block {*}$box_corners] setSoft
    }
}

# design rules, with buffer trees for scan_en and test_mode
estimate_parasitics -placement
repair_design
hook repair_design
detailed_placement

# setup in all modes at both corners; hold waits for the clock trees
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_design_area
report_stage_timing 2_3_placed

write_db $::env(LAYOUT_DIR)/2_3_placed.odb
write_def $::env(LAYOUT_DIR)/2_3_placed.def
