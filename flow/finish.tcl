source flow/settings.tcl
source flow/layout_settings.tcl
source flow/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/5_routed.odb
set ::clock_tree_built 1
source flow/modes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source flow/timing_report.tcl
source flow/hold_report.tcl
source flow/hooks.tcl
set block [ord::get_db_block]

# Every gap in the rows gets a filler. Decap cells stay out, because their
# M1 shapes can come too close to wires that are already routed.
filler_placement $filler_cells
global_connect
check_placement

# cells without fill, taps and macros
set cells 0
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {BLOCK CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "final: %d cells, %.1f um2" $cells $cell_area]

# the database goes out before extraction, which drops the router's patches
write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
report_stage_timing 6_final
report_stage_hold 6_final
