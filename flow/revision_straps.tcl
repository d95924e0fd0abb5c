# Revision straps drawn so that a metal revision changes M5 and V4 alone.
# The stage (STRAP_STEP=draw) runs after the global route, on
# 4_global_route.odb, and writes 4_straps.odb, from which the detailed route
# starts. Sourced without STRAP_STEP it only defines the procs, for the check
# after each detailed route and for the flip of a metal revision in the ECO
# stage (STRAP_STEP=flip runs a flip alone).
#
# Each bit's tie cells and the gate that reads the bit get a via stack each,
# up to a pad of their own on M4. An M5 wire runs from the gate's V4 to a V4
# on the used tie's pad and stops 50 nm short of a stub that the unused tie
# has on the same track, over a V4 on its own pad. A flip fills the gap in M5
# and takes out the used tie's V4. The V4s lie two M4 tracks or more apart,
# for the cut spacing. The nets are ordinary routed nets: the router keeps
# its spacing rules against them, which it did not against special wiring.
# It leaves the one-pin net of the unused tie as drawn and may redraw the
# gate's net, so check_revision_straps follows each detailed route.

proc strap_pairs {block} {
    set pairs {}
    foreach inst [$block getInsts] {
        if {![regexp {^(.*u_strap)(\\?/)u_tie_low$} [$inst getName] -> strap separator]} {
            continue
        }
        set high [$block findInst $strap${separator}u_tie_high]
        if {$high eq "NULL"} {
            error "revision strap $strap has no tie-high cell"
        }
        lappend pairs [list $strap $high $inst]
    }
    if {[llength $pairs] == 0} {
        error "no revision strap found"
    }
    return $pairs
}

proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# the tallest M1 bar of a pin, placed: x centre, bottom and top
proc pin_bar {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] origin_x origin_y
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set best ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M1" || [$box getDY] <= [$box getDX]} {
                continue
            }
            set x1 [$box xMin]
            set x2 [$box xMax]
            set y1 [$box yMin]
            set y2 [$box yMax]
            switch -- $orient {
                R0 {}
                MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
                MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
                R180 {
                    lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
                    lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
                }
                default {error "[$inst getName] stands in orientation $orient"}
            }
            if {$best eq "" || $y2 - $y1 > [lindex $best 2] - [lindex $best 1]} {
                set best [list [expr {$origin_x + ($x1 + $x2) / 2}] [expr {$origin_y + $y1}] [expr {$origin_y + $y2}]]
            }
        }
    }
    if {$best eq ""} {
        error "pin [$iterm getName] has no vertical M1 bar"
    }
    return $best
}

