source flow/settings.tcl
source flow/layout_settings.tcl
source flow/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
set step $::env(ROUTE_STEP)
if {$step eq "global"} {
    read_db $layout_dir/3_cts.odb
} else {
    # a trial may start the detailed route from another stage's database
    read_db $layout_dir/[expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "4_global_route.odb"}]
}
set ::clock_tree_built 1
source flow/modes.tcl
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
source flow/timing_report.tcl
source flow/hold_report.tcl
source flow/hooks.tcl
source flow/sram_keepout.tcl
source flow/port_buffers.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]

if {$step eq "global"} {
    add_sram_pin_keepouts $block $sram_pin_keepout

    # Where a supply strap ends under a wider strap above it, the grid holds
    # narrow via arrays inside a wider array of the same layers, and their cuts
    # stand 1 nm from the wider array's. The narrow arrays come out, since the
    # wider one joins the same two straps; left in, they gave 48 cut spacing
    # markers on V6.
    set removed 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            set arrays {}
            foreach box [$swire getWires] {
                if {[$box isVia] && [$box getBlockVia] ne "NULL"
                        && [[[$box getBlockVia] getBottomLayer] getName] in $stacked_via_layers} {
                    lappend arrays $box
                }
            }
            set inside {}
            foreach inner $arrays {
                foreach outer $arrays {
                    if {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax]
                            && [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]
                            && [$inner getDX] * [$inner getDY] < [$outer getDX] * [$outer getDY]} {
                        lappend inside $inner
                        break
                    }
                }
            }
            foreach box $inside {
                odb::dbSBox_destroy $box
                incr removed
            }
        }
    }
    puts "supply grid: $removed via arrays inside wider ones taken out"

    # global route; an overflow stops the stage here
    global_route -congestion_iterations $congestion_iterations -verbose \
        -congestion_report_file $layout_dir/4_congestion.rpt
    estimate_parasitics -global_routing
    report_stage_timing 4_global_route_before_repair

    # design rules, setup and hold on the global routes
    repair_design
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $layout_dir/4_congestion_design.rpt

    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    move_port_buffers $block $port_buffer_reach 4_global_route
    detailed_placement
    global_route -end_incremental -congestion_report_file $layout_dir/4_congestion_timing.rpt
    global_connect
    check_placement
    check_port_buffers $block $port_buffer_reach 4_global_route

    # antennas; the kit states no antenna rules and has no diode cell
    set antennas [check_antennas -report_file $layout_dir/4_antennas.rpt]
    puts "antenna violations at global route: $antennas"

    estimate_parasitics -global_routing
    report_design_area
    report_stage_timing 4_global_route
    report_stage_hold 4_global_route
    write_guides $layout_dir/4_global_route.guide

    # Detailed routing starts only from a route with timing nearly met, so
    # that a run of an hour is not spent on a layout that has to change.
    set failures {}
    foreach scene [get_scenes] {
        foreach {check limit} [list max $route_setup_slack_min min $route_hold_slack_min] {
            foreach path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -sort_by_slack] {
                set slack [get_property $path slack]
                if {$slack < $limit} {
                    lappend failures [format "%s %s slack %.1f ps at %s, under %.1f" [get_name $scene] \
                        $check $slack [get_full_name [get_property $path endpoint]] $limit]
                }
            }
        }
    }
    if {[llength $failures]} {
        write_db $layout_dir/4_global_route_unmet.odb
        foreach failure $failures {
            puts "FAIL: $failure"
        }
        error "global route: timing too far from met for detailed routing"
    }

    write_db $layout_dir/4_global_route.odb
    write_def $layout_dir/4_global_route.def
} else {
    set route_args [list -output_drc $layout_dir/5_route_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    hook detailed_route_options
    detailed_route {*}$route_args

    # The router may redraw the net of the gate that reads a drawn revision
    # strap, which the strap trial checks.
    if {[info exists ::env(STRAP_CHECK)]} {
        source flow/revision_straps.tcl
        check_revision_straps $block
    }

    # the SRAM pin edge strips served the router alone
    remove_sram_pin_keepouts $block

    set antennas [check_antennas -report_file $layout_dir/5_antennas.rpt]
    puts "antenna violations after detailed route: $antennas"
    set markers 0
    if {[file exists $layout_dir/5_route_drc.rpt]} {
        set channel [open $layout_dir/5_route_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "detailed route: $markers violations left"

    # the database goes out before extraction, which drops the router's patches
    write_db $layout_dir/5_routed.odb
    write_def $layout_dir/5_routed.def

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $layout_dir/5_routed.spef
    read_spef $layout_dir/5_routed.spef
    report_stage_timing 5_routed
    report_stage_hold 5_routed
}
