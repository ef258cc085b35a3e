name,figure,value
celle_ec,bench_cycles,63582
celle_ec,bench_lanes,11
celle_ec,bench_passthrough_latency,2
celle_ec,bench_residual_latency,3
celle_ec,bench_symbol_cycles,11240
celle_ec,cell_area_um2,13105.8
celle_ec,core_area_um2,51891.1
celle_ec,die_area_um2,55716.6
celle_ec,excepted_endpoints,6246
celle_ec,exceptions,18
celle_ec,hold_slack_ns,0.007417
celle_ec,lane_cycles,123640
celle_ec,max_delays_ns,22.6136
celle_ec,period_ns,0.7407
celle_ec,power_mw,122.546
celle_ec,setup_slack_ns,0.040316
celle_ec,synth_cells,67857
celle_ec,timed_endpoints,69502
celle_ec,wire_length_um,804782
celle_ec_1500,bench_cycles,63582
celle_ec_1500,bench_lanes,11
celle_ec_1500,bench_passthrough_latency,2
celle_ec_1500,bench_residual_latency,3
celle_ec_1500,bench_symbol_cycles,11240
celle_ec_1500,cell_area_um2,13203.1
celle_ec_1500,core_area_um2,51891.1
celle_ec_1500,die_area_um2,55716.6
celle_ec_1500,excepted_endpoints,6246
celle_ec_1500,exceptions,18
celle_ec_1500,hold_slack_ns,0.009226
celle_ec_1500,lane_cycles,123640
celle_ec_1500,max_delays_ns,22.436
celle_ec_1500,period_ns,0.6667
celle_ec_1500,power_mw,137.046
celle_ec_1500,setup_slack_ns,0.0279
celle_ec_1500,synth_cells,68640
celle_ec_1500,timed_endpoints,69502
celle_ec_1500,wire_length_um,823612