proc tracks {block layer axis} {
    set grid [$block findTrackGrid [[[$block getDataBase] getTech] findLayer $layer]]
    if {$axis eq "x"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

proc tracks_within {coords low high} {
    set found {}
    foreach coord $coords {
        if {$coord >= $low && $coord <= $high} {
            lappend found $coord
        }
    }
    return $found
}

proc pad_to {low high least} {
    set short [expr {$least - ($high - $low)}]
    if {$short > 0} {
        set low [expr {$low - ($short + 1) / 2}]
        set high [expr {$high + ($short + 1) / 2}]
    }
    return [list $low $high]
}

# Shapes are {kind layer x1 y1 x2 y2}, kind rect or the name of a technology
# via at the rectangle's centre. A via counts on its cut layer and both metals.
set strap_via_pieces {
    VIA12 {M1 9 11 V1 9 9 M2 14 9}
    VIA23 {M2 14 9 V2 9 9 M3 9 14}
    VIA34 {M3 9 17 V3 9 12 M4 20 12}
    VIA45 {M4 23 12 V4 12 12 M5 12 23}
}

proc via_shape {via x y} {
    return [list $via $via [expr {$x - 1}] [expr {$y - 1}] [expr {$x + 1}] [expr {$y + 1}]]
}

proc shape_pieces {shape} {
    lassign $shape kind layer x1 y1 x2 y2
    if {$kind eq "rect"} {
        return [list [list $layer $x1 $y1 $x2 $y2]]
    }
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    set pieces {}
    foreach {piece_layer half_x half_y} [dict get $::strap_via_pieces $kind] {
        lappend pieces [list $piece_layer [expr {$x - $half_x}] [expr {$y - $half_y}] \
            [expr {$x + $half_x}] [expr {$y + $half_y}]]
    }
    return $pieces
}

# The stack of one terminal: V1 on each pin bar, an M2 bar, V2, M3 up or down
# to an M4 track, V3, and an M4 pad from the stack to the M5 wire.
proc riser_shapes {bars y2 x3 y4 x5} {
    set shapes {}
    set xs [list $x3]
    foreach bar $bars {
        lappend shapes [via_shape VIA12 [lindex $bar 0] $y2]
        lappend xs [lindex $bar 0]
    }
    lassign [pad_to [expr {min([tcl::mathfunc::min {*}$xs] - 14, $x3 - 14)}] \
        [expr {[tcl::mathfunc::max {*}$xs] + 14}] 40] low high
    lappend shapes [list rect M2 $low [expr {$y2 - 9}] $high [expr {$y2 + 9}]]
    lappend shapes [via_shape VIA23 $x3 $y2]
    lassign [pad_to [expr {min($y2 - 14, $y4 - 17)}] [expr {max($y2 + 14, $y4 + 17)}] 40] low high
    lappend shapes [list rect M3 [expr {$x3 - 9}] $low [expr {$x3 + 9}] $high]
    lappend shapes [via_shape VIA34 $x3 $y4]
    lassign [pad_to [expr {min($x3 - 20, $x5 - 23)}] [expr {max($x3 + 20, $x5 + 23)}] 84] low high
    lappend shapes [list rect M4 $low [expr {$y4 - 12}] $high [expr {$y4 + 12}]]
    return $shapes
}

# Spacing kept to the grid's shapes, whose wide M4 and M5 need 72 nm, and
# to the other stacks, by layer.
set grid_spacing {M1 0 V1 20 M2 20 V2 20 M3 32 V3 40 M4 80 V4 40 M5 80}
set strap_spacing {M1 0 V1 20 M2 20 V2 20 M3 32 V3 40 M4 48 V4 40 M5 80}

proc shapes_clear {shapes obstacles {spacing grid_spacing}} {
    foreach shape $shapes {
        foreach piece [shape_pieces $shape] {
            lassign $piece layer x1 y1 x2 y2
            set space [dict get [set ::$spacing] $layer]
            foreach obstacle $obstacles {
                lassign $obstacle other ox1 oy1 ox2 oy2
                if {$other eq $layer && $x1 - $space < $ox2 && $ox1 < $x2 + $space
                        && $y1 - $space < $oy2 && $oy1 < $y2 + $space} {
                    return 0
                }
            }
        }
    }
    return 1
}

proc obstacle_pieces {shapes} {
    set pieces {}
    foreach shape $shapes {
        lappend pieces {*}[shape_pieces $shape]
    }
    return $pieces
}

# supply shapes near a box, via bounding boxes taken on all three layers
proc supply_pieces {block x1 y1 x2 y2} {
    set pieces {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
                    continue
                }
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set bottom [$via getBottomLayer]
                    foreach layer [list $bottom [$bottom getUpperLayer] [$via getTopLayer]] {
                        lappend pieces [list [$layer getName] {*}$rect]
                    }
                } else {
                    lappend pieces [list [[$box getTechLayer] getName] {*}$rect]
                }
            }
        }
    }
    return $pieces
}

