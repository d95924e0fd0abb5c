source flow/settings.tcl
set top $::env(TOP)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set view $::env(PORT_VIEW)
set work_dir $::env(VIEWS_WORK)
source flow/view_libraries.tcl

# the hand-off constraints, command by command
set channel [open $::env(VIEW_SDC)]
set commands {}
set command ""
foreach line [split [read $channel] \n] {
    append command $line \n
    if {[info complete $command]} {
        if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
            lappend commands [string map [list \\\n " "] [string trim $command]]
        }
        set command ""
    }
}
close $channel

# Each port is probed from its own clock at the clock port, with no delay
# outside, in place of its budget; so the model and the flat netlist are timed
# by the same constraints.
set port_clocks {}
set port_clock_pattern {-clock \[get_clocks \{([^\}]+)\}\].*\[get_ports \{([^\}]+)\}\]$}
foreach command $commands {
    if {[regexp {^set_(input|output)_delay } $command]} {
        if {[regexp -- $port_clock_pattern $command -> clock port]} {
            dict set port_clocks $port $clock
        }
    }
}

if {$view eq "flat"} {
    read_verilog $::env(VIEW_NETLIST)
    link_design -no_black_boxes $top

    # every object that the hand-off constraints name must be in the netlist
    set unmatched {}
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query unmatched_$query
        proc $query {args} [string map [list QUERY $query] {
            set found [unmatched_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::unmatched "QUERY $args"
            }
            return $found
        }]
    }
    read_sdc $::env(VIEW_SDC)
    if {[llength $unmatched]} {
        error "[llength $unmatched] queries of the constraints match nothing, such as [lrange $unmatched 0 2]"
    }
    link_design -no_black_boxes $top
    set kept [lsearch -all -inline -not -regexp $commands {^set_(input|output)_delay }]
} else {
    # the model in a wrapper with the block's ports, under the constraints of the ports alone
    read_liberty $::env(VIEW_LIB)
    set channel [open $::env(VIEW_NETLIST)]
    set netlist [read $channel]
    close $channel
    set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\S+;} $netlist]
    set names [lmap declaration $declarations {string trimright [lindex $declaration end] ";"}]
    set wrapper [open $work_dir/${mode}_${corner}_wrapper.v w]
    puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "$top block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $work_dir/${mode}_${corner}_wrapper.v
    link_design -no_black_boxes ${top}_wrapper

    set clocks {}
    set kept {}
    foreach command $commands {
        regexp {^\S+} $command name
        if {$name eq "create_clock" && [regexp {\[get_ports } $command]} {
            regexp -- {-name (\S+)} $command -> clock
            lappend clocks $clock
            lappend kept $command
        } elseif {$name in {set_clock_uncertainty set_propagated_clock}} {
            if {[lindex [regexp -all -inline {[^\s\[\]\{\}]+} $command] end] in $clocks} {
                lappend kept $command
            }
        } elseif {$name eq "set_case_analysis" && [regexp {\[get_ports } $command]} {
            lappend kept $command
        } elseif {$name in {set_units set_driving_cell set_load set_timing_derate}} {
            lappend kept $command
        } elseif {$name in {set_false_path set_max_delay set_min_delay set_multicycle_path}
                && ![regexp {get_(clocks|pins|cells|nets) } $command]} {
            lappend kept $command
        }
    }
}

set probe [open $work_dir/${mode}_${corner}_${view}_ports.sdc w]
puts $probe [join $kept \n]
dict for {port clock} $port_clocks {
    set direction [get_property [get_ports $port] direction]
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    puts $probe "$command 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
}
close $probe
read_sdc $work_dir/${mode}_${corner}_${view}_ports.sdc

# every net of the flat netlist with a load must have its wires
if {$view eq "flat"} {
    read_spef $::env(VIEW_SPEF)
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set bare {}
    foreach line [split $report \n] {
        set pin [get_pins -quiet [lindex $line 0]]
        if {![llength $pin] || [$pin net] eq "NULL"} {
            continue
        }
        set net [$pin net]
        if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            lappend bare [get_full_name $pin]
        }
    }
    if {[llength $bare]} {
        error "[llength $bare] driven nets without parasitics, such as [lrange $bare 0 4]"
    }
}

