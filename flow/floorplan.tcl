source flow/settings.tcl
source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}

read_verilog $::env(NETLIST)
link_design $::env(TOP)
source flow/modes.tcl

set layout_dir $::env(LAYOUT_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist area, and what the scan flops will add
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area - $area \
            + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
    }
}
puts [format "netlist: standard cells %.1f um2, macros %.1f um2, scan flops add %.1f um2" \
    $cell_area $macro_area $scan_area]

# macros by master, in data-flow order
proc macros_of {block master_name} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}
set lane_buffers [macros_of $block $lane_buffer_master]
set chunk_banks [macros_of $block $chunk_bank_master]
set interleave_buffers [macros_of $block $interleave_master]
foreach {group count} [list lane_buffers 4 chunk_banks 4 interleave_buffers 4] {
    if {[llength [set $group]] != $count} {
        error "expected $count $group, found [llength [set $group]]"
    }
}

proc macro_width {block name} {
    set master [[$block findInst $name] getMaster]
    return [expr {double([$master getWidth]) / [$block getDbUnitsPerMicron]}]
}
proc macro_height {block name} {
    set master [[$block findInst $name] getMaster]
    return [expr {double([$master getHeight]) / [$block getDbUnitsPerMicron]}]
}

# core size
# The core holds the netlist with its scan flops, the growth of timing-driven
# placement, the macros and the taps at the target utilization, so the target
# is met by the placed design and the clock trees come on top. Taps are
# estimated from the rows (two endcaps and one tap each 2 x tap_distance) and
# from the row pieces beside the macro row, about thirteen pieces of two
# endcaps.
set tap_cell [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_cell getWidth]) * [$tap_cell getHeight] / $dbu / $dbu}]
set macro_rows 0
set macro_width_sum 0.0
foreach name [concat $lane_buffers $chunk_banks $interleave_buffers] {
    set macro_rows [expr {max($macro_rows, int([macro_height $block $name] / $row_height))}]
    set macro_width_sum [expr {$macro_width_sum + [macro_width $block $name]}]
}
set fixed_width [expr {$macro_width_sum + 2 * $macro_edge_gap + $macro_back_gap}]
set row_width_min [expr {$fixed_width + 11 * $pin_channel_min + $ahb_gap_min}]

