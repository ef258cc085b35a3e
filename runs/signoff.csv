name,figure,value
celle_ec,bench_cycles,63582
celle_ec,bench_lanes,11
celle_ec,bench_passthrough_latency,2
celle_ec,bench_residual_latency,3
celle_ec,bench_symbol_cycles,11240
celle_ec,cell_area_um2,13223.3
celle_ec,core_area_um2,51891.1
celle_ec,die_area_um2,55716.6
celle_ec,excepted_endpoints,6274
celle_ec,exceptions,18
celle_ec,hold_slack_ns,0.010296
celle_ec,lane_cycles,123640
celle_ec,max_delays_ns,22.6136
celle_ec,period_ns,0.7407
celle_ec,power_mw,122.828
celle_ec,setup_slack_ns,0.034193
celle_ec,synth_cells,68057
celle_ec,timed_endpoints,69503
celle_ec,wire_length_um,844962
celle_ec_1500,bench_cycles,63582
celle_ec_1500,bench_lanes,11
celle_ec_1500,bench_passthrough_latency,2
celle_ec_1500,bench_residual_latency,3
celle_ec_1500,bench_symbol_cycles,11240
celle_ec_1500,cell_area_um2,13537.9
celle_ec_1500,core_area_um2,51891.1
celle_ec_1500,die_area_um2,55716.6
celle_ec_1500,excepted_endpoints,6270
celle_ec_1500,exceptions,18
celle_ec_1500,hold_slack_ns,0.009921
celle_ec_1500,lane_cycles,123640
celle_ec_1500,max_delays_ns,22.436
celle_ec_1500,period_ns,0.6667
celle_ec_1500,power_mw,138.448
celle_ec_1500,setup_slack_ns,0.013686
celle_ec_1500,synth_cells,71868
celle_ec_1500,timed_endpoints,69501
celle_ec_1500,wire_length_um,812827