# Input setup is the latest arrival before the next edge of the port's clock
# at its port, and hold the time after that edge that the input must hold.
# Outputs give the latest and earliest arrival after the edge. An input also
# gives the driving cell's delay into the port, which the model sees as one
# lumped capacitance and the flat netlist as the wire's parasitics.
set table [open $::env(PORT_TIMING) w]
puts $table [join {mode corner view port clock check ps endpoint_clock port_ps} \t]
dict for {port clock} $port_clocks {
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    if {[get_property $object direction] eq "input"} {
        set checks {setup max hold min}
        set side -from
    } else {
        set checks {late max early min}
        set side -to
    }
    foreach {check delay} $checks {
        set ends [find_timing_paths $side $object -path_delay $delay -group_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set worst [lindex $ends 0]
        foreach end $ends {
            if {[get_property $end slack] < [get_property $worst slack]} {
                set worst $end
            }
        }
        set slack [get_property $worst slack]
        switch $check {
            setup {set value [expr {$period - $slack}]}
            hold {set value [expr {-$slack}]}
            default {set value [get_property $worst arrival]}
        }
        set at_port ""
        if {$side eq "-from"} {
            set at_port [format %.2f [get_property [lindex [get_property $worst points] 0] arrival]]
        }
        puts $table [join [list $mode $corner $view $port $clock $check [format %.2f $value] \
            [get_name [get_property $worst endpoint_clock]] $at_port] \t]
    }
}
close $table

# Clock latency at register and SRAM clock pins: the late arrival of the
# active edge, as the project's clock tree checks measure it.
if {$view eq "flat"} {
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach instance [get_cells -filter "ref_name =~ fake*"] {
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            if {[get_property [$pin liberty_port] is_clock]} {
                dict set sinks [get_full_name $pin] $pin
            }
        }
    }
    set falling {}
    set edge_times {}
    foreach clock [all_clocks] {
        foreach pin [all_registers -fall_clock $clock -clock_pins] {
            dict set falling [get_name $clock] [get_full_name $pin] 1
        }
        lassign [$clock waveform] rise fall
        dict set edge_times [get_name $clock] ^ [sta::time_sta_ui $rise]
        dict set edge_times [get_name $clock] v [sta::time_sta_ui $fall]
    }

    set found {}
    dict for {name pin} $sinks {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        foreach {line clock sense rise_late fall_late} [regexp -all -inline -line \
                {^\((\S+) ([\^v])\) r \S+:(\S+) f \S+:(\S+)} $text] {
            if {[dict exists $falling $clock $name] != ($sense eq "v")} {
                continue
            }
            set late [expr {$rise_late ne "---" ? $rise_late : $fall_late}]
            if {$late ne "---"} {
                dict lappend found $clock [list [expr {$late - [dict get $edge_times $clock $sense]}] $name]
            }
        }
    }

    set latency [open $::env(CLOCK_LATENCY) w]
    puts $latency [join {mode corner clock sinks earliest_ps latest_ps latest_pin} \t]
    foreach clock [lsort [dict keys $found]] {
        set arrivals [lsort -real -index 0 [dict get $found $clock]]
        puts $latency [join [list $mode $corner $clock [llength $arrivals] [format %.1f [lindex $arrivals 0 0]] \
            [format %.1f [lindex $arrivals end 0]] [lindex $arrivals end 1]] \t]
    }
    close $latency
}

# Power without a workload: inputs toggle at the timer's default rate, and in
# shift every scan input toggles half its scan_clk cycles.
if {$view eq "flat"} {
    if {$mode eq "scan_shift"} {
        set_power_activity -input -activity 0.5 -clock scan_clk
    }
    with_output_to_variable report {report_power -digits 4}
    set power [open $::env(VIEW_POWER) w]
    puts $power [join {mode corner group internal_mw switching_mw leakage_mw total_mw} \t]
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
            error "report_power has no line for $group"
        }
        puts $power [join [list $mode $corner [string tolower $group] {*}[lmap watts \
            [list $internal $switching $leakage $total] {format %.2f [expr {$watts * 1e3}]}]] \t]
    }
    close $power
}