# A netlist too small for the macro row gets the narrowest core that holds the
# row, and then falls short of the target utilization.
set rows_min [expr {int(ceil($row_width_min / $core_aspect / $row_height))}]
set tap_estimate 0.0
for {set pass 0} {$pass < 3} {incr pass} {
    set core_needed [expr {($cell_area * (1 + $placement_growth) + $scan_area + $macro_area + $tap_estimate) \
        / $target_utilization}]
    set rows [expr {max($rows_min, int(round(sqrt($core_needed / $core_aspect) / $row_height)))}]
    set core_height [expr {$rows * $row_height}]
    set sites [expr {int(round($core_aspect * $core_height / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set taps_per_row [expr {ceil($core_width / (2.0 * $tap_distance)) + 2}]
    set tap_estimate [expr {($rows * $taps_per_row + $macro_rows * 26) * $tap_area}]
}

# The outline is frozen in the settings with the release. The estimate above
# still runs, so a netlist that has drifted from the frozen one is reported.
if {$rows != $frozen_rows} {
    puts "the netlist alone would give $rows rows; the frozen outline has $frozen_rows"
}
set rows $frozen_rows
set core_height [expr {$rows * $row_height}]
set sites [expr {int(round($core_aspect * $core_height / $site_width))}]
set core_width [expr {$sites * $site_width}]

set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin_x}]
set die_uy [expr {$core_uy + $core_margin_y}]
puts [format "core %.3f x %.3f um, %d rows of %d sites, die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_ux $die_uy]
if {$rows == $rows_min} {
    puts "the macro row sets the core width"
}

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# The spare width is shared out over the pin channels and the AHB gap, each
# over its minimum. The two shared chunk bank channels and the AHB gap, which
# is also the last lane buffer's pin channel, take two shares each.
set channel_units 13
set spare [expr {$core_width - $row_width_min}]
set channel [expr {$pin_channel_min + $spare / $channel_units}]
set ahb_gap [expr {$ahb_gap_min + 2 * $spare / $channel_units}]
puts [format "pin channels %.2f um, shared chunk bank channels %.2f um, AHB gap %.2f um" \
    $channel [expr {2 * $channel}] $ahb_gap]

# The placer puts a macro's pins on the M4 tracks, which can lift its top edge
# past the core. Such a macro goes down by whole track pitches until it fits.
proc place_in_row {block name x orientation top} {
    set dbu [$block getDbUnitsPerMicron]
    set pitch [expr {[[[ord::get_db_tech] findLayer M4] getPitch] / double($dbu)}]
    set y [expr {$top - [macro_height $block $name]}]
    set inst [$block findInst $name]
    for {set step 0} {$step < 4} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name $name -location [list $x [expr {$y - $step * $pitch}]] -orientation $orientation
        if {[[$inst getBBox] yMax] <= round($top * $dbu)} {
            break
        }
    }
    $inst setPlacementStatus FIRM
    return [expr {$x + [macro_width $block $name]}]
}

# lane buffers face east, toward the decoder
set x [expr {$core_lx + $macro_edge_gap}]
foreach name $lane_buffers {
    set x [place_in_row $block $name $x MY $core_uy]
    set x [expr {$x + $channel}]
}
set ahb_gap_lx [expr {$x - $channel}]
set x [expr {$x - $channel + $ahb_gap}]
set ahb_gap_ux $x

# chunk banks in facing pairs around a shared channel
foreach {west east} $chunk_banks {
    set x [place_in_row $block $west $x MY $core_uy]
    set x [expr {$x + 2 * $channel}]
    set x [place_in_row $block $east $x R0 $core_uy]
    set x [expr {$x + $macro_back_gap}]
}
set x [expr {$x - $macro_back_gap}]

# interleave buffers face west, toward the packer
foreach name $interleave_buffers {
    set x [expr {$x + $channel}]
    set x [place_in_row $block $name $x R0 $core_uy]
}
puts [format "macro row ends %.2f um from the east core edge" [expr {$core_ux - $x}]]

# pins
# The hand-off's pins are those of release 1.1, whose pin placer put each group
# in its part of its edge. Release 2.0's outline is smaller, so each pin keeps
# its edge, layer, size and place in the order along its edge: west pins stay
# where they were, east and north pins go out to the new edges, places along
# the south edge scale with the core width and those along the north edge with
# the AHB gap between the lane buffers and the chunk banks. Each pin then takes
# the nearest track at least pin_pitch from its neighbour and inside its part.
set_routing_layers -signal $signal_layers -clock $clock_layers

proc pin_part {name} {
    foreach {part patterns} $::pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $part
            }
        }
    }
    error "pin $name is in no group of the settings"
}

# first track and pitch of a layer's grid across an edge, in um
proc track_grid {block layer_name axis} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set coordinates [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {double([lindex $coordinates 0]) / $dbu}] \
        [expr {double([lindex $coordinates 1] - [lindex $coordinates 0]) / $dbu}]]
}

lassign $handoff_die handoff_die_x handoff_die_y
lassign $handoff_ahb_gap handoff_gap_lx handoff_gap_ux
set handoff_core_width [expr {$handoff_die_x - 2 * $core_margin_x}]
set gap_lx [tcl::mathfunc::max {*}[lmap name $lane_buffers {
    expr {[[[$block findInst $name] getBBox] xMax] / double($dbu)}}]]
set gap_ux [tcl::mathfunc::min {*}[lmap name $chunk_banks {
    expr {[[[$block findInst $name] getBBox] xMin] / double($dbu)}}]]
set middle [expr {($core_ly + $core_uy) / 2.0}]
set part_bounds [dict create \
    west_upper [list $middle $core_uy] west_lower [list $core_ly $middle] \
    east_upper [list $middle $core_uy] east_lower [list $core_ly $middle] \
    north_gap [list $gap_lx $gap_ux]]
foreach {part shares} $south_parts {
    lassign $shares low high
    dict set part_bounds $part [list [expr {$core_lx + $low * $core_width}] [expr {$core_lx + $high * $core_width}]]
}

