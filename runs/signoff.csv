name,figure,value
celle_ec,bench_cycles,63582
celle_ec,bench_lanes,11
celle_ec,bench_passthrough_latency,2
celle_ec,bench_residual_latency,3
celle_ec,bench_symbol_cycles,11240
celle_ec,cell_area_um2,13300.8
celle_ec,core_area_um2,52170.4
celle_ec,die_area_um2,57135.5
celle_ec,excepted_endpoints,6242
celle_ec,exceptions,18
celle_ec,hold_slack_ns,0.009505
celle_ec,lane_cycles,123640
celle_ec,max_delays_ns,22.6136
celle_ec,period_ns,0.7407
celle_ec,power_mw,123.233
celle_ec,setup_slack_ns,0.032624
celle_ec,synth_cells,70359
celle_ec,timed_endpoints,69496
celle_ec,wire_length_um,845365
celle_ec_eco1,bench_cycles,63582
celle_ec_eco1,bench_lanes,11
celle_ec_eco1,bench_passthrough_latency,2
celle_ec_eco1,bench_residual_latency,3
celle_ec_eco1,bench_symbol_cycles,11240
celle_ec_eco1,cell_area_um2,13301.6
celle_ec_eco1,core_area_um2,52170.4
celle_ec_eco1,die_area_um2,57135.5
celle_ec_eco1,excepted_endpoints,6242
celle_ec_eco1,exceptions,18
celle_ec_eco1,hold_slack_ns,0.009505
celle_ec_eco1,lane_cycles,123640
celle_ec_eco1,max_delays_ns,22.6136
celle_ec_eco1,period_ns,0.7407
celle_ec_eco1,power_mw,123.235
celle_ec_eco1,setup_slack_ns,0.031773
celle_ec_eco1,synth_cells,67915
celle_ec_eco1,timed_endpoints,69496
celle_ec_eco1,wire_length_um,846829
