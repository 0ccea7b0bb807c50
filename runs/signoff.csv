name,figure,value
kahayan_rbf,bench_latency_cycles,123
kahayan_rbf,bench_output_interval_cycles,40
kahayan_rbf,bench_traffic_start_ns,25545.6
kahayan_rbf,cell_area_um2,4304.44
kahayan_rbf,core_area_um2,152444
kahayan_rbf,die_area_um2,154010
kahayan_rbf,excepted_endpoints,156
kahayan_rbf,exceptions,16
kahayan_rbf,hold_slack_ns,0.003361
kahayan_rbf,max_delays_ns,0.909
kahayan_rbf,period_ns,0.909
kahayan_rbf,power_mw,208.952
kahayan_rbf,setup_slack_ns,0.008231
kahayan_rbf,synth_cells,26335
kahayan_rbf,timed_endpoints,16411
kahayan_rbf,wire_length_um,329147
kahayan_rbf_eco,bench_latency_cycles,123
kahayan_rbf_eco,bench_output_interval_cycles,40
kahayan_rbf_eco,bench_traffic_start_ns,25545.6
kahayan_rbf_eco,cell_area_um2,4304.44
kahayan_rbf_eco,changed_cells_pct,0.00616694
kahayan_rbf_eco,core_area_um2,152444
kahayan_rbf_eco,die_area_um2,154010
kahayan_rbf_eco,excepted_endpoints,156
kahayan_rbf_eco,exceptions,16
kahayan_rbf_eco,hold_slack_ns,0.002083
kahayan_rbf_eco,max_delays_ns,0.909
kahayan_rbf_eco,period_ns,0.909
kahayan_rbf_eco,power_mw,209.694
kahayan_rbf_eco,setup_slack_ns,0.0004
kahayan_rbf_eco,synth_cells,26335
kahayan_rbf_eco,timed_endpoints,16411
kahayan_rbf_eco,wire_length_um,329147
rbf_part,bench_latency_cycles,123
rbf_part,bench_output_interval_cycles,40
rbf_part,bench_traffic_start_ns,25545.6
rbf_part,cell_area_um2,10994.5
rbf_part,core_area_um2,25496.6
rbf_part,die_area_um2,26200.1
rbf_part,excepted_endpoints,0
rbf_part,exceptions,2
rbf_part,hold_slack_ns,0.003667
rbf_part,period_ns,0.909
rbf_part,power_mw,46.56
rbf_part,setup_slack_ns,0.007796
rbf_part,synth_cells,76534
rbf_part,timed_endpoints,48800
rbf_part,wire_length_um,451055
rbf_part_eco,bench_latency_cycles,123
rbf_part_eco,bench_output_interval_cycles,40
rbf_part_eco,bench_traffic_start_ns,25545.6
rbf_part_eco,cell_area_um2,10994.5
rbf_part_eco,changed_cells_pct,0.00129661
rbf_part_eco,core_area_um2,25496.6
rbf_part_eco,die_area_um2,26200.1
rbf_part_eco,excepted_endpoints,0
rbf_part_eco,exceptions,2
rbf_part_eco,hold_slack_ns,0.003968
rbf_part_eco,period_ns,0.909
rbf_part_eco,power_mw,46.719
rbf_part_eco,setup_slack_ns,0.000385
rbf_part_eco,synth_cells,76534
rbf_part_eco,timed_endpoints,48800
rbf_part_eco,wire_length_um,451055
