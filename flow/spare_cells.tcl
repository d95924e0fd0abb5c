source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_1_global.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster sites, from the stitched global placement
set sites {}
set handle [open $::env(SPARE_SITES)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] cluster x y
    lappend sites [list $cluster $x $y]
}
close $handle
if {[llength $sites] == 0} {
    error "no spare cluster sites in $::env(SPARE_SITES)"
}

# One cluster's cells, each with its tie-offs. The logic inputs share one tie
# cell, and the registers' data and set and reset inputs the others. The
# scan flops take scan_en now and their chain place at stitching, and every
# spare register is clocked by the nearest ungated register's clock net, so
# that the trees balance them and the chains test them.
set tie_low_master TIELOx1_ASAP7_75t_L
set tie_high_master TIEHIx1_ASAP7_75t_L
set register_ties {
    SDFHx1_ASAP7_75t_L      {D low_registers SE scan_enable CLK clock SI chain}
    DFFASRHQNx1_ASAP7_75t_L {D low_registers CLK clock SETN high RESETN high}
}

# Ungated scan flops, whose clock nets a spare register may share, and
# every scan flop's enable net. A spare takes the enable net of its nearest
# flop, which lies as deep in the scan enable's buffer tree as that flop's:
# taken at the port, the enable reached a spare near the pin too early for
# hold in a shift-to-capture change.
set clocked {}
set enabled {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lappend enabled [list {*}[$inst getLocation] [[$inst findITerm SE] getNet]]
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set gated 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {!$gated} {
        lappend clocked [list {*}[$inst getLocation] $net]
    }
}
if {[llength $clocked] == 0} {
    error "no ungated scan flop to take a clock net from"
}

