source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_1_global.odb
source flow/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# clock root of a register, through buffers and clock gates up to the scan mux
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return none
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {u_root_([^/]+)/u_mux$} $name -> root]} {
            return $root
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        } else {
            return $name
        }
        set iterm $input
    }
    return none
}

# scan flops by clock root
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list [clock_root [$inst findITerm CLK]] $x $y $inst]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops for $scan_chain_count chains"
}

# order by clock root, then in a serpentine along vertical strips
set dbu [$block getDbUnitsPerMicron]
set strip [expr {int(10.0 * $dbu)}]
set keyed {}
foreach flop $flops {
    lassign $flop root x y inst
    set column [expr {$x / $strip}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $root $column $along $flop]
}
set ordered {}
foreach item [lsort -index 0 -dictionary [lsort -index 1 -integer [lsort -index 2 -integer $keyed]]] {
    lappend ordered [lindex $item 3]
}

# port nets, with scan_out tied low until it is stitched
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
proc release_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect

    # drop the tie and port buffers that only the port read
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver NULL
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            return
        }
        odb::dbNet_destroy $net
        set net NULL
        if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                set net [$input getNet]
            }
            odb::dbInst_destroy $driver
        }
    }
}

# Chains are shared out over the clock roots by their flop counts, each root
# with at least one, so that a chain keeps to one root and no functional path
# crosses between clocks through a scan input. Only with more roots than
# chains are they cut evenly across roots, with lockup latches.
set roots {}
foreach flop $ordered {
    dict lappend roots [lindex $flop 0] $flop
}
set pieces {}
if {[dict size $roots] <= $scan_chain_count} {
    set shares [dict create]
    dict for {root members} $roots {
        dict set shares $root 1
    }
    for {set given [dict size $roots]} {$given < $scan_chain_count} {incr given} {
        set longest ""
        dict for {root members} $roots {
            set length [expr {double([llength $members]) / [dict get $shares $root]}]
            if {$longest eq "" || $length > $longest_length} {
                set longest $root
                set longest_length $length
            }
        }
        dict incr shares $longest
    }
    dict for {root members} $roots {
        set share [dict get $shares $root]
        set length [expr {double([llength $members]) / $share}]
        for {set piece 0} {$piece < $share} {incr piece} {
            lappend pieces [lrange $members [expr {int(round($piece * $length))}] \
                [expr {int(round(($piece + 1) * $length)) - 1}]]
        }
    }
} else {
    set length [expr {double($flop_count) / $scan_chain_count}]
    for {set piece 0} {$piece < $scan_chain_count} {incr piece} {
        lappend pieces [lrange $ordered [expr {int(round($piece * $length))}] \
            [expr {int(round(($piece + 1) * $length)) - 1}]]
    }
}

set lockup [$db findMaster $lockup_master]
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $pieces $chain]

    # a synchronizer's first stage never ends a chain
    for {set index [expr {[llength $members] - 1}]} {$index > 0} {incr index -1} {
        set name [string map {\\ {}} [[lindex $members $index 3] getName]]
        set first_stage 0
        foreach pattern $scan_no_chain_end {
            if {[string match $pattern $name]} {
                set first_stage 1
            }
        }
        if {!$first_stage} {
            break
        }
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    set previous_net [port_net $block "scan_in\[$chain\]"]
    set previous_root ""
    set previous_clock NULL
    foreach flop $members {
        lassign $flop root x y inst
        set link $previous_net

        # lockup latch where the chain changes clock root
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockup_count"]
            set latch_net [odb::dbNet_create $block "scan_lockup_net_$lockup_count"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_clock
            [$latch findITerm Q] connect $latch_net
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set link $latch_net
            incr lockup_count
        }

        [$inst findITerm SI] connect $link
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_root $root
        set previous_clock [[$inst findITerm CLK] getNet]
    }

    release_port $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
    puts "scan chain $chain: [llength $members] flops from [lindex $members 0 0] to [lindex $members end 0]"
}
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $lockup_count lockup latches"
global_connect

# The legalizer and check_placement take a partial blockage that covers taps
# as hard. Global placement has kept to the band's density by now, so the
# band goes on as a soft blockage.
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        set box [$blockage getBBox]
        set box_corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbBlockage_destroy $blockage
        [odb::dbBlockage_create $block {*}$box_corners] setSoft
    }
}

# legal from here on, so that checks of this stage see real rows
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max

write_db $::env(LAYOUT_DIR)/2_2_stitched.odb
write_def $::env(LAYOUT_DIR)/2_2_stitched.def
