name,figure,value
merlin_nlu,bench_gelu_latency_cycles,12
merlin_nlu,bench_gelu_row_cycles,256
merlin_nlu,bench_layernorm_row_cycles,273
merlin_nlu,bench_softmax_row_cycles,537
merlin_nlu,bench_traffic_end_ns,14487
merlin_nlu,bench_traffic_start_ns,1437
merlin_nlu,cell_area_um2,8116.2
merlin_nlu,core_area_um2,18685.7
merlin_nlu,die_area_um2,19317.9
merlin_nlu,excepted_endpoints,4856
merlin_nlu,exceptions,11
merlin_nlu,hold_slack_ns,0.013329
merlin_nlu,max_delays_ns,1
merlin_nlu,period_ns,1
merlin_nlu,power_mw,35.489
merlin_nlu,setup_slack_ns,0.028644
merlin_nlu,synth_cells,47355
merlin_nlu,timed_endpoints,36126
merlin_nlu,wire_length_um,293324
merlin_nlu_eco1,bench_gelu_latency_cycles,12
merlin_nlu_eco1,bench_gelu_row_cycles,256
merlin_nlu_eco1,bench_layernorm_row_cycles,273
merlin_nlu_eco1,bench_softmax_row_cycles,537
merlin_nlu_eco1,bench_traffic_end_ns,14487
merlin_nlu_eco1,bench_traffic_start_ns,1437
merlin_nlu_eco1,cell_area_um2,8105.4
merlin_nlu_eco1,core_area_um2,18685.7
merlin_nlu_eco1,die_area_um2,19317.9
merlin_nlu_eco1,excepted_endpoints,4536
merlin_nlu_eco1,exceptions,11
merlin_nlu_eco1,hold_slack_ns,0.014204
merlin_nlu_eco1,max_delays_ns,1
merlin_nlu_eco1,period_ns,1
merlin_nlu_eco1,power_mw,35.5746
merlin_nlu_eco1,setup_slack_ns,0.020043
merlin_nlu_eco1,synth_cells,47086
merlin_nlu_eco1,timed_endpoints,36124
merlin_nlu_eco1,wire_length_um,289374
merlin_nlu_eco2,bench_gelu_latency_cycles,12
merlin_nlu_eco2,bench_gelu_row_cycles,256
merlin_nlu_eco2,bench_layernorm_row_cycles,273
merlin_nlu_eco2,bench_softmax_row_cycles,537
merlin_nlu_eco2,bench_traffic_end_ns,14487
merlin_nlu_eco2,bench_traffic_start_ns,1437
merlin_nlu_eco2,cell_area_um2,8105.4
merlin_nlu_eco2,core_area_um2,18685.7
merlin_nlu_eco2,die_area_um2,19317.9
merlin_nlu_eco2,excepted_endpoints,4536
merlin_nlu_eco2,exceptions,11
merlin_nlu_eco2,hold_slack_ns,0.013107
merlin_nlu_eco2,max_delays_ns,1
merlin_nlu_eco2,period_ns,1
merlin_nlu_eco2,power_mw,35.5746
merlin_nlu_eco2,setup_slack_ns,0.020043
merlin_nlu_eco2,synth_cells,47086
merlin_nlu_eco2,timed_endpoints,36126
merlin_nlu_eco2,wire_length_um,289376
merlin_nlu_x8,bench_gelu_latency_cycles,11
merlin_nlu_x8,bench_gelu_row_cycles,128
merlin_nlu_x8,bench_layernorm_row_cycles,151
merlin_nlu_x8,bench_softmax_row_cycles,287
merlin_nlu_x8,bench_traffic_end_ns,8342
merlin_nlu_x8,bench_traffic_start_ns,1437
merlin_nlu_x8,cell_area_um2,13305.7
merlin_nlu_x8,core_area_um2,27970.3
merlin_nlu_x8,die_area_um2,28742.4
merlin_nlu_x8,excepted_endpoints,5656
merlin_nlu_x8,exceptions,11
merlin_nlu_x8,hold_slack_ns,0.002445
merlin_nlu_x8,max_delays_ns,1
merlin_nlu_x8,period_ns,1
merlin_nlu_x8,power_mw,44.7666
merlin_nlu_x8,setup_slack_ns,0.026806
merlin_nlu_x8,synth_cells,79390
merlin_nlu_x8,timed_endpoints,55084
merlin_nlu_x8,wire_length_um,547237
merlin_nlu_x8_1100,bench_gelu_latency_cycles,11
merlin_nlu_x8_1100,bench_gelu_row_cycles,128
merlin_nlu_x8_1100,bench_layernorm_row_cycles,151
merlin_nlu_x8_1100,bench_softmax_row_cycles,287
merlin_nlu_x8_1100,bench_traffic_end_ns,7712
merlin_nlu_x8_1100,bench_traffic_start_ns,1435
merlin_nlu_x8_1100,cell_area_um2,13652.4
merlin_nlu_x8_1100,core_area_um2,27970.3
merlin_nlu_x8_1100,die_area_um2,28742.4
merlin_nlu_x8_1100,excepted_endpoints,5656
merlin_nlu_x8_1100,exceptions,11
merlin_nlu_x8_1100,hold_slack_ns,0.011973
merlin_nlu_x8_1100,max_delays_ns,0.909
merlin_nlu_x8_1100,period_ns,0.909
merlin_nlu_x8_1100,power_mw,47.0404
merlin_nlu_x8_1100,setup_slack_ns,0.015072
merlin_nlu_x8_1100,synth_cells,83312
merlin_nlu_x8_1100,timed_endpoints,55084
merlin_nlu_x8_1100,wire_length_um,541862
