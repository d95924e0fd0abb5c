set layout $::env(POWER_CELLS_LAYOUT)
set run $::env(POWER_CELLS_RUN)
set mode $::env(POWER_CELLS_MODE)
set out_dir $::env(POWER_CELLS_OUT)
set platform $::env(PLATFORM_DIR)
set macro_masters $::env(POWER_CELLS_MACROS)

proc fail {message} {
    puts "FAIL power-cells: $message"
    exit 1
}

proc need {path} {
    if {![file readable $path]} { fail "missing $path" }
    return $path
}

proc read_text {path} {
    set stream [open [need $path]]
    set text [read $stream]
    close $stream
    return $text
}

# inputs of the run: a sign-off power run, or the scan shift run with its dump
set signoff_script $run/power/power.tcl
set dump $run/scan_shift_escaped.vcd
if {[file exists $signoff_script]} {
    set kind signoff
    set script [read_text $signoff_script]
    if {![regexp {set ::so::here "([^"]*)"} $script -> origin]
        || ![regexp {set ::so::libs \[list ([^\]]*)\]} $script -> libraries]
        || ![regexp {set ::so::spef "([^"]*)"} $script -> spef]} {
        fail "$signoff_script names no libraries, parasitics or folder"
    }
    # The run may have been moved since, so its own files are looked up under the folder given.
    set origin [file dirname $origin]
    set libraries [lmap library $libraries { string map [list $origin/ $run/] $library }]
    set spef [string map [list $origin/ $run/] $spef]
    set script [read_text $run/power/clocks.tcl]
    if {![regexp {"SIGNOFF_MODE" "([^"]*)"} $script -> run_mode]} { fail "$run/power/clocks.tcl names no mode" }
    if {$run_mode ne $mode} { fail "$run is a $run_mode run, not $mode" }
    need $run/power/ports.sdc
    need $run/activity/activity.tcl
    need $run/power/clocks.log
} elseif {[file exists $dump]} {
    set kind dump
    set lib_dir $platform/lib/NLDM
    set libraries {}
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach flavour {RVT LVT SLVT} {
            lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        }
    }
    foreach macro $macro_masters {
        lappend libraries $lib_dir/$macro.lib
    }
    set spef $layout/6_final.spef
    need $::env(SDC_DIR)/$mode.sdc
} else {
    fail "$run holds neither a sign-off power run nor a scan shift dump"
}
if {[info exists ::env(POWER_CELLS_SPEF)] && $::env(POWER_CELLS_SPEF) ne ""} { set spef $::env(POWER_CELLS_SPEF) }
foreach library $libraries { need $library }
need $spef
set def [need $layout/6_final.def]
file mkdir $out_dir

# libraries and layout
suppress_message STA 1212
foreach library $libraries {
    read_liberty $library
}
set lef_dir $platform/lef
read_lef [need $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {R L SL} {
    read_lef [need $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef]
}
foreach macro $macro_masters {
    read_lef [need $lef_dir/$macro.lef]
}
read_def $def
read_spef $spef

# activity as the run set it
if {$kind eq "signoff"} {
    set_cmd_units -time ns -capacitance pF -resistance kOhm
    source $run/power/ports.sdc
    namespace eval ::so {}
    source $run/activity/activity.tcl
} else {
    read_sdc $::env(SDC_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
    read_vcd -scope $::env(POWER_CELLS_SCOPE) $dump
}

# cell groups: the run's own, else those of this mode's clocks
set groups [open $out_dir/groups.txt w]
if {$kind eq "signoff"} {
    foreach line [split [read_text $run/power/clocks.log] \n] {
        if {[string match "GROUP *" $line]} { puts $groups $line }
    }
} else {
    foreach instance [all_registers -cells] {
        puts $groups "GROUP sequential [string map {\\ {}} [get_full_name $instance]]"
    }
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]]} {
            puts $groups "GROUP clock [string map {\\ {}} [get_full_name [$pin instance]]]"
        }
    }
}
close $groups

# power of every instance
set scene [sta::cmd_scene]
set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]
}
close $table
report_power -digits 6 > $out_dir/power.rpt

# A spare is free while its data input (a register) or every input (a gate) is on a
# tie net of the spares. Spares that an ECO has taken keep their names and count as logic.
set spares {}
set held {}
set table [open $out_dir/spares.tsv w]
puts $table "instance\tcell\tstate"
foreach instance [get_cells spare_c*] {
    set name [get_full_name $instance]
    set cell [$instance liberty_cell]
    if {$cell eq "NULL"} { fail "$name has no Liberty cell" }
    set clock [$cell find_liberty_port CLK]
    set state free
    if {[string match *_tie_* $name]} { set state tie }
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [get_property $pin direction] ne "input"} continue
        if {$clock ne "NULL" && [get_property $pin lib_pin_name] ne "D"} continue
        set net [$pin net]
        if {$net eq "NULL" || ![string match spare_c* [get_full_name $net]]} { set state used }
    }
    puts $table "$name\t[get_property $instance ref_name]\t$state"
    if {$clock ne "NULL" && $state eq "free"} { lappend spares $instance }
}
close $table

# The clock pin's own internal power of a free spare register is what is left with every
# other pin held still, each at its duty, so the scan input's toggling in the chain
# is taken out. All are held before any is read again, since each change of activity
# starts the power over.
set measured {}
foreach instance $spares {
    set cell [$instance liberty_cell]
    foreach pin [get_pins -of_objects $instance] {
        if {[$pin is_pwr_gnd]} continue
        set activity [get_property $pin activity]
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            set density [lindex $activity 0]
        } else {
            lappend held $pin [lindex $activity 1]
        }
    }
    set volts [sta::OperatingConditions_voltage [[$cell liberty_library] default_operating_conditions]]
    lappend measured [list $instance $density [[$cell find_liberty_port CLK] capacitance $scene max] $volts \
        [lindex [sta::instance_power $instance $scene] 0]]
}
foreach {pin duty} $held {
    sta::set_power_pin_activity $pin 0 $duty
}
set table [open $out_dir/spare_clock.tsv w]
puts $table "instance\tcell\tclock_density\tclock_pin_cap_f\tvolts\tinternal_w\tclock_internal_w"
foreach spare $measured {
    set instance [lindex $spare 0]
    set clock_internal [lindex [sta::instance_power $instance $scene] 0]
    puts $table [join [list [get_full_name $instance] [get_property $instance ref_name] {*}[lrange $spare 1 end] \
        $clock_internal] \t]
}
close $table

puts [format "power-cells: %s from the %s run, %d instances, %d free spare registers" $mode $kind \
    [llength [sta::network_leaf_instances]] [llength $spares]]