# Cells with shapes of their own on M2, such as the flip-flops, may have no
# special wiring over them on M2 or M3, or the placement check fails them
# (DPL-0010). Their outlines are kept clear on those layers, touching allowed.
proc m2_cell_pieces {block x1 y1 x2 y2 skipped} {
    set pieces {}
    foreach inst [$block getInsts] {
        if {$inst in $skipped} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} {
            continue
        }
        set master [$inst getMaster]
        set name [$master getName]
        if {![info exists ::m2_masters($name)]} {
            set ::m2_masters($name) 0
            set boxes [$master getObstructions]
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    lappend boxes {*}[$mpin getGeometry]
                }
            }
            foreach shape $boxes {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
                    set ::m2_masters($name) 1
                }
            }
        }
        if {$::m2_masters($name)} {
            foreach layer {M2 M3} {
                set space [dict get $::grid_spacing $layer]
                lappend pieces [list $layer [expr {[$box xMin] + $space}] [expr {[$box yMin] + $space}] \
                    [expr {[$box xMax] - $space}] [expr {[$box yMax] - $space}]]
            }
        }
    }
    return $pieces
}

# The terminal's stack options, least wire first: the M2 track within every
# bar, the M3 track at or beside a bar, an M4 track near the M2 track, or
# with reach 0 over the bars alone, which keeps the stack in its cell's row.
proc riser_options {block bars reach} {
    set low -1000000000
    set high 1000000000
    set xs {}
    foreach bar $bars {
        lassign $bar x bottom top
        set low [expr {max($low, $bottom + 11)}]
        set high [expr {min($high, $top - 11)}]
        lappend xs $x
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set options {}
    foreach y2 [tracks_within [tracks $block M2 y] $low $high] {
        foreach x3 [tracks_within [tracks $block M3 x] [expr {$left - 36}] [expr {$right + 36}]] {
            if {$reach} {
                set y4_low [expr {$y2 - $reach}]
                set y4_high [expr {$y2 + $reach}]
            } else {
                set y4_low [expr {$low - 51}]
                set y4_high [expr {$high + 51}]
            }
            foreach y4 [tracks_within [tracks $block M4 y] $y4_low $y4_high] {
                set cost [expr {abs($y4 - $y2) + 2 * max(0, $left - $x3, $x3 - $right)}]
                lappend options [list $cost $y2 $x3 $y4]
            }
        }
    }
    return [lsort -integer -index 0 $options]
}

# One strap's shapes by group: load (the gate's stack, its V4 and the M5 wire
# up to the used crossing), used and unused (each tie's stack and crossing
# V4, the unused one with its M5 stub). Along the M5 track the used crossing
# lies between the gate's V4 and the unused crossing.
proc plan_strap {block strap load_bars used_bars unused_bars obstacles others} {
    foreach reach {0 150 400} {
        set plan [plan_strap_within $block $load_bars $used_bars $unused_bars $obstacles $others $reach]
        if {$plan ne ""} {
            return $plan
        }
    }
    error "revision strap $strap: no stack keeps clear of the grid and the other straps"
}

proc plan_strap_within {block load_bars used_bars unused_bars obstacles others reach} {
    set load_options [riser_options $block $load_bars $reach]
    set used_options [riser_options $block $used_bars $reach]
    set unused_options [riser_options $block $unused_bars $reach]
    set xs {}
    foreach bar [concat $load_bars $used_bars $unused_bars] {
        lappend xs [lindex $bar 0]
    }
    set centre [lindex $load_bars 0 0]
    set wires {}
    foreach x5 [tracks_within [tracks $block M5 x] [expr {[tcl::mathfunc::min {*}$xs] - 600}] \
                    [expr {[tcl::mathfunc::max {*}$xs] + 600}]] {
        lappend wires [list [expr {abs($x5 - $centre)}] $x5]
    }
    foreach wire [lsort -integer -index 0 $wires] {
        set x5 [lindex $wire 1]
        foreach load_option $load_options {
            lassign $load_option - y2 x3 load_y
            set load [riser_shapes $load_bars $y2 $x3 $load_y $x5]
            lappend load [via_shape VIA45 $x5 $load_y]
            if {![shapes_clear $load $obstacles] || ![shapes_clear $load $others strap_spacing]} {
                continue
            }
            foreach used_option $used_options {
                lassign $used_option - y2 x3 used_y
                if {abs($used_y - $load_y) < 96} {
                    continue
                }
                set used [riser_shapes $used_bars $y2 $x3 $used_y $x5]
                lappend used [via_shape VIA45 $x5 $used_y]
                set side [expr {$used_y > $load_y ? 1 : -1}]
                lassign [lsort -integer [list $load_y $used_y]] low high
                lassign [pad_to [expr {$low - 23}] [expr {$high + 23}] 84] low high
                set span [list rect M5 [expr {$x5 - 12}] $low [expr {$x5 + 12}] $high]
                set group [concat $load [list $span]]
                if {![shapes_clear $used $obstacles] || ![shapes_clear [concat $used [list $span]] $others strap_spacing]
                        || ![shapes_clear [list $span] $obstacles]
                        || ![shapes_clear [lrange $used 0 end-1] [obstacle_pieces $load] strap_spacing]} {
                    continue
                }
                foreach unused_option $unused_options {
                    lassign $unused_option - y2 x3 unused_y
                    if {($unused_y - $used_y) * $side < 96} {
                        continue
                    }
                    set unused [riser_shapes $unused_bars $y2 $x3 $unused_y $x5]
                    lappend unused [via_shape VIA45 $x5 $unused_y]
                    if {$side > 0} {
                        set stub [list rect M5 [expr {$x5 - 12}] [expr {$unused_y - 23}] [expr {$x5 + 12}] [expr {$unused_y + 61}]]
                    } else {
                        set stub [list rect M5 [expr {$x5 - 12}] [expr {$unused_y - 61}] [expr {$x5 + 12}] [expr {$unused_y + 23}]]
                    }
                    lappend unused $stub
                    set drawn [obstacle_pieces [concat $group $used]]
                    if {![shapes_clear $unused $obstacles] || ![shapes_clear $unused $others strap_spacing]
                            || ![shapes_clear [lrange $unused 0 end-2] $drawn strap_spacing]} {
                        continue
                    }
                    return [dict create load $group used $used unused $unused]
                }
            }
        }
    }
    return ""
}

# A net's wiring as shapes, and wiring written from shapes: a rectangle of
# the layer's width is a path whose ends stand half a width inside it, any
# other (the router's patches) a rectangle, and a via a path of one point.
# A square becomes a rectangle too, since DEF readers drop a path of no
# length.
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            lappend shapes [via_shape [[$shape getTechVia] getName] $x $y]
        } else {
            lappend shapes [list rect [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc set_net_shapes {net shapes} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[llength $shapes] == 0} {
        return
    }
    set tech [[[$net getBlock] getDataBase] getTech]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach shape $shapes {
        lassign $shape kind layer x1 y1 x2 y2
        if {$kind eq "rect"} {
            set tech_layer [$tech findLayer $layer]
            set half [expr {min($x2 - $x1, $y2 - $y1) / 2}]
            $encoder newPath $tech_layer ROUTED
            if {2 * $half != [$tech_layer getWidth] || $x2 - $x1 == $y2 - $y1} {
                set x [expr {($x1 + $x2) / 2}]
                set y [expr {($y1 + $y2) / 2}]
                $encoder addPoint $x $y
                $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            } elseif {$x2 - $x1 > $y2 - $y1} {
                set y [expr {($y1 + $y2) / 2}]
                $encoder addPoint [expr {$x1 + $half}] $y
                $encoder addPoint [expr {$x2 - $half}] $y
            } else {
                set x [expr {($x1 + $x2) / 2}]
                $encoder addPoint $x [expr {$y1 + $half}]
                $encoder addPoint $x [expr {$y2 - $half}]
            }
        } else {
            set via [$tech findVia $kind]
            $encoder newPath [$via getBottomLayer] ROUTED
            $encoder addPoint [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
            $encoder addTechVia $via
        }
    }
    $encoder end
}

proc hold_net {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
    $net setDoNotTouch 1
}

proc draw_revision_straps {block} {
    if {[$block getDbUnitsPerMicron] != 1000} {
        error "revision straps are drawn in nanometre units"
    }
    set drawn {}
    set count 0
    foreach pair [strap_pairs $block] {
        lassign $pair strap high low
        set high_net [[tie_output $high] getNet]
        set low_net [[tie_output $low] getNet]
        set high_loads [net_loads $high_net]
        set low_loads [net_loads $low_net]
        if {[llength $high_loads] && [llength $low_loads] || ![llength $high_loads] && ![llength $low_loads]} {
            error "revision strap $strap: exactly one tie cell must drive the bit"
        }
        set loads [concat $high_loads $low_loads]
        set load_inst [[lindex $loads 0] getInst]
        set load_bars {}
        foreach iterm $loads {
            if {[$iterm getInst] ne $load_inst} {
                error "revision strap $strap drives more than one gate"
            }
            lappend load_bars [pin_bar $iterm]
        }

        # a tie output with no net gets a net of its own
        foreach tie [list $high $low] {
            set output [tie_output $tie]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block [string map {/ _ \\ {} [ _ ] _ . _} "[$tie getName]_out"]]
                $net setSigType SIGNAL
                $output connect $net
            }
        }
        set high_net [[tie_output $high] getNet]
        set low_net [[tie_output $low] getNet]

        set box [$load_inst getBBox]
        set x1 [expr {min([$box xMin], [[$high getBBox] xMin], [[$low getBBox] xMin]) - 3000}]
        set y1 [expr {min([$box yMin], [[$high getBBox] yMin], [[$low getBBox] yMin]) - 3000}]
        set x2 [expr {max([$box xMax], [[$high getBBox] xMax], [[$low getBBox] xMax]) + 3000}]
        set y2 [expr {max([$box yMax], [[$high getBBox] yMax], [[$low getBBox] yMax]) + 3000}]
        set obstacles [concat [supply_pieces $block $x1 $y1 $x2 $y2] \
            [m2_cell_pieces $block $x1 $y1 $x2 $y2 [list $load_inst $high $low]]]
        set used [expr {[llength $high_loads] ? "high" : "low"}]
        set unused [expr {$used eq "high" ? "low" : "high"}]
        set plan [plan_strap $block $strap $load_bars [list [pin_bar [tie_output [set $used]]]] \
            [list [pin_bar [tie_output [set $unused]]]] $obstacles $drawn]
        set used_net [set ${used}_net]
        set unused_net [set ${unused}_net]
        foreach net [list $used_net $unused_net] {
            hold_net $net
        }
        set_net_shapes $used_net [concat [dict get $plan load] [dict get $plan used]]
        set_net_shapes $unused_net [dict get $plan unused]
        foreach inst [list $load_inst $high $low] {
            $inst setPlacementStatus LOCKED
            $inst setDoNotTouch 1
        }
        lappend drawn {*}[obstacle_pieces [concat {*}[dict values $plan]]]
        puts [format "revision strap %s: bit on the tie-%s cell, M5 at x %.3f um, V4 at y %.3f, %.3f and %.3f um" \
            $strap $used [expr {[lindex [dict get $plan load] end 2] / 1000.0 + 0.012}] \
            {*}[lmap shape [list [lindex [dict get $plan load] end-1] [lindex [dict get $plan used] end] \
                    [lindex [dict get $plan unused] end-1]] {expr {[lindex [shape_centre $shape] 1] / 1000.0}}]]
        incr count
    }
    return $count
}

