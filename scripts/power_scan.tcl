set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}
set out_dir $::env(POWER_OUT)
set least_share 95.0

# SS libraries of every threshold flavour, and the SRAMs' typical view
suppress_message STA 1212
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
        foreach library [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
            read_liberty $library
        }
    }
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(SDC_DIR)/scan_shift.sdc
set_propagated_clock [all_clocks]

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

# pins of the Liberty cells, by the origin of their activity
set pins 0
set annotated 0
file mkdir $out_dir/power
set left [open $out_dir/power/unannotated.txt w]
set table [open $out_dir/power/instances.tsv w]
set total 0.0
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [sta::network_leaf_instances] {
    set cell [get_property $instance ref_name]
    set power [sta::instance_power $instance [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 3]}]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell {*}$power] \t]
    if {[$instance liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] eq "vcd"} {
            incr annotated
        } else {
            puts $left "[get_full_name $pin] [lindex [get_property $pin activity] 2]"
        }
    }
}
close $table
close $left

report_power -digits 4
report_power -digits 6 > $out_dir/power/power.rpt

set share [expr {100.0 * $annotated / $pins}]
puts [format "annotated %d of %d pins (%.2f%%)" $annotated $pins $share]
if {$share < $least_share} {
    puts [format "FAIL power-scan: the dump annotated %.2f%% of the pins, under %.0f%%" $share $least_share]
    exit 1
}

# figures in the sign-off report's form, for the breakdown
set report [open $out_dir/report.json w]
puts $report [format {{"figures": {"power_mw": %.6f, "annotated_pins": %d, "pins": %d}}} \
    [expr {$total * 1e3}] $annotated $pins]
close $report
puts [format "scan_shift at SS: %.3f mW from the Liberty models, a project measurement of the scan shift bench" \
    [expr {$total * 1e3}]]

