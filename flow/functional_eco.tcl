source flow/settings.tcl
source flow/layout_settings.tcl
set eco_hold_buffer BUFx2_ASAP7_75t_L
source flow/libraries.tcl
set layout_dir $::env(LAYOUT_DIR)
read_db $::env(ECO_START_DB)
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
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
set block [ord::get_db_block]
set db [ord::get_db]

# timing of the start layout on its own extraction
read_spef $::env(ECO_START_SPEF)
report_stage_timing 6_3_eco_start
report_stage_hold 6_3_eco_start

# master, place and signal nets of every cell but the fillers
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
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

remove_fillers
add_sram_pin_keepouts $block $sram_pin_keepout
global_route -start_incremental

# The patch names cells as the resynthesized netlist does. New cells take the
# layout's escaped form, so that they read like their neighbours in the DEF.
proc layout_name {name} {
    return [string map {/ \\/ [ \\[ ] \\]} $name]
}

proc start_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "functional eco: no cell $name in the start layout"
    }
    return $inst
}

proc patch_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
    }
    return $net
}

proc tie_net {block value} {
    global db eco_ties
    if {![info exists eco_ties($value)]} {
        set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
        set inst [odb::dbInst_create $block $master "eco_tie_$value"]
        set net [patch_net $block "eco_tie_net_$value"]
        [$inst findITerm [expr {$value ? "H" : "L"}]] connect $net
        set eco_ties($value) $net
    }
    return $eco_ties($value)
}

proc reference_net {block reference} {
    switch [lindex $reference 0] {
        new {
            return [patch_net $block [lindex $reference 1]]
        }
        pin {
            set iterm [[start_inst $block [lindex $reference 1]] findITerm [lindex $reference 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [patch_net $block "eco_out_[[$iterm getInst] getId]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm [lindex $reference 1]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "functional eco: no net on port [lindex $reference 1]"
            }
            return [$bterm getNet]
        }
        const {
            return [tie_net $block [lindex $reference 1]]
        }
    }
    error "functional eco: unknown reference $reference"
}

set channel [open $::env(ECO_PATCH)]
set patch [split [string trim [read $channel]] \n]
close $channel

# New registers are scan flops on the clock and scan enable nets of a changed
# neighbour, and enter its chain just ahead of it. Both then sit on the same
# clock root, so the chain needs no lockup latch there.
set new_cells {}
set new_registers 0
foreach line $patch {
    if {[lindex $line 0] ne "register"} {
        continue
    }
    lassign $line - name master neighbour output
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master -> drive flavour]} {
        error "functional eco: register $name is a $master, which has no scan twin"
    }
    set next [start_inst $block $neighbour]
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] [layout_name $name]]
    [$inst findITerm CLK] connect [[$next findITerm CLK] getNet]
    [$inst findITerm SE] connect [[$next findITerm SE] getNet]
    set chain_net [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$inst findITerm SI] connect $chain_net
    if {$output eq ""} {
        set output "eco_scan_[$inst getId]"
    }
    set output_net [patch_net $block $output]
    [$inst findITerm QN] connect $output_net
    [$next findITerm SI] connect $output_net
    $inst setLocation {*}[$next getLocation]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    incr new_registers
}

# cone cells and their connections
foreach line $patch {
    if {[lindex $line 0] eq "cell"} {
        lassign $line - name master
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        if {$inst eq "NULL"} {
            error "functional eco: cannot create $name ($master)"
        }
        lappend new_cells $inst
    }
}
foreach line $patch {
    if {[lindex $line 0] eq "connect"} {
        lassign $line - name pin
        [[$block findInst $name] findITerm $pin] connect [reference_net $block [lrange $line 3 end]]
    }
}

# changed registers onto their new cones
set old_inputs {}
foreach line $patch {
    if {[lindex $line 0] ne "drive"} {
        continue
    }
    set register [start_inst $block [lindex $line 1]]
    set data [$register findITerm D]
    set old [$data getNet]
    if {$old ne "NULL"} {
        $data disconnect
        lappend old_inputs [$old getName]
    }
    $data connect [reference_net $block [lrange $line 2 end]]
}

# Gates that fed only the changed registers now drive nothing. They go
# backwards from the old inputs, and a gate that still drives a load stays.
proc has_load {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells 0
set pending [lsort -unique $old_inputs]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [has_load $net]} {
        continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]} {
        continue
    }
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
            set live 1
        }
    }
    if {$live} {
        continue
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
            lappend pending [$input getName]
        }
    }
    puts "eco: removed [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    incr removed_cells
}
puts "eco: patch of $new_registers new registers and [expr {[llength $new_cells] - $new_registers}] cone cells,\
    $removed_cells dead gates removed"

