set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}

# the spare kinds and the tie cells alone
set channel [open $::env(ECO_SPARE_KINDS)]
set kinds [split [string trim [read $channel]]]
close $channel
set others {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[lsearch -exact $kinds $name] < 0 && ![string match TIE* $name]} {
        lappend others $name
    }
}
set_dont_use $others

read_rtl -top eco_cone $::env(ECO_CONE)
link_design eco_cone
synthesize
report_cell_usage
write_netlist $::env(ECO_MAPPED)
