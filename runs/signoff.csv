name,figure,value
celle_ec,bench_cycles,63582
celle_ec,bench_lanes,11
celle_ec,bench_passthrough_latency,2
celle_ec,bench_residual_latency,3
celle_ec,bench_symbol_cycles,11240
celle_ec,cell_area_um2,13113.7
celle_ec,core_area_um2,51891.1
celle_ec,die_area_um2,55716.6
celle_ec,excepted_endpoints,6242
celle_ec,exceptions,18
celle_ec,hold_slack_ns,0.009698
celle_ec,lane_cycles,123640
celle_ec,max_delays_ns,22.6136
celle_ec,period_ns,0.7407
celle_ec,power_mw,122.745
celle_ec,setup_slack_ns,0.026207
celle_ec,synth_cells,67730
celle_ec,timed_endpoints,69496
celle_ec,wire_length_um,835516
celle_ec_eco2,bench_cycles,63582
celle_ec_eco2,bench_lanes,11
celle_ec_eco2,bench_passthrough_latency,2
celle_ec_eco2,bench_residual_latency,3
celle_ec_eco2,bench_symbol_cycles,11240
celle_ec_eco2,cell_area_um2,13113.7
celle_ec_eco2,core_area_um2,51891.1
celle_ec_eco2,die_area_um2,55716.6
celle_ec_eco2,excepted_endpoints,6242
celle_ec_eco2,exceptions,18
celle_ec_eco2,hold_slack_ns,0.009698
celle_ec_eco2,lane_cycles,123640
celle_ec_eco2,max_delays_ns,22.6136
celle_ec_eco2,period_ns,0.7407
celle_ec_eco2,power_mw,122.745
celle_ec_eco2,setup_slack_ns,0.026207
celle_ec_eco2,synth_cells,67948
celle_ec_eco2,timed_endpoints,69498
celle_ec_eco2,wire_length_um,835656
