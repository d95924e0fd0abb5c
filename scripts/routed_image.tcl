set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef]] \
        $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef \
        $platform/lef/fakeregfile_64x64.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# signal and clock wiring over the cells; supply nets and fill left out
set options {}
foreach item {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend options -display_option [list $item false]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_FILE)
