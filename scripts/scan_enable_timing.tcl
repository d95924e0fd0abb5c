set generation_prefix u_clock_control/

source [file dirname [info script]]/read_layout_libraries.tcl
read_def $::env(SCAN_ENABLE_DEF)

set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $::env(SCAN_ENABLE_SPEF)
set_cmd_units -time ps

# test enables of the clock gates, and the scan enables of the flip-flops
proc enable_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells] {
        if {[get_property $pin lib_pin_name] eq "SE"} {
            lappend pins $pin
        }
    }
    return $pins
}
set gate_cells {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {![string match $generation_prefix* [get_full_name $cell]]} {
        lappend gate_cells $cell
    }
}
set gate_pins [enable_pins $gate_cells]
set flop_pins [enable_pins [get_cells -hierarchical -filter "ref_name =~ SDF*"]]
if {[llength $gate_pins] == 0 || [llength $flop_pins] == 0} {
    puts "FAIL scan_enable $corner: [llength $gate_pins] gate and [llength $flop_pins] flip-flop scan enables found"
    exit 1
}

# Every scan enable pin is reached from scan_en alone, so the pin's slack is
# that of its paths from the port, and no path search is needed.
set report [open $::env(SCAN_ENABLE_REPORT) w]
puts $report [join {corner group pins timed worst_setup_ps setup_pin worst_hold_ps hold_pin} \t]
foreach {group pins} [list gates $gate_pins flops $flop_pins] {
    set timed 0
    set worst [dict create max "" min ""]
    set worst_pin [dict create max "" min ""]
    foreach pin $pins {
        set pin_timed 0
        foreach {check property} {max slack_max min slack_min} {
            set slack [get_property $pin $property]
            if {$slack eq "" || abs($slack) > 1e20} {
                continue
            }
            set pin_timed 1
            if {[dict get $worst $check] eq "" || $slack < [dict get $worst $check]} {
                dict set worst $check $slack
                dict set worst_pin $check [get_full_name $pin]
            }
        }
        incr timed $pin_timed
    }
    set row [list $corner $group [llength $pins] $timed]
    foreach check {max min} {
        set slack [dict get $worst $check]
        lappend row [expr {$slack eq "" ? "none" : [format %.1f $slack]}] [dict get $worst_pin $check]
    }
    puts $report [join $row \t]
}
close $report
