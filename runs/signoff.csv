name,figure,value
cyllene_pcon,bench_rs_symbols_per_cycle,6.8862
cyllene_pcon,bench_workload_end_ns,28088
cyllene_pcon,cell_area_um2,9610.52
cyllene_pcon,core_area_um2,24628.7
cyllene_pcon,die_area_um2,25596.8
cyllene_pcon,excepted_endpoints,5358
cyllene_pcon,exceptions,38
cyllene_pcon,hold_slack_ns,0.00957
cyllene_pcon,max_delays_ns,24.6667
cyllene_pcon,period_ns,0.88889
cyllene_pcon,power_mw,58.7971
cyllene_pcon,rs_capacity_gbps,61.9758
cyllene_pcon,setup_slack_ns,0.183489
cyllene_pcon,synth_cells,42732
cyllene_pcon,timed_endpoints,89538
cyllene_pcon,wire_length_um,366866
cyllene_pcon_1350,bench_rs_symbols_per_cycle,6.8937
cyllene_pcon_1350,bench_workload_end_ns,28088
cyllene_pcon_1350,cell_area_um2,9610.52
cyllene_pcon_1350,core_area_um2,24628.7
cyllene_pcon_1350,die_area_um2,25596.8
cyllene_pcon_1350,excepted_endpoints,5358
cyllene_pcon_1350,exceptions,38
cyllene_pcon_1350,hold_slack_ns,0.00957
cyllene_pcon_1350,max_delays_ns,24.2222
cyllene_pcon_1350,period_ns,0.74074
cyllene_pcon_1350,power_mw,62.8691
cyllene_pcon_1350,rs_capacity_gbps,74.452
cyllene_pcon_1350,setup_slack_ns,0.039783
cyllene_pcon_1350,synth_cells,42732
cyllene_pcon_1350,timed_endpoints,89538
cyllene_pcon_1350,wire_length_um,366866
cyllene_pcon_1_1,bench_rs_symbols_per_cycle,6.8862
cyllene_pcon_1_1,bench_workload_end_ns,28088
cyllene_pcon_1_1,cell_area_um2,9285.23
cyllene_pcon_1_1,core_area_um2,25231.6
cyllene_pcon_1_1,die_area_um2,26211.3
cyllene_pcon_1_1,excepted_endpoints,1218
cyllene_pcon_1_1,exceptions,38
cyllene_pcon_1_1,hold_slack_ns,0.009473
cyllene_pcon_1_1,max_delays_ns,14.6667
cyllene_pcon_1_1,period_ns,0.88889
cyllene_pcon_1_1,power_mw,93.5363
cyllene_pcon_1_1,rs_capacity_gbps,61.9758
cyllene_pcon_1_1,setup_slack_ns,0.174095
cyllene_pcon_1_1,synth_cells,47917
cyllene_pcon_1_1,timed_endpoints,87861
cyllene_pcon_1_1,wire_length_um,326452
cyllene_pcon_2_1_1,bench_rs_symbols_per_cycle,6.8862
cyllene_pcon_2_1_1,bench_workload_end_ns,28088
cyllene_pcon_2_1_1,cell_area_um2,9654.13
cyllene_pcon_2_1_1,core_area_um2,24628.7
cyllene_pcon_2_1_1,die_area_um2,25596.8
cyllene_pcon_2_1_1,excepted_endpoints,1218
cyllene_pcon_2_1_1,exceptions,38
cyllene_pcon_2_1_1,hold_slack_ns,0.009103
cyllene_pcon_2_1_1,max_delays_ns,14.6667
cyllene_pcon_2_1_1,period_ns,0.88889
cyllene_pcon_2_1_1,power_mw,58.8769
cyllene_pcon_2_1_1,rs_capacity_gbps,61.9758
cyllene_pcon_2_1_1,setup_slack_ns,0.215482
cyllene_pcon_2_1_1,synth_cells,42010
cyllene_pcon_2_1_1,timed_endpoints,89364
cyllene_pcon_2_1_1,wire_length_um,372861
cyllene_pcon_3_0_1,bench_rs_symbols_per_cycle,6.8937
cyllene_pcon_3_0_1,bench_workload_end_ns,28088
cyllene_pcon_3_0_1,cell_area_um2,9581.93
cyllene_pcon_3_0_1,core_area_um2,24628.7
cyllene_pcon_3_0_1,die_area_um2,25596.8
cyllene_pcon_3_0_1,excepted_endpoints,5296
cyllene_pcon_3_0_1,exceptions,38
cyllene_pcon_3_0_1,hold_slack_ns,0.009986
cyllene_pcon_3_0_1,max_delays_ns,24.2222
cyllene_pcon_3_0_1,period_ns,0.74074
cyllene_pcon_3_0_1,power_mw,62.9949
cyllene_pcon_3_0_1,rs_capacity_gbps,74.452
cyllene_pcon_3_0_1,setup_slack_ns,0.056785
cyllene_pcon_3_0_1,synth_cells,42963
cyllene_pcon_3_0_1,timed_endpoints,89364
cyllene_pcon_3_0_1,wire_length_um,368724
cyllene_pcon_3_1_1,bench_rs_symbols_per_cycle,6.8937
cyllene_pcon_3_1_1,bench_workload_end_ns,28088
cyllene_pcon_3_1_1,cell_area_um2,9610.52
cyllene_pcon_3_1_1,core_area_um2,24628.7
cyllene_pcon_3_1_1,die_area_um2,25596.8
cyllene_pcon_3_1_1,excepted_endpoints,5358
cyllene_pcon_3_1_1,exceptions,38
cyllene_pcon_3_1_1,hold_slack_ns,0.00957
cyllene_pcon_3_1_1,max_delays_ns,24.2222
cyllene_pcon_3_1_1,period_ns,0.74074
cyllene_pcon_3_1_1,power_mw,62.8691
cyllene_pcon_3_1_1,rs_capacity_gbps,74.452
cyllene_pcon_3_1_1,setup_slack_ns,0.039783
cyllene_pcon_3_1_1,synth_cells,42764
cyllene_pcon_3_1_1,timed_endpoints,89538
cyllene_pcon_3_1_1,wire_length_um,366866
cyllene_pcon_flush_start,bench_rs_symbols_per_cycle,6.8862
cyllene_pcon_flush_start,bench_workload_end_ns,28088
cyllene_pcon_flush_start,cell_area_um2,9654.13
cyllene_pcon_flush_start,core_area_um2,24628.7
cyllene_pcon_flush_start,die_area_um2,25596.8
cyllene_pcon_flush_start,excepted_endpoints,1218
cyllene_pcon_flush_start,exceptions,38
cyllene_pcon_flush_start,hold_slack_ns,0.009103
cyllene_pcon_flush_start,max_delays_ns,14.6667
cyllene_pcon_flush_start,period_ns,0.88889
cyllene_pcon_flush_start,power_mw,58.8769
cyllene_pcon_flush_start,rs_capacity_gbps,61.9758
cyllene_pcon_flush_start,setup_slack_ns,0.215482
cyllene_pcon_flush_start,synth_cells,42032
cyllene_pcon_flush_start,timed_endpoints,89364
cyllene_pcon_flush_start,wire_length_um,372860
cyllene_pcon_metal_revision,bench_rs_symbols_per_cycle,6.8862
cyllene_pcon_metal_revision,bench_workload_end_ns,28088
cyllene_pcon_metal_revision,cell_area_um2,9654.13
cyllene_pcon_metal_revision,core_area_um2,24628.7
cyllene_pcon_metal_revision,die_area_um2,25596.8
cyllene_pcon_metal_revision,excepted_endpoints,1218
cyllene_pcon_metal_revision,exceptions,38
cyllene_pcon_metal_revision,hold_slack_ns,0.009103
cyllene_pcon_metal_revision,max_delays_ns,14.6667
cyllene_pcon_metal_revision,period_ns,0.88889
cyllene_pcon_metal_revision,power_mw,58.8775
cyllene_pcon_metal_revision,rs_capacity_gbps,61.9758
cyllene_pcon_metal_revision,setup_slack_ns,0.215482
cyllene_pcon_metal_revision,synth_cells,41996
cyllene_pcon_metal_revision,timed_endpoints,89352
cyllene_pcon_metal_revision,wire_length_um,372723
