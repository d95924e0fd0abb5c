set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

# lvt base and slvt for repair, with rvt buffers only for the port drivers that the constraints name
foreach corner {SS FF} {
    set libraries($corner) {}
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        foreach flavour {LVT SLVT} {
            lappend libraries($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
        }
    }
    lappend libraries($corner) {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
    foreach library $libraries($corner) {
        read_liberty $library
    }
}

# the macros have a typical view only, which serves both corners
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
    lappend libraries(SS) $lib_dir/$macro.lib
    lappend libraries(FF) $lib_dir/$macro.lib
}
