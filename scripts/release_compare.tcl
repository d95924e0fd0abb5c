set mode $::env(MODE)

source [file dirname [info script]]/read_layout_libraries.tcl
read_def $::env(LAYOUT_DIR)/$::env(COMPARE_DEF)
source $platform/setRC.tcl

# The parasitics go in ahead of the constraints, as in sign-off, because
# at_mean_arrival picks each port's reference pin from the clock arrivals
# that it finds when the constraints are read. A stage before routing is
# timed on the placement's estimate.
if {$::env(COMPARE_SPEF) ne ""} {
    read_spef $::env(LAYOUT_DIR)/$::env(COMPARE_SPEF)
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
set_cmd_units -time ps

proc text {args} {
    with_output_to_variable result $args
    return $result
}

set summary [open $::env(COMPARE_OUT).tsv w]
set report [open $::env(COMPARE_OUT).rpt w]

# worst path of each group, setup and hold
foreach side {max min} {
    set paths [text report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1]
    puts $report $paths
    foreach block [lrange [split [string map {"Startpoint: " \x01} $paths] \x01] 1 end] {
        regexp {^(\S+)} $block -> start
        regexp {Endpoint: (\S+)} $block -> end
        regexp {Path Group: (\S+( \S+)?)\n} $block -> group
        regexp {(-?[\d.]+)\s+slack} $block -> slack
        puts $summary [join [list $side $mode $corner [string map {" " _} $group] $slack $start $end] \t]
    }
}

# late arrival of the active edge at every register and SRAM clock pin
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
foreach macro $macro_masters {
    foreach instance [get_cells -hierarchical -filter "ref_name == $macro"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_property [$pin liberty_port] is_clock]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
}
set falling {}
set edge_times {}
foreach clock [all_clocks] {
    foreach pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {
        dict set falling [get_name $clock] [get_full_name $pin] 1
    }
    lassign [$clock waveform] rise fall
    dict set edge_times [get_name $clock] ^ [sta::time_sta_ui $rise]
    dict set edge_times [get_name $clock] v [sta::time_sta_ui $fall]
}
set found {}
dict for {name pin} $sinks {
    foreach line [split [text report_arrival -digits 3 $pin] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)} $line -> clock sense rise_late fall_late]} {
            continue
        }
        if {[dict exists $falling $clock $name] != ($sense eq "v")} {
            continue
        }
        set late [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
        if {$late ne "---"} {
            dict lappend found $clock [list [expr {$late - [dict get $edge_times $clock $sense]}] $name]
        }
    }
}

# each clock's spread, and the clock path of its latest sink
foreach clock [lsort [dict keys $found]] {
    set arrivals [lsort -real -index 0 [dict get $found $clock]]
    set total 0.0
    foreach item $arrivals {
        set total [expr {$total + [lindex $item 0]}]
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts $summary [join [list clock $mode $corner $clock [llength $arrivals] \
        [format %.1f [expr {$total / [llength $arrivals]}]] [format %.1f $earliest] [format %.1f $latest] \
        [format %.1f [expr {$latest - $earliest}]] $earliest_pin $latest_pin] \t]
    puts $report "$mode $corner $clock latest sink $latest_pin"
    puts $report [text report_checks -path_delay max -from [[dict get $sinks $latest_pin] instance] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1]
}

# clock paths of sinks named for both layouts
foreach name [split [string trim $::env(COMPARE_SINKS)]] {
    if {[dict exists $sinks $name]} {
        puts $report "$mode $corner sink $name"
        puts $report [text report_checks -path_delay max -from [[dict get $sinks $name] instance] \
            -format full_clock_expanded -fields {slew cap fanout} -digits 1]
    }
}
close $summary
close $report