# A data input whose only load is a buffer far from its pin has a long
# port wire, which a timing model can hold only as one lumped capacitance on
# the port, and the models then ask several ps more input setup than the flat
# netlist. Each such buffer moves next to its pin.
set dbu [$block getDbUnitsPerMicron]
set port_buffer_reach [expr {20 * $dbu}]
set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] != 1} {
        continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    set master [$buffer getMaster]
    if {![string match BUFx* [$master getName]]} {
        continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $port_buffer_reach} {
        continue
    }
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    puts "eco: port buffer [$buffer getName] of [$bterm getName] moves next to its pin"
}

# Each new cell starts at the mean place of the cells on its nets, placed
# ones first, and the legalizer takes it from there.
proc net_neighbours {inst} {
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
                lappend places [$neighbour getLocation]
            }
        }
    }
    return $places
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set places [net_neighbours $inst]
        if {[llength $places] == 0} {
            continue
        }
        set x 0
        set y 0
        foreach place $places {
            incr x [lindex $place 0]
            incr y [lindex $place 1]
        }
        $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
        $inst setPlacementStatus PLACED
    }
}

# The new paths all end at a D or SI pin of a patched register or of the
# neighbour that a new register now feeds in its chain.
set patch_pins {}
foreach line $patch {
    switch [lindex $line 0] {
        register {
            lappend patch_pins [lindex $line 1]/SI [lindex $line 3]/SI
        }
        drive {
            lappend patch_pins [lindex $line 1]/D
        }
    }
}
set patch_pins [get_pins [string map {[ \\[ ] \\]} [lsort -unique $patch_pins]]]

# worst slack of each patch endpoint under a margin, over every scene
proc short_endpoints {pins delay margin} {
    set endpoints [dict create]
    foreach scene [get_scenes] {
        foreach path [find_timing_paths -scenes $scene -to $pins -path_delay $delay -slack_max $margin \
                -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path slack]
            if {![dict exists $endpoints $name] || $slack < [lindex [dict get $endpoints $name] 0]} {
                dict set endpoints $name [list $slack $pin [get_name $scene]]
            }
        }
    }
    return $endpoints
}

# The patch is timed on the start layout's wires, with none of its own yet,
# which errs short for hold.
proc report_patch_slack {pins} {
    foreach delay {max min} {
        dict for {name item} [short_endpoints $pins $delay 1e6] {
            lassign $item slack pin scene
            puts [format "eco: %-5s %8.1f ps %-14s %s" [expr {$delay eq "max" ? "setup" : "hold"}] $slack $scene $name]
        }
    }
}
puts "eco: [llength $patch_pins] patch endpoints, worst slack over the scenes before repair"
report_patch_slack $patch_pins

# Hold is mended with a delay buffer ahead of each short endpoint, a few
# rounds at most. repair_timing -hold would also pad thousands of start
# endpoints that meet the margin narrowly.
set hold_buffers 0
set dbu [$block getDbUnitsPerMicron]
set hold_short [short_endpoints $patch_pins min $eco_hold_margin]
for {set round 0} {$round < 4 && [dict size $hold_short] > 0} {incr round} {
    dict for {name item} $hold_short {
        set pin [lindex $item 1]
        set owner [$block findInst [get_full_name [get_property $pin instance]]]
        lassign [$owner getLocation] x y
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_hold -net_name eco_hold_net
        incr hold_buffers
    }
    set hold_short [short_endpoints $patch_pins min $eco_hold_margin]
}
if {[dict size $hold_short] > 0} {
    error "functional eco: [dict size $hold_short] patch endpoints still under the hold margin"
}

# Setup repair may only size and buffer the patch, so every start cell is
# held untouched while it runs.
set setup_short [short_endpoints $patch_pins max $eco_setup_margin]
if {[dict size $setup_short] > 0} {
    set_dont_touch [get_cells *]
    unset_dont_touch [get_cells eco_*]
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
    unset_dont_touch [get_cells *]
    set setup_short [short_endpoints $patch_pins max $eco_setup_margin]
}
if {$hold_buffers > 0 || [dict size $setup_short] > 0} {
    puts "eco: worst slack over the scenes after repair"
    report_patch_slack $patch_pins
}
puts "eco: $hold_buffers hold buffers, [dict size $setup_short] endpoints failing setup after repair"

# Only new cells and the port buffers move: every other start cell is
# locked while the legalizer runs, and gets its own status back afterwards.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]] && $inst ni $port_buffers} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement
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

# wires of the touched nets only; the router draws them anew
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
global_route -end_incremental -congestion_report_file $layout_dir/6_3_eco_congestion.rpt

set route_args [list -output_drc $layout_dir/6_3_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
hook detailed_route_options
detailed_route {*}$route_args
set markers 0
if {[file exists $layout_dir/6_3_eco_drc.rpt]} {
    set channel [open $layout_dir/6_3_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "eco: $rerouted nets rerouted, $markers router violations left"
remove_sram_pin_keepouts $block
set antennas [check_antennas -report_file $layout_dir/6_3_eco_antennas.rpt]
puts "eco: antenna violations after rerouting: $antennas"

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
