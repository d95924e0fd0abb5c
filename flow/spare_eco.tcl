source flow/settings.tcl
source flow/layout_settings.tcl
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

# every cell's master, place and orientation, fill and taps included
proc placement_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set before [placement_state $block]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start layout"
    }
    return $inst
}

proc find_iterm {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

# the net of a pin, made if the pin has none
proc pin_net {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set name [string map {/ _ [ _ ] _ . _} "eco_${inst_name}_$pin"]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $net setSigType SIGNAL
        $iterm connect $net
    }
    return $net
}

proc source_net {words} {
    set block [ord::get_db_block]
    lassign $words kind first second
    switch -- $kind {
        pin {
            return [pin_net $first $second]
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no port net $first"
            }
            return [$bterm getNet]
        }
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                error "eco: no net $first in the start layout"
            }
            return $net
        }
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
                $net setSigType SIGNAL
            }
            return $net
        }
        tie {
            set name [expr {$first eq "high" ? "spare_c${second}_tie_high_net" : "spare_c${second}_tie_low_logic_net"}]
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco: no tie net $name"
            }
            return $net
        }
        default {
            error "eco: cannot read the source '$words'"
        }
    }
}

# The spares and tie nets are do-not-touch, which blocks a change of their
# connections; each is released for its own change and held again after it.
proc reconnect {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set held [list]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $held {
        $object setDoNotTouch 1
    }
    return $old
}

# Whether a load pin is one of the given pins, or a buffer or inverter whose
# loads all are, such as a hold buffer on a scan chain link.
proc feeds_only {iterm pins {depth 0}} {
    if {[[$iterm getMTerm] getName] in $pins} {
        return 1
    }
    set inst [$iterm getInst]
    if {$depth > 4 || ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        set loads 0
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                if {![feeds_only $load $pins [expr {$depth + 1}]]} {
                    return 0
                }
                incr loads
            }
        }
        return [expr {$loads > 0}]
    }
    return 0
}

# connections of the patch
set touched [dict create]
set channel [open $::env(ECO_PATCH)]
set connections 0
foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    set words [split [string trim $line]]
    switch -- [lindex $words 0] {
        connect {
            lassign $words - inst_name pin
            set iterm [find_iterm $inst_name $pin]
            set net [source_net [lrange $words 3 end]]
            set old [reconnect $iterm $net]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
            }
            dict set touched [$net getName] 1
            incr connections
        }
        move_loads {
            lassign $words - from_inst from_pin to_inst to_pin
            set kept_pins [lrange $words 5 end]
            set from [[find_iterm $from_inst $from_pin] getNet]
            if {$from eq "NULL"} {
                error "eco: $from_inst/$from_pin drives no net"
            }
            set to [pin_net $to_inst $to_pin]
            set loads 0
            foreach iterm [$from getITerms] {
                if {[$iterm isInputSignal] && ![feeds_only $iterm $kept_pins]} {
                    reconnect $iterm $to
                    incr loads
                }
            }
            if {$loads == 0 || [llength [$from getBTerms]] != 0} {
                error "eco: $from_inst/$from_pin has $loads cell loads and [llength [$from getBTerms]] ports"
            }
            dict set touched [$from getName] 1
            dict set touched [$to getName] 1
            incr connections
        }
        default {
            error "eco: cannot read '$line'"
        }
    }
}
close $channel

# A net left with a driver and no load loses both, so that the old driver's
# output stands free like a spare's.
set removed_nets 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        $net setDoNotTouch 0
        foreach iterm $drivers {
            set inst [$iterm getInst]
            set held [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $inst setDoNotTouch $held
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
        dict unset touched $name
        incr removed_nets
    } elseif {[llength $drivers] != 1 && [llength [$net getBTerms]] == 0} {
        error "eco: net $name has [llength $drivers] drivers"
    }
}
puts "eco: $connections connections made, [dict size $touched] nets touched, $removed_nets nets left without load removed"

# no cell added, removed or moved, fill included
set after [placement_state $block]
if {$after ne $before} {
    error "eco: the placement changed"
}

# only the touched nets are routed again
add_sram_pin_keepouts $block $sram_pin_keepout
global_route -start_incremental
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $layout_dir/eco_congestion.rpt
set route_args [list -output_drc $layout_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1]
hook detailed_route_options
detailed_route {*}$route_args
remove_sram_pin_keepouts $block
set markers 0
if {[file exists $layout_dir/eco_drc.rpt]} {
    set channel [open $layout_dir/eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $layout_dir/eco_antennas.rpt]
puts "eco: [dict size $touched] nets rerouted, $markers router violations, $antennas antenna violations"
set channel [open $layout_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

if {[placement_state $block] ne $before} {
    error "eco: routing changed the placement"
}
check_placement

write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/6_final.spef
read_spef $layout_dir/6_final.spef
report_stage_timing eco
report_stage_hold eco

# the stage stops on a router violation or on a setup or hold miss in any scene
set worst_setup ""
set worst_hold ""
foreach scene [get_scenes] {
    foreach {check variable} {max worst_setup min worst_hold} {
        foreach path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -sort_by_slack] {
            set slack [get_property $path slack]
            if {[set $variable] eq "" || $slack < [set $variable]} {
                set $variable $slack
            }
        }
    }
}
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps" $worst_setup $worst_hold]
if {$markers > 0 || $antennas > 0 || $worst_setup < 0 || $worst_hold < 0} {
    error "eco: FAIL, the change does not close in metal"
}
