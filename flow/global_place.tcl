source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/1_floorplan.odb
source flow/modes.tcl
source flow/timing_report.tcl
source flow/hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/scan_swap.tcl

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_stage_timing 2_1_global

write_db $::env(LAYOUT_DIR)/2_1_global.odb
write_def $::env(LAYOUT_DIR)/2_1_global.def
