set mode $::env(MODE)
set out $::env(GRADE_OUT)
set path_count $::env(GRADE_PATH_COUNT)
set core_clocks {clk_core_mux clk_core clk_core_div2}

source [file dirname [info script]]/read_layout_libraries.tcl
read_def $::env(GRADE_DEF)
source $platform/setRC.tcl

# parasitics ahead of the constraints, as in sign-off, for at_mean_arrival
read_spef $::env(GRADE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps

package require json::write
json::write indented 0

proc text {args} {
    with_output_to_variable result $args
    return $result
}

# One line a report: label, tab, the report's JSON on one line. A warning that the timer prints
# into the redirect stands ahead of the JSON and is dropped.
set records [open $out/records.tsv w]
proc record {label args} {
    set report [text report_checks {*}$args -format json -digits 3]
    set at [string first "\{\"checks\"" $report]
    if {$at >= 0} {
        set report [string range $report $at end]
    } elseif {[string match "*No paths found*" $report]} {
        set report "\{\"checks\": \[\]\}"
    } else {
        error "no JSON from report_checks $args"
    }
    puts $::records "$label\t[string map {\n {} \r {}} $report]"
}

proc ps {time} {
    format %.2f [sta::time_sta_ui $time]
}

puts $records "annotation\t[json::write string [text report_parasitic_annotation -report_unannotated]]"

set clocks [open $out/clocks.tsv w]
puts $clocks [join {clock period_ps rise_ps fall_ps} \t]
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    puts $clocks [join [list [get_name $clock] [ps [$clock period]] [ps $rise] [ps $fall]] \t]
}
close $clocks

# worst slack and failing endpoints of every path group
set summary [open $out/summary.tsv w]
puts $summary [join {side group worst_ps failing endpoints_seen} \t]
foreach side {max min} {
    foreach group [sta::path_group_names] {
        if {$group eq "unconstrained"} {
            continue
        }
        set ends [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 1e30]
        if {![llength $ends]} {
            continue
        }
        set worst [lindex $ends 0]
        set failing 0
        foreach end $ends {
            if {[$end slack] < 0} {
                incr failing
            }
        }
        puts $summary [join [list $side [string map {" " _} $group] [ps [$worst slack]] $failing [llength $ends]] \t]
    }
}
close $summary

# worst endpoints of the core clocks, one path each
foreach group $core_clocks {
    record paths_$group -path_delay max -path_group $group -group_path_count $path_count -endpoint_path_count 1
}
set worst_report [open $out/worst.rpt w]
foreach group $core_clocks {
    puts $worst_report [text report_checks -path_delay max -path_group $group -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 1]
}
close $worst_report

if {!$::env(GRADE_DETAIL)} {
    close $records
    exit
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
set latencies [open $out/latency.tsv w]
puts $latencies [join {kind clock pin early_ps late_ps} \t]
dict for {name pin} $sinks {
    foreach line [split [text report_arrival -digits 3 $pin] \n] {
        if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock sense \
                rise_early rise_late fall_early fall_late]} {
            continue
        }
        if {[dict exists $falling $clock $name] != ($sense eq "v")} {
            continue
        }
        if {$rise_late ne "---"} {
            set early $rise_early
            set late $rise_late
        } else {
            set early $fall_early
            set late $fall_late
        }
        if {$late eq "---"} {
            continue
        }
        set edge [dict get $edge_times $clock $sense]
        puts $latencies [join [list sink $clock $name [expr {$early - $edge}] [expr {$late - $edge}]] \t]
    }
}

# rising clk_core through the divider, the rate gates, the OR and the root mux
foreach name {u_clock_control/u_divider/CLK u_clock_control/u_divider/QN
              u_clock_control/u_gate_a/u_icg/CLK u_clock_control/u_gate_a/u_icg/GCLK
              u_clock_control/u_gate_b/u_icg/CLK u_clock_control/u_gate_b/u_icg/GCLK
              u_clock_control/u_rate_or/Y u_clock_control/u_root_core/u_mux/Y} {
    foreach line [split [text report_arrival -digits 3 [get_pins $name]] \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f} $line -> clock early late]} {
            puts $latencies [join [list point $clock $name $early $late] \t]
        }
    }
}
close $latencies

# divider loop, rate gate enables and the functional clock gates' enables
foreach side {max min} {
    record divider_$side -path_delay $side -to [get_pins u_clock_control/u_divider/D]
    foreach gate {u_gate_a u_gate_b} {
        record ${gate}_$side -path_delay $side -to [get_pins u_clock_control/$gate/u_icg/ENA]
    }
}

# A path end lives only until the next search, so its slack and pins are taken at once.
set gates [open $out/gates.tsv w]
puts $gates [join {gate side slack_ps start capture_clock} \t]
set worst_slack ""
foreach instance [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $instance -filter "lib_pin_name == ENA"]
    set functional [expr {![string match u_clock_control/u_gate_* [get_full_name $instance]]}]
    foreach side {max min} {
        foreach end [find_timing_paths -path_delay $side -to $enable -group_path_count 1] {
            puts $gates [join [list [get_full_name $instance] $side [ps [$end slack]] \
                [get_full_name [get_property $end startpoint]] [get_name [$end target_clk]]] \t]
            if {$functional && $side eq "max" && ($worst_slack eq "" || [$end slack] < $worst_slack)} {
                set worst_slack [$end slack]
                set worst_enable $enable
            }
        }
    }
}
close $gates
record gate_worst -path_delay max -to $worst_enable

# synchronizers on the core clocks: stage 1 to stage 2, and what feeds stage 1
# Stage 2 is found by name, because the worst path from stage 1 can end at a scan input.
set second_stages {}
foreach register [all_registers -cells] {
    if {[regexp {^(.*)/stage2(\[\d+\])?\$} [get_full_name $register] -> prefix bit]} {
        dict set second_stages $prefix/$bit $register
    }
}
set synchronizers [open $out/synchronizers.tsv w]
puts $synchronizers [join {stage1 stage2} \t]
foreach register [all_registers -cells -clock $core_clocks] {
    set name [get_full_name $register]
    if {![regexp {^(.*)/stage1(\[\d+\])?\$} $name -> prefix bit]} {
        continue
    }
    if {![dict exists $second_stages $prefix/$bit]} {
        error "no second stage for $name"
    }
    set second [dict get $second_stages $prefix/$bit]
    set second_d [get_pins -of_objects $second -filter "lib_pin_name == D"]
    puts $synchronizers [join [list $name [get_full_name $second]] \t]
    record settle_max:$name -path_delay max -from $register -to $second_d
    record settle_min:$name -path_delay min -from $register -to $second_d
    record input:$name -path_delay max -to [get_pins -of_objects $register -filter "lib_pin_name == D"]
    foreach pin [get_pins -of_objects $register] {
        set pin_name [get_property $pin lib_pin_name]
        if {$pin_name in {RESETN SETN}} {
            record release:$name|$pin_name -path_delay max -to $pin
        }
    }
}
close $synchronizers

# OCV on the worst core path: the same path again with every derate at 1
set worst_slack ""
foreach group $core_clocks {
    foreach end [find_timing_paths -path_delay max -path_group $group -group_path_count 1] {
        if {$worst_slack eq "" || [$end slack] < $worst_slack} {
            set worst_slack [$end slack]
            set from [get_property $end startpoint]
            set to [get_property $end endpoint]
        }
    }
}
record ocv_derated -path_delay max -from $from -to $to
unset_timing_derate
record ocv_underated -path_delay max -from $from -to $to
close $records
