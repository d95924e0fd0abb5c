source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(LAYOUT_DIR)/2_1_spares.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]

# clock root of a register and the net that its root mux drives, through
# buffers and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {none NULL}
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] $net]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return {none NULL}
        }
        set inst [$driver getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp {u_root_([^/]+)/u_mux$} $name -> root]} {
            return [list $root $net]
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master]} {
            set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        } else {
            return [list $name $net]
        }
        set iterm $input
    }
    return {none NULL}
}

# scan flops by clock root
set roots [dict create]
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root root_net
    lassign [$inst getLocation] x y
    dict lappend roots $root [list $root $root_net $x $y $inst]
    incr flop_count
}
if {$flop_count < $scan_chain_count} {
    error "only $flop_count scan flops for $scan_chain_count chains"
}

proc serpentine {flops strip} {
    set keyed {}
    foreach flop $flops {
        lassign [lrange $flop 2 3] x y
        set column [expr {$x / $strip}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc distance {flop x y} {
    return [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
}

# The roots follow one another from west to east by their mean x, each in a
# serpentine along vertical strips that starts at whichever end lies nearer
# to where the root before it ended. The whole sequence is then cut into
# chains of equal length, so that a chain may run from one root into the
# next.
set dbu [$block getDbUnitsPerMicron]
set strip [expr {int($scan_strip_width * $dbu)}]
set centres {}
dict for {root members} $roots {
    set sum 0
    foreach flop $members {
        incr sum [lindex $flop 2]
    }
    lappend centres [list $root [expr {$sum / [llength $members]}]]
}
set sequence {}
foreach item [lsort -index 1 -integer $centres] {
    set path [serpentine [dict get $roots [lindex $item 0]] $strip]
    if {[llength $sequence]} {
        lassign [lrange [lindex $sequence end] 2 3] end_x end_y
        if {[distance [lindex $path end] $end_x $end_y] < [distance [lindex $path 0] $end_x $end_y]} {
            set path [lreverse $path]
        }
    }
    lappend sequence {*}$path
}
set length [expr {double($flop_count) / $scan_chain_count}]
set pieces {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lappend pieces [lrange $sequence [expr {int(round($chain * $length))}] \
        [expr {int(round(($chain + 1) * $length)) - 1}]]
}

proc first_stage {flop patterns} {
    set name [string map {\\ {}} [[lindex $flop 4] getName]]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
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

set lockup [$db findMaster $lockup_master]
set lockup_count 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set members [lindex $pieces $chain]

    # A synchronizer's first stage may feed only its second stage, so it
    # neither ends a chain nor drives a lockup latch. The nearest other flop
    # of its root moves to the end of the run in its place.
    for {set index 0} {$index < [llength $members]} {incr index} {
        set flop [lindex $members $index]
        set root [lindex $flop 0]
        if {[lindex $members [expr {$index + 1}] 0] eq $root || ![first_stage $flop $scan_no_chain_end]} {
            continue
        }
        set other [expr {$index - 1}]
        while {$other >= 0 && [lindex $members $other 0] eq $root
                && [first_stage [lindex $members $other] $scan_no_chain_end]} {
            incr other -1
        }
        if {$other < 0 || [lindex $members $other 0] ne $root} {
            error "scan chain $chain: no flop of root $root to follow [[lindex $flop 4] getName]"
        }
        set members [linsert [lreplace $members $other $other] $index [lindex $members $other]]
    }

    set previous_net [port_net $block "scan_in\[$chain\]"]
    set previous_root ""
    set chain_roots {}
    foreach flop $members {
        lassign $flop root root_net x y inst
        set link $previous_net

        # Where the chain changes clock root, a lockup latch on the root that it
        # leaves stands beside the last flop of that root, so that the tree
        # builder clocks it with that flop's neighbours.
        if {$previous_root ne "" && $root ne $previous_root} {
            set latch [odb::dbInst_create $block $lockup "scan_lockup_$lockup_count"]
            set latch_net [odb::dbNet_create $block "scan_lockup_net_$lockup_count"]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect $previous_root_net
            [$latch findITerm Q] connect $latch_net
            $latch setLocation {*}$previous_location
            $latch setPlacementStatus PLACED
            set link $latch_net
            incr lockup_count
        }
        if {$root ne $previous_root} {
            lappend chain_roots $root
        }

        [$inst findITerm SI] connect $link
        set previous_net [[$inst findITerm QN] getNet]
        if {$previous_net eq "NULL"} {
            set previous_net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $previous_net
        }
        set previous_root $root
        set previous_root_net $root_net
        set previous_location [list $x $y]
    }

    release_port $block "scan_out\[$chain\]"
    [$block findBTerm "scan_out\[$chain\]"] connect $previous_net
    puts "scan chain $chain: [llength $members] flops, roots [join $chain_roots {, }]"
}
puts "scan stitch: $flop_count flops in $scan_chain_count chains, $lockup_count lockup latches"
global_connect

# constraints once the lockup latches stand, which they name
source flow/modes.tcl

# legal from here on, so that checks of this stage see real rows
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max

write_db $::env(LAYOUT_DIR)/2_2_stitched.odb
write_def $::env(LAYOUT_DIR)/2_2_stitched.def