proc nearest_net {candidates x y} {
    set best ""
    foreach item $candidates {
        lassign $item cell_x cell_y net
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cell $name is not in the libraries"
    }
    return $master
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

# Row segments by their lower edge. Rows are cut by the macros, so a height
# can hold several segments.
set row_height [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set segments [dict create]
foreach row [$block getRows] {
    dict lappend segments [[$row getBBox] yMin] $row
}
set row_heights [lsort -integer [dict keys $segments]]

# the segment at a height that holds a width nearest to x
proc nearest_segment {segments row_y x width} {
    set best ""
    set best_distance ""
    foreach row [dict get $segments $row_y] {
        set box [$row getBBox]
        if {[$box xMax] - [$box xMin] < $width} {
            continue
        }
        set left [expr {max([$box xMin], min([$box xMax] - $width, $x - $width / 2))}]
        set distance [expr {abs($left + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $left]
            set best_distance $distance
        }
    }
    return $best
}

set spare_count 0
set spare_area 0.0
foreach site $sites {
    lassign $site cluster x y
    set prefix [format "spare_c%02d" $cluster]

    # tie cells and their nets
    set cells [list]
    set ties [dict create]
    foreach {tie master pin} [list low_logic $tie_low_master L low_registers $tie_low_master L \
                                  high $tie_high_master H] {
        set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_tie_$tie]
        set net [new_net ${prefix}_tie_${tie}_net]
        [$inst findITerm $pin] connect $net
        dict set ties $tie $net
        lappend cells $inst
    }

    foreach {master names} $spare_mix {
        foreach name $names {
            set inst [odb::dbInst_create $block [spare_master $master] ${prefix}_$name]
            set pin_ties [expr {[dict exists $register_ties $master] ? [dict get $register_ties $master] : {}}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set pin [$mterm getName]
                if {[dict exists $pin_ties $pin]} {
                    switch -- [dict get $pin_ties $pin] {
                        chain {}
                        scan_enable {
                            $iterm connect [nearest_net $enabled [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
                        }
                        clock {
                            $iterm connect [nearest_net $clocked [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
                        }
                        default {
                            $iterm connect [dict get $ties [dict get $pin_ties $pin]]
                        }
                    }
                } elseif {[llength $pin_ties] == 0} {
                    $iterm connect [dict get $ties low_logic]
                } else {
                    error "$master pin $pin has no tie-off"
                }
            }
            lappend cells $inst
        }
    }

    # Three rows from the site up, each cell beside the last. Three rows of
    # about 2.9 um fit the pin channels between the macros.
    set site_x [expr {round($x * $dbu)}]
    set site_y [expr {round($y * $dbu)}]
    set row_index [lsearch -exact -integer -sorted $row_heights [expr {$site_y - ($site_y - [lindex $row_heights 0]) % $row_height}]]
    set row_index [expr {max(0, min([llength $row_heights] - 3, $row_index))}]
    set total_width 0
    foreach inst $cells {
        incr total_width [[$inst getMaster] getWidth]
    }
    set parts [list {} {} {}]
    set filled 0
    foreach inst $cells {
        set part [expr {min(2, 3 * $filled / $total_width)}]
        lset parts $part [concat [lindex $parts $part] $inst]
        incr filled [[$inst getMaster] getWidth]
    }
    foreach part $parts offset {0 1 2} {
        set width 0
        foreach inst $part {
            incr width [[$inst getMaster] getWidth]
        }
        set row_y [lindex $row_heights [expr {$row_index + $offset}]]
        set found [nearest_segment $segments $row_y $site_x $width]
        if {$found eq ""} {
            error "no row segment at [expr {$row_y / double($dbu)}] um holds cluster $cluster"
        }
        lassign $found row cell_x
        set origin_x [[$row getBBox] xMin]
        set cell_x [expr {$cell_x - ($cell_x - $origin_x) % $site_step}]
        foreach inst $part {
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            incr cell_x [[$inst getMaster] getWidth]
            set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
            incr spare_count
        }
    }
}

# Each revision strap's two tie cells stand together beside the gate that
# reads the bit, so that a metal revision moves the strap over a short wire.
set straps 0
foreach inst [$block getInsts] {
    if {![regexp {^(.*u_strap)(\\?/)u_tie_low$} [$inst getName] -> strap separator]} {
        continue
    }
    set high [$block findInst $strap${separator}u_tie_high]
    set load ""
    foreach tie [list $inst $high] {
        foreach output [$tie getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    set load [$iterm getInst]
                }
            }
        }
    }
    if {$load eq ""} {
        error "revision strap $strap drives no gate"
    }
    lassign [$load getLocation] load_x load_y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$load_x - $width}] $load_y
    $high setLocation [expr {$load_x - 2 * $width}] $load_y
    foreach tie [list $inst $high] {
        $tie setPlacementStatus PLACED
    }
    incr straps
}
if {$straps == 0} {
    error "no revision strap found"
}
global_connect

# The legalizer and check_placement take a partial blockage that covers taps
# as hard. Global placement has kept to the band's density by now, so the
# band goes on as a soft blockage before the spares are legalized: taken as
# hard, it moved a cluster sited in the band 14 um north, and a cell that the
# cluster served ended 24.5 um from its spare buffer.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        set box_corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        [odb::dbBlockage_create $block {*}$box_corners] setSoft
    }
}

# legalized with the rest, then held where they are; repair may not size or
# buffer the spare gates, tie cells and straps
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] || [string match *u_strap*u_tie_* $name]} {
        $inst setPlacementStatus FIRM
        if {![string match *register* $name]} {
            $inst setDoNotTouch 1
        }
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[string match *u_strap*u_tie_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}

set spare_area [expr {$spare_area / double($dbu) / $dbu}]
puts [format "spare cells: %d in %d clusters, %.1f um2; %d revision straps beside their gates" $spare_count \
    [llength $sites] $spare_area $straps]
report_design_area

write_db $::env(LAYOUT_DIR)/2_1_spares.odb
write_def $::env(LAYOUT_DIR)/2_1_spares.def
