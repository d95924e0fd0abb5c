source flow/settings.tcl
source flow/libraries.tcl
read_db $::env(CHECK_DB)

set failures {}

# every object query of the constraints must match
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command unmatched_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [unmatched_COMMAND {*}$args]
        if {[llength $found] == 0 && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
source flow/modes.tcl
foreach query $unmatched {
    lappend failures "constraint matches nothing: $query"
}

# every endpoint constrained in every mode
foreach mode $modes {
    set_mode $mode
    with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
    if {[regexp {There are (\d+) unconstrained endpoints\.\s*\n((?:.*\n){0,5})} $report -> count examples]} {
        lappend failures "$count unconstrained endpoints in $mode, such as [join [string trim $examples] {, }]"
    }
}

# macros placed and fixed inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [expr {max(1, [$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        lassign $first name_a ax0 ay0 ax1 ay1
        lassign $second name_b bx0 by0 bx1 by1
        if {[string compare $name_a $name_b] < 0 && $ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}

# every supply pin on its net, and both grids whole
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 5} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 5} {
    lappend failures "$unconnected supply pins in all are not on their nets"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    error "flow check: [llength $failures] failures in $::env(CHECK_DB)"
}
puts "flow check: pass, $::env(CHECK_DB)"