# release 1.1's pins by edge: name, layer, size, place along the edge and the new place wanted
set channel [open $handoff_pins]
set lines [split [read $channel] "\n"]
close $channel
set edges [dict create west {} east {} south {} north {}]
foreach line $lines {
    if {![string match place_pin* $line]} {
        continue
    }
    if {![regexp {^place_pin -pin_name \{?([^ {}]+)\}? -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
            $line -> name layer x y width height]} {
        error "$handoff_pins: line not understood: $line"
    }
    if {$x < 1.0} {
        dict lappend edges west [list $name $layer $width $height $y $y]
    } elseif {$x > $handoff_die_x - 1.0} {
        dict lappend edges east [list $name $layer $width $height $y $y]
    } elseif {$y < 1.0} {
        set wanted [expr {$core_lx + ($x - $core_margin_x) * $core_width / $handoff_core_width}]
        dict lappend edges south [list $name $layer $width $height $x $wanted]
    } elseif {$y > $handoff_die_y - 1.0} {
        set wanted [expr {$gap_lx + ($x - $handoff_gap_lx) * ($gap_ux - $gap_lx) / ($handoff_gap_ux - $handoff_gap_lx)}]
        dict lappend edges north [list $name $layer $width $height $x $wanted]
    } else {
        error "$handoff_pins: $name at ($x, $y) is on no edge of release 1.1's die"
    }
}

# Places go to tracks in the old order: up to each pin's lower bound and its
# neighbour's place and pitch, then down to its upper bound, then are checked.
dict for {edge pins} $edges {
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set pins [lsort -real -index 4 $pins]
    set count [llength $pins]
    set places {}
    set lows {}
    set highs {}
    foreach pin $pins {
        lassign $pin name layer width height old wanted
        lassign [track_grid $block $layer $axis] first pitch
        set step [expr {int(round($pin_pitch / $pitch))}]
        lassign [dict get $part_bounds [pin_part $name]] low high
        lappend lows [expr {int(ceil(($low - $first) / $pitch - 1e-6))}]
        lappend highs [expr {int(floor(($high - $first) / $pitch + 1e-6))}]
        lappend places [expr {int(round(($wanted - $first) / $pitch))}]
    }
    for {set i 0} {$i < $count} {incr i} {
        set place [expr {max([lindex $places $i], [lindex $lows $i])}]
        if {$i > 0} {
            set place [expr {max($place, [lindex $places [expr {$i - 1}]] + $step)}]
        }
        lset places $i $place
    }
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set place [expr {min([lindex $places $i], [lindex $highs $i])}]
        if {$i < $count - 1} {
            set place [expr {min($place, [lindex $places [expr {$i + 1}]] - $step)}]
        }
        lset places $i $place
    }
    set moved 0.0
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $pins $i] name layer width height old wanted
        lassign [track_grid $block $layer $axis] first pitch
        set place [lindex $places $i]
        if {$place < [lindex $lows $i] || $place > [lindex $highs $i] \
                || ($i > 0 && $place < [lindex $places [expr {$i - 1}]] + $step)} {
            error "no track for pin $name on the $edge edge in its part, in release 1.1's order"
        }
        set along [expr {$first + $place * $pitch}]
        set moved [expr {max($moved, abs($along - $old))}]
        switch $edge {
            west {set location [list [expr {$width / 2.0}] $along]}
            east {set location [list [expr {$die_ux - $width / 2.0}] $along]}
            south {set location [list $along [expr {$height / 2.0}]]}
            north {set location [list $along [expr {$die_uy - $height / 2.0}]]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
    }
    puts [format "pins: %d on the %s edge in release 1.1's order, moved along it by %.3f um at most" \
        $count $edge $moved]
}
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin in $handoff_pins, such as [lindex $unplaced 0]"
}

# taps, with rows cut around the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# bypass band
set band [odb::dbBlockage_create $block [expr {round($core_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($core_ux * $dbu)}] [expr {round(($core_ly + $south_band_height) * $dbu)}]]
$band setMaxDensity $south_band_density

source flow/pdn.tcl

# utilization of the floorplan
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "utilization: %.1f%% now, %.1f%% with scan flops and placement growth" \
    [expr {100.0 * $placed_area / ($core_width * $core_height)}] \
    [expr {100.0 * ($placed_area + $scan_area + $placement_growth * $cell_area) / ($core_width * $core_height)}]]

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
