# Liberty of one corner and the LEFs of the cells and SRAMs, for a timing
# session on a layout. One corner per session: with both loaded, openroad
# gave the LVT cells the same delays in every scene, so SS and FF would not
# differ.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set corner $::env(CORNER)
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeregfile_64x64}

set libraries {}
foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach flavour {LVT SLVT} {
        lappend libraries {*}[glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
    }
}
lappend libraries {*}[glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*]
foreach macro $macro_masters {
    lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
    read_liberty $library
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
