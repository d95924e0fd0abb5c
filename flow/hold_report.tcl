# worst hold slack and failing endpoints by scene
proc report_stage_hold {stage} {
    set lines [list [format "%-16s %10s %8s %s" scene hold_ps failing endpoint]]
    foreach scene [get_scenes] {
        set worst ""
        set endpoint ""
        foreach path [find_timing_paths -scenes $scene -path_delay min -group_path_count 1 -sort_by_slack] {
            if {$worst eq "" || [get_property $path slack] < $worst} {
                set worst [get_property $path slack]
                set endpoint [get_full_name [get_property $path endpoint]]
            }
        }
        set failing [llength [find_timing_paths -scenes $scene -path_delay min -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        lappend lines [format "%-16s %10.1f %8d %s" [get_name $scene] $worst $failing $endpoint]
    }
    set file [open $::env(LAYOUT_DIR)/${stage}_hold.rpt w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
