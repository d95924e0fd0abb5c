source flow/settings.tcl
source flow/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
source flow/modes.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# lvt tree cells, as the flow's base flavour
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_enable -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
detailed_placement
check_placement

write_def $::env(CLOCK_TREE_DEF)
