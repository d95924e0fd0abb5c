source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_2_stitched.odb
source flow/modes.tcl
source flow/timing_report.tcl
source flow/hooks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# design rules, with buffer trees for scan_en and test_mode
estimate_parasitics -placement
repair_design
hook repair_design
detailed_placement

# setup in all modes at both corners, with hold left for after the clock trees
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
global_connect
check_placement

estimate_parasitics -placement
report_design_area
report_stage_timing 2_3_placed

# threshold mix, against the 28% SLVT cap
set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
puts [format "SLVT: %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(LAYOUT_DIR)/2_3_placed.odb
write_def $::env(LAYOUT_DIR)/2_3_placed.def
