run,date,commit,stage,timing_from,wns_func_A_ps,tns_func_A_ps,wns_func_B_ps,tns_func_B_ps,wns_scan_shift_ps,tns_scan_shift_ps,worst_hold_ps,overflow,drc,cells,area_um2
cts_first,2026-12-22,99e5aeb,clock trees before repair,placement estimate,16.6,0.0,16.6,0.0,685.9,0.0,-206.3,,,,
route_first,2026-12-22,99e5aeb,detailed route,global route estimate,37.2,0.0,37.2,0.0,685.9,0.0,,0,511,,13799
route_clean,2026-12-22,218bb77,final,extracted,49.7,0.0,49.7,0.0,576.3,0.0,3.8,0,0,,14168
signoff_1,2026-12-22,ffb133e,sign-off,sign-off,59.1,0.0,59.1,0.0,559.8,0.0,-6.0,0,48,55896,14157
route_vias,2026-12-22,c172c20,detailed route,extracted,30.8,0.0,30.8,0.0,531.9,0.0,3.6,0,0,,14157
signoff_2,2026-12-22,42b1aac,sign-off,sign-off,75.8,0.0,75.8,0.0,365.1,0.0,8.0,0,0,58214,14201
grid_trial,2026-12-22,430978e,final,extracted,45.0,0.0,45.0,0.0,359.4,0.0,1.2,0,0,58177,14198
signoff_3,2026-12-22,3fc9f07,sign-off,sign-off,74.8,0.0,74.8,0.0,360.0,0.0,3.2,0,0,58177,14198
signoff_4,2026-12-22,d3b50fa,sign-off,sign-off,74.8,0.0,74.8,0.0,360.0,0.0,3.2,0,0,58177,14198
eco_first,2026-12-22,acaef0f,final,extracted,167.5,0.0,167.5,0.0,,0.0,10.2,0,0,59012,
clock_builder,2026-12-22,7feea70,final,extracted,45.9,0.0,45.9,0.0,433.1,0.0,1.6,0,0,57011,14091
clock_divider,2026-12-22,f0f6181,final,extracted,45.5,0.0,45.5,0.0,321.3,0.0,9.2,0,0,56945,14087
signoff_5,2026-12-22,af40ec3,sign-off,sign-off,174.1,0.0,230.2,0.0,337.5,0.0,10.5,0,0,57264,14130
release_1_0,2026-12-22,280eeba,sign-off,sign-off,174.1,0.0,230.2,0.0,337.5,0.0,10.5,0,0,57264,14130
release_1_1_run9,2026-12-23,ed17f4a,sign-off,sign-off,174.1,0.0,230.2,0.0,337.0,0.0,10.3,0,0,57410,
release_1_1_run10,2026-12-23,1fd2b89,sign-off,sign-off,174.1,0.0,229.8,0.0,337.4,0.0,9.5,0,0,57420,
release_1_1_run11,2026-12-23,dc6c7d1,sign-off,sign-off,174.1,0.0,229.8,0.0,337.4,0.0,9.5,0,0,57420,
release_1_1_run12,2026-12-23,fef69ef,sign-off,sign-off,174.1,0.0,229.8,0.0,337.4,0.0,9.5,0,0,57420,
release_1_1_run13,2026-12-23,57df580,sign-off,sign-off,174.1,0.0,229.8,0.0,337.4,0.0,9.5,0,0,57420,
power_1_1_func_A,2026-12-23,57df580,power func_A SS 93.54 mW,sign-off run 13,,,,,,,,,,57420,
power_1_1_func_B,2026-12-23,57df580,power func_B SS 75.70 mW,sign-off power rate B,,,,,,,,,,57420,
power_1_1_scan_shift,2026-12-23,57df580,power scan_shift SS 12.19 mW,project measurement,,,,,,,,,,57420,
release_2_0_first,2026-12-23,a3cd088,sign-off,sign-off,216.7,0.0,,,,,10.3,0,0,54660,
release_2_0_second,2026-12-24,d4c9c16,sign-off,sign-off,216.9,0.0,238.2,0.0,433.5,0.0,10.5,0,0,54655,
power_2_0_second_func_A,2026-12-24,d4c9c16,power func_A SS 58.73 mW,second release run of 2.0,,,,,,,,,,54655,
power_2_0_second_func_B,2026-12-24,d4c9c16,power func_B SS 53.50 mW,sign-off power rate B,,,,,,,,,,54655,
power_2_0_second_scan_shift,2026-12-24,d4c9c16,power scan_shift SS 12.78 mW,project measurement,,,,,,,,,,54655,
release_2_0_third,2026-12-24,4e4bfc9,sign-off,sign-off,227.3,0.0,239.2,0.0,394.1,0.0,10.2,0,0,56641,
power_2_0_third_func_A,2026-12-24,4e4bfc9,power func_A SS 58.74 mW,third release run of 2.0,,,,,,,,,,56641,
power_2_0_third_func_B,2026-12-24,4e4bfc9,power func_B SS 53.52 mW,sign-off power rate B,,,,,,,,,,56641,
power_2_0_third_scan_shift,2026-12-24,4e4bfc9,power scan_shift SS 12.79 mW,project measurement,,,,,,,,,,56641,
sram_clock_trial,2026-12-24,7036ab3,final with two delay buffers ahead of every SRAM clock pin (trial; power func_B SS 53.55 mW),routed layout,220.1,0.0,235.8,0.0,396.2,0.0,10.2,,0,56621,
release_2_0_fourth,2026-12-24,e5a1cbb,sign-off (outline of 2.0; check-views failed at 2.15 ps),sign-off,226.1,0.0,241.3,0.0,517.1,0.0,10.3,0,0,56647,
clock_root_trial,2026-12-24,ab78c73,final with clock roots at their pins (trial; views within 1.49 ps),routed layout,217.3,0.0,236.9,0.0,628.1,0.0,10.2,,0,56643,
release_2_0,2026-12-24,05dd620,sign-off,sign-off,226.8,0.0,239.7,0.0,629.8,0.0,9.2,0,0,56643,
power_2_0_func_A,2026-12-24,05dd620,power func_A SS 58.69 mW,release run of 2.0,,,,,,,,,,56643,
power_2_0_func_B,2026-12-24,05dd620,power func_B SS 53.50 mW,sign-off power rate B,,,,,,,,,,56643,
power_2_0_scan_shift,2026-12-24,05dd620,power scan_shift SS 12.80 mW,project measurement,,,,,,,,,,56643,
release_2_1,2026-12-24,86d8297,sign-off,sign-off,215.5,0.0,233.8,0.0,276.3,0.0,9.1,0,0,59021,9654.1
power_2_1_scan_shift,2026-12-24,86d8297,power scan_shift SS 12.84 mW,project measurement,,,,,,,,,,59021,
power_2_1_func_B,2026-12-24,86d8297,power func_B SS 53.62 mW,sign-off power rate B,,,,,,,,,,59021,
trial_flush_start,2026-12-24,cae34d6,sign-off,sign-off,215.5,0.0,233.8,0.0,276.3,0.0,9.1,0,0,59021,9654.1
trial_metal_revision,2026-12-24,f7c7280,sign-off,sign-off,215.5,0.0,233.8,0.0,276.3,0.0,9.1,0,0,59021,9654.1
release_2_1_1,2026-12-24,d90c896,sign-off,sign-off,215.5,0.0,233.8,0.0,276.3,0.0,9.1,0,0,59021,9654.1
power_2_1_1_func_B,2026-12-24,d90c896,power func_B SS 53.62 mW,sign-off power rate B,,,,,,,,,,59021,
power_2_1_1_scan_shift,2026-12-24,d90c896,power scan_shift SS 12.84 mW,project measurement,,,,,,,,,,59021,
trial_A_3_0,2026-12-24,b407823,final timing at 1.35 GHz,flow final timing,57.9,0.0,600.5,0.0,449.8,0.0,10.8,,,,
trial_B_3_0,2026-12-24,b407823,final timing at 1.35 GHz with the reset hold exception,flow final timing,68.3,0.0,601.7,0.0,643.2,0.0,10.1,,,,
trial_C2_3_0,2026-12-24,0ed087c,final timing at 1.35 GHz with the tree repair under 50 ps,flow final timing,70.5,0.0,600.0,0.0,650.5,0.0,10.0,,,,
trial_C3_3_0,2026-12-24,0ed087c,final timing at 1.35 GHz with no tree repair round,flow final timing,51.3,0.0,600.0,0.0,651.2,0.0,10.1,,,,
release_3_0_1350,2026-12-24,cfff66c,sign-off at 1.35 GHz,sign-off,56.8,0.0,149.8,0.0,1032.1,0.0,10.0,0,0,58921,9581.9
release_3_0_1125,2026-12-24,cfff66c,sign-off at 1.125 GHz,sign-off,200.5,0.0,219.5,0.0,1032.1,0.0,10.0,0,0,58921,9581.9
trial_3_1_lock_loss,2026-12-25,e11ac85,sign-off slack alone at 1.35 GHz,sign-off,88.6,,,,,,9.4,,,,
release_3_1_1350,2026-12-25,9bd6141,sign-off at 1.35 GHz,sign-off,39.8,0.0,141.5,0.0,1085.2,0.0,9.6,0,0,59567,9610.5
release_3_1_1125,2026-12-25,9bd6141,sign-off at 1.125 GHz,sign-off,183.5,0.0,211.1,0.0,1085.2,0.0,9.6,0,0,59567,9610.5
