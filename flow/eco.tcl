source flow/settings.tcl
source flow/layout_settings.tcl
source flow/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
read_db $layout_dir/6_1_fill.odb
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

# extracted timing of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_2_eco_input.spef
read_spef $layout_dir/6_2_eco_input.spef
report_stage_timing 6_2_eco_input
report_stage_hold 6_2_eco_input

# master, place and nets of every cell but the fillers
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET SCAN}} {
                lappend nets [$iterm getMTerm] [$net getName]
            }
        }
        dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}
set before [cell_state $block]

# repair in every mode at both corners
remove_fillers
add_sram_pin_keepouts $block $sram_pin_keepout
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $eco_hold_margin
# Sign-off once found the input of a hold buffer of this stage at 325.7 ps
# of slew, against its 320 ps limit.
repair_design -slew_margin $eco_slew_margin
move_port_buffers $block $port_buffer_reach 6_final
detailed_placement
check_placement
check_port_buffers $block $port_buffer_reach 6_final
set after [cell_state $block]

# changed cells, and the nets whose pins they moved
set added 0
set removed 0
set resized 0
set moved 0
set touched [dict create]
dict for {name state} $after {
    lassign $state master location orient nets
    if {![dict exists $before $name]} {
        incr added
    } else {
        lassign [dict get $before $name] old_master old_location old_orient old_nets
        if {$master ne $old_master} {
            incr resized
        } elseif {$location ne $old_location || $orient ne $old_orient} {
            incr moved
        } elseif {$nets eq $old_nets} {
            continue
        }
        foreach {mterm net} $old_nets {
            dict set touched $net 1
        }
    }
    foreach {mterm net} $nets {
        dict set touched $net 1
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
        foreach {mterm net} [lindex $state 3] {
            dict set touched $net 1
        }
    }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"

# The wires of every touched net are taken out, so that the router draws
# them anew to the pins where they now stand.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
global_route -end_incremental -congestion_report_file $layout_dir/6_2_eco_congestion.rpt

if {$rerouted == 0} {
    remove_sram_pin_keepouts $block
    puts "eco: no cell changed and no net rerouted; the routed layout stands as it was"
} else {
    set route_args [list -output_drc $layout_dir/6_2_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
    hook detailed_route_options
    detailed_route {*}$route_args
    set markers 0
    if {[file exists $layout_dir/6_2_eco_drc.rpt]} {
        set channel [open $layout_dir/6_2_eco_drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts "eco: $rerouted nets rerouted, $markers router violations left"
    remove_sram_pin_keepouts $block
    set antennas [check_antennas -report_file $layout_dir/6_2_eco_antennas.rpt]
    puts "eco: antenna violations after rerouting: $antennas"
}

# refill the rows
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
