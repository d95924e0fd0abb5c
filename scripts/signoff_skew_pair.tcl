foreach name {PLATFORM_DIR CORNER DEF SPEF SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
foreach name {DEF SPEF SDC} {
    if {![file readable $::env($name)]} {
        puts "Error: $name $::env($name) cannot be read"
        exit 1
    }
}

# The kit's clock gates carry a condition on their falling arc alone. Where
# the test enable holds a gate open (scan_shift), that condition disables the
# rising arc, and the rising edge of scan_clk stops at the gate. Sign-off
# times with copies that drop the condition, and LIBERTY names such a set
# (the corner's whole list) to match it.
if {[info exists ::env(LIBERTY)] && $::env(LIBERTY) ne ""} {
    foreach library $::env(LIBERTY) {
        if {![file readable $library]} {
            puts "Error: LIBERTY file $library cannot be read"
            exit 1
        }
    }
    set platform $::env(PLATFORM_DIR)
    foreach library $::env(LIBERTY) {
        read_liberty $library
    }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a
            fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64} {
        read_lef $platform/lef/$lef.lef
    }
} else {
    source [file dirname [info script]]/read_layout_libraries.tcl
}
read_def $::env(DEF)

# the SDC places its port delays at the mean arrival, which needs the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SPEF)
set_cmd_units -time ps

# A sink's latency is taken as sign-off takes it, midway between the early
# and late arrival of its active edge, less the clock's edge time. SRAM clock
# pins, clock gates and the divider are not sinks.
proc drives_clock {instance} {
    foreach pin [get_pins -of_objects $instance -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc sink_latency {pin clock edge edge_times} {
    set vertex [lindex [$pin vertices] 0]
    set arrivals {min {} max {}}
    foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name sense]} {
                continue
            }
            if {$name eq $clock} {
                dict lappend arrivals $side [expr {[$path arrival] - [dict get $edge_times $sense]}]
            }
        }
        $paths finish
    }
    set early [dict get $arrivals min]
    set late [dict get $arrivals max]
    if {![llength $early] || ![llength $late]} {
        return ""
    }
    set times [concat $early $late]
    sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# a full search, so that every clock pin holds its arrivals
report_worst_slack -max -digits 3

set widest {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [$clock waveform] rise fall
    set edge_times [dict create ^ $rise v $fall]
    set latencies {}
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
            set instance [$pin instance]
            if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock] || [drives_clock $instance]} {
                continue
            }
            set latency [sink_latency $pin $name $edge $edge_times]
            if {$latency ne ""} {
                lappend latencies [list $latency [get_full_name $pin] $edge]
            }
        }
    }
    if {![llength $latencies]} {
        puts "clock $name: no sink"
        continue
    }
    set latencies [lsort -real -index 0 $latencies]
    lassign [lindex $latencies 0] earliest earliest_pin earliest_edge
    lassign [lindex $latencies end] latest latest_pin latest_edge
    set spread [expr {$latest - $earliest}]
    puts [format "clock %s: %d sinks, spread %.3f ps, earliest %s %.3f ps (%s), latest %s %.3f ps (%s)" \
        $name [llength $latencies] $spread $earliest_pin $earliest $earliest_edge $latest_pin $latest $latest_edge]
    if {![llength $widest] || $spread > [lindex $widest 0]} {
        set widest [list $spread $name $earliest_pin $latest_pin]
    }
}

if {![llength $widest]} {
    puts "Error: no clock reaches a register"
    exit 1
}
lassign $widest spread clock earliest_pin latest_pin
puts [format "widest: %s %.3f ps from %s to %s" $clock $spread $earliest_pin $latest_pin]

# clock paths of both sinks
foreach pin [list $earliest_pin $latest_pin] {
    set instance [[get_pins $pin] instance]
    puts "clock path of $pin"
    report_arrival -digits 3 [get_pins $pin]
    report_checks -path_delay max -from $instance -format full_clock_expanded -digits 3
}

# timed paths between the two, either way
set first [[get_pins $earliest_pin] instance]
set second [[get_pins $latest_pin] instance]
puts "paths from [get_full_name $first] to [get_full_name $second]"
report_checks -path_delay min_max -from $first -to $second -format full_clock_expanded -digits 3
puts "paths from [get_full_name $second] to [get_full_name $first]"
report_checks -path_delay min_max -from $second -to $first -format full_clock_expanded -digits 3

# The timer's own skew, between launch and capture of timed paths. Every
# clock is reported because report_clock_skew -clocks fails in this openroad.
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
