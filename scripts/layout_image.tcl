set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
        $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef \
        $platform/lef/fakeregfile_64x64.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells, macros and pins without the supply rails and straps
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
