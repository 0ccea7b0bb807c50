name,figure,value
rbf_part,bench_latency_cycles,123
rbf_part,bench_output_interval_cycles,40
rbf_part,cell_area_um2,10780.8
rbf_part,core_area_um2,25496.6
rbf_part,die_area_um2,26200.1
rbf_part,excepted_endpoints,0
rbf_part,exceptions,2
rbf_part,hold_slack_ns,-0.00297
rbf_part,period_ns,0.909
rbf_part,power_mw,46.273
rbf_part,setup_slack_ns,-0.072677
rbf_part,synth_cells,77977
rbf_part,timed_endpoints,48604
rbf_part,wire_length_um,460244
