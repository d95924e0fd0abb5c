set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] \
        $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x64.lef \
        $platform/lef/fakeregfile_64x64.lef] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/M7" visible false
gui::set_display_controls "Layers/M6" visible false
gui::set_display_controls "Layers/M5" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Blockages/*" visible true
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
