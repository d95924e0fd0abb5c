# An input whose only load is a buffer far from its pin has a long port
# wire. A timing model holds that wire as one lumped capacitance on the port,
# and then asks several ps more input setup than the flat netlist (release
# 2.0's first views: 9.72 ps at byp_in[52], against the hand-off limit of
# 2 ps). Timing repair puts new buffers where their loads are, so each such
# buffer is moved next to its pin after every repair; the legalizer that
# follows finds it a site there. A clock input whose only load is its tree's
# root buffer is held the same way, from the clock tree stage on.

# Moves every far port buffer (a buffer, inverter or hold delay cell) of an input net of
# the given kinds to its pin and returns the moved cells.
proc move_port_buffers {block reach_um stage {sig_types {SIGNAL CLOCK}}} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$reach_um * $dbu}]
    set core [$block getCoreArea]
    set moved {}
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni $sig_types} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set cell [[lindex $loads 0] getInst]
        set master [$cell getMaster]
        lassign [port_pin_centre $bterm] pin_x pin_y
        lassign [$cell getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance <= $reach} {
            continue
        }
        if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
            # only a buffer or a repair inverter may move without changing the logic's placement
            puts [format "port buffers: %s: %s (%s) lies %.1f um from the pin and is not a buffer" \
                $stage [$bterm getName] [$cell getName] [expr {double($distance) / $dbu}]]
            continue
        }
        set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$master getWidth]))}]
        set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        lappend moved $cell
        puts [format "port buffers: %s: %s of %s moves to its pin from %.1f um" $stage [$cell getName] \
            [$bterm getName] [expr {double($distance) / $dbu}]]
    }
    puts "port buffers: $stage: [llength $moved] moved"
    return $moved
}

proc port_pin_centre {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Fails when a port buffer still lies beyond the reach after legalization.
proc check_port_buffers {block reach_um stage {sig_types {SIGNAL CLOCK}}} {
    set dbu [$block getDbUnitsPerMicron]
    set far 0
    set worst 0.0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ni $sig_types
                || [llength [$net getITerms]] != 1} {
            continue
        }
        set cell [[lindex [$net getITerms] 0] getInst]
        lassign [port_pin_centre $bterm] pin_x pin_y
        lassign [$cell getLocation] x y
        set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
        set worst [expr {max($worst, $distance)}]
        if {$distance > $reach_um} {
            puts [format "FAIL: port buffers: %s: %s (%s) lies %.1f um from the pin, over %.1f" $stage \
                [$bterm getName] [$cell getName] $distance $reach_um]
            incr far
        }
    }
    puts [format "port buffers: %s: first cells of single-load inputs at most %.1f um from their pins" \
        $stage $worst]
    if {$far} {
        error "port buffers: $stage: $far input ports have their first cell beyond $reach_um um"
    }
}