# The shapes of a net that join a tie's pin below M5 and without a V4.
proc tie_stack {shapes tie} {
    lassign [pin_bar [tie_output $tie]] pin_x pin_bottom pin_top
    set pieces {}
    foreach shape $shapes {
        if {[lindex $shape 0] eq "VIA45" || [lindex $shape 1] eq "M5"} {
            continue
        }
        foreach piece [shape_pieces $shape] {
            lappend pieces [list {*}$piece $shape]
        }
    }
    set reached [dict create]
    set frontier {}
    foreach piece $pieces {
        lassign $piece layer x1 y1 x2 y2 shape
        if {$layer eq "M1" && $x1 <= $pin_x && $pin_x <= $x2 && $y1 < $pin_top && $pin_bottom < $y2} {
            lappend frontier $shape
        }
    }
    while {[llength $frontier]} {
        set next {}
        foreach shape $frontier {
            if {[dict exists $reached $shape]} {
                continue
            }
            dict set reached $shape 1
            foreach piece [shape_pieces $shape] {
                lassign $piece layer x1 y1 x2 y2
                foreach other $pieces {
                    lassign $other other_layer ox1 oy1 ox2 oy2 other_shape
                    if {$other_layer eq $layer && ![dict exists $reached $other_shape]
                            && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
                        lappend next $other_shape
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $reached]
}

proc shape_centre {shape} {
    lassign $shape kind layer x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# A metal revision of one bit: M5 fills the gap between the gate's wire and
# the other tie's stub, and the V4 on the old tie's pad comes out, so the
# gate's pins, stack and wire pass to the other tie's net. No other layer
# changes. The gap was too short for any other wire, and the filled track has
# fewer line ends than before.
proc flip_revision_strap {block strap} {
    foreach pair [strap_pairs $block] {
        if {[lindex $pair 0] ne $strap} {
            continue
        }
        lassign $pair - high low
        set high_net [[tie_output $high] getNet]
        set low_net [[tie_output $low] getNet]
        if {[llength [net_loads $high_net]]} {
            lassign [list $high $high_net $low $low_net] old_tie old_net new_tie new_net
        } else {
            lassign [list $low $low_net $high $high_net] old_tie old_net new_tie new_net
        }
        set old_shapes [net_shapes $old_net]
        set new_shapes [net_shapes $new_net]
        set old_stack [tie_stack $old_shapes $old_tie]

        # the stub on the new tie's net and the wire of the gate's net on its track
        set stub [lsearch -inline -index 1 $new_shapes M5]
        if {$stub eq ""} {
            error "revision strap $strap: the unused tie has no M5 stub; flip it back by hand"
        }
        lassign $stub - - x1 stub_bottom x2 stub_top
        set x5 [expr {($x1 + $x2) / 2}]
        set ends {}
        foreach shape [lsearch -all -inline -index 1 $old_shapes M5] {
            lassign $shape - - sx1 sy1 sx2 sy2
            if {$sx1 <= $x5 && $x5 <= $sx2} {
                lappend ends $sy1 $sy2
            }
        }
        if {[llength $ends] == 0} {
            error "revision strap $strap has no M5 wire on the stub's track"
        }
        set wire_bottom [tcl::mathfunc::min {*}$ends]
        set wire_top [tcl::mathfunc::max {*}$ends]
        if {$wire_top < $stub_bottom} {
            set fill [list rect M5 [expr {$x5 - 12}] $wire_top [expr {$x5 + 12}] $stub_bottom]
        } else {
            set fill [list rect M5 [expr {$x5 - 12}] $stub_top [expr {$x5 + 12}] $wire_bottom]
        }

        # the V4 where the wire meets the old tie's pad
        set old_cut ""
        foreach pad [lsearch -all -inline -index 1 $old_stack M4] {
            lassign $pad - - px1 py1 px2 py2
            foreach cut [lsearch -all -inline -index 0 $old_shapes VIA45] {
                lassign [shape_centre $cut] x y
                if {$x == $x5 && $y > $py1 && $y < $py2} {
                    set old_cut $cut
                }
            }
        }
        if {$old_cut eq ""} {
            error "revision strap $strap: no V4 on the old tie's pad"
        }

        set moved {}
        foreach shape $old_shapes {
            if {$shape ni $old_stack && $shape ne $old_cut} {
                lappend moved $shape
            }
        }
        set held [list $old_net $new_net]
        foreach iterm [net_loads $old_net] {
            lappend held [$iterm getInst]
        }
        foreach object $held {
            $object setDoNotTouch 0
        }
        # the old V4's own M4 stays, where the router cut the pad back to it
        lassign [shape_centre $old_cut] x y
        set_net_shapes $old_net [concat $old_stack [list [list rect M4 [expr {$x - 23}] [expr {$y - 12}] \
            [expr {$x + 23}] [expr {$y + 12}]]]]
        set_net_shapes $new_net [concat $new_shapes $moved [list $fill]]
        foreach iterm [net_loads $old_net] {
            $iterm disconnect
            $iterm connect $new_net
        }
        foreach object $held {
            $object setDoNotTouch 1
        }
        return [list [$old_net getName] [$new_net getName] $x5 [lindex [shape_centre $old_cut] 1] \
            [lindex $fill 3] [lindex $fill 5]]
    }
    error "no revision strap $strap"
}

# After each detailed route: the router may redraw the gate's net, so every
# strap must still hold its V4s and its M5 wire and stub. The old tie of a
# flipped bit keeps neither.
proc check_revision_straps {block} {
    foreach pair [strap_pairs $block] {
        lassign $pair strap high low
        foreach tie [list $high $low] {
            set net [[tie_output $tie] getNet]
            set shapes [net_shapes $net]
            set cuts [llength [lsearch -all -index 0 $shapes VIA45]]
            set wires [llength [lsearch -all -index 1 $shapes M5]]
            if {[llength [net_loads $net]]} {
                set intact [expr {$cuts == 2 && $wires > 0}]
            } else {
                set intact [expr {$cuts == 1 && $wires > 0 || $cuts == 0 && $wires == 0}]
            }
            if {!$intact} {
                error "revision strap $strap: net [$net getName] lost its strap wiring ($cuts V4, $wires M5)"
            }
        }
    }
}

# the strap of a bit of the metal revision
proc revision_strap {block bit} {
    foreach pair [strap_pairs $block] {
        if {[regexp {g_revision\\?\[(\d+)\\?\]} [lindex $pair 0] -> index] && $index == $bit} {
            return [lindex $pair 0]
        }
    }
    error "no revision strap for bit $bit"
}

if {[info exists ::env(STRAP_STEP)]} {
    set layout_dir $::env(LAYOUT_DIR)
    switch -- $::env(STRAP_STEP) {
        draw {
            read_db $layout_dir/4_global_route.odb
            set block [ord::get_db_block]
            set straps [draw_revision_straps $block]
            puts "revision straps: $straps drawn up to M5"
            write_db $layout_dir/4_straps.odb
            write_def $layout_dir/4_straps.def
        }
        flip {
            read_db $::env(STRAP_START_DB)
            set block [ord::get_db_block]
            foreach bit $::env(STRAP_FLIP_BITS) {
                lassign [flip_revision_strap $block [revision_strap $block $bit]] from to x y fill_bottom fill_top
                puts [format "revision strap: bit %d moved from net %s to net %s, V4 out at %.3f %.3f um, M5 in at y %.3f to %.3f um" \
                    $bit $from $to [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$fill_bottom / 1000.0}] \
                    [expr {$fill_top / 1000.0}]]
            }
            write_db $layout_dir/6_final.odb
            write_def $layout_dir/6_final.def
        }
        default {
            error "STRAP_STEP is draw or flip"
        }
    }
}
