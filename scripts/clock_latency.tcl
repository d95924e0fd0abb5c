set modes {func_A func_B}

source [file dirname [info script]]/read_layout_libraries.tcl
read_def $::env(CLOCK_TREE_DEF)

# constraints as after the tree, with the divided clock at the divider
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode $modes {
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}
foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
set_cmd_units -time ps

# register and SRAM clock pins; the SRAM write clocks are no register pins to the timer
set sinks {}
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_pins {}
foreach macro $macro_masters {
    foreach instance [get_cells -hierarchical -filter "ref_name == $macro"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_property [$pin liberty_port] is_clock]} {
                dict set sinks [get_full_name $pin] $pin
                lappend sram_pins [get_full_name $pin]
            }
        }
    }
}

# Flip-flops that take the falling edge; the rest take the rising edge. A
# lockup latch is open while its clock is low, and is judged at its closing
# rising edge, at which its hold check stands. Its falling edge would also be
# read against the fall time of the last mode's clock, which differs in each
# rate.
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
puts "clock latency: [dict size $sinks] clock pins, [llength $sram_pins] of them on SRAMs"

set report [open $::env(CLOCK_REPORT) w]
puts $report [join {mode corner clock sinks srams earliest_ps latest_ps earliest_pin latest_pin} \t]
set paths [open $::env(CLOCK_PATHS) w]

foreach mode $modes {
    set scene ${mode}_$corner
    set found {}
    set unclocked 0

    # late arrival of the active edge at each pin
    dict for {name pin} $sinks {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set clocked 0
        foreach line [split $text \n] {
            if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock sense \
                    rise_early rise_late fall_early fall_late]} {
                continue
            }
            if {[dict exists $falling $clock $name] != ($sense eq "v")} {
                continue
            }
            set late [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
            if {$late eq "---"} {
                continue
            }
            set late [expr {$late - [dict get $edge_times $clock $sense]}]
            dict lappend found $clock [list $late $name]
            set clocked 1
        }
        if {!$clocked} {
            incr unclocked
        }
    }

    foreach clock [lsort [dict keys $found]] {
        set arrivals [lsort -real -index 0 [dict get $found $clock]]
        set srams 0
        foreach item $arrivals {
            if {[lindex $item 1] in $sram_pins} {
                incr srams
            }
        }
        lassign [lindex $arrivals 0] earliest earliest_pin
        lassign [lindex $arrivals end] latest latest_pin
        puts $report [join [list $mode $corner $clock [llength $arrivals] $srams \
            [format %.1f $earliest] [format %.1f $latest] $earliest_pin $latest_pin] \t]

        # clock path of the latest sink, through the divider and the muxes
        set instance [[dict get $sinks $latest_pin] instance]
        puts $paths "$scene $clock latest sink $latest_pin"
        with_output_to_variable text [list report_checks -scenes $scene -path_delay max \
            -from $instance -format full_clock_expanded -digits 1]
        puts $paths $text
    }
    puts $report [join [list $mode $corner unclocked $unclocked 0 - - - -] \t]
}
close $report
close $paths
