source flow/settings.tcl
source flow/layout_settings.tcl
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set layout_dir $::env(LAYOUT_DIR)
set views_dir $::env(VIEWS_DIR)
set top $::env(TOP)

# abstract and netlist
if {$::env(VIEW_CORNER) eq "none"} {
    read_db $layout_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
    write_verilog -remove_cells [concat $filler_cells TAPCELL_ASAP7_75t_L] $views_dir/$top.v
    exit
}

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)

# One corner a session, because with both loaded the fast view takes the
# slow clock-to-output and hides hold misses at the level above.
foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach flavour {LVT SLVT} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}
read_db $layout_dir/6_final.odb
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# The driving cells of the constraints stay out of the view, since the model
# would add the clock port's driver to every arc. The level above gives its
# own drivers.
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell
set_propagated_clock [all_clocks]
read_spef $layout_dir/6_final.spef

write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top \
    $views_dir/${top}_${mode}_$corner.lib

