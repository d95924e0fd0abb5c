set modes {func_A func_B scan_shift}

foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_DIR)/$mode.sdc
}
foreach mode $modes {
    foreach corner {SS FF} {
        define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner)
    }
}

source $platform/setRC.tcl

# M8 and M9 carry only supply, and the platform leaves them without resistance
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}
