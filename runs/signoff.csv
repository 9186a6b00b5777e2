name,figure,value
lopburi_bank,bench_cycles,13787
lopburi_bank,bench_decode_lanes,2
lopburi_bank,bench_hit_latency_cycles,12
lopburi_bank,bench_read_gbps,35.206
lopburi_bank,cell_area_um2,11829.4
lopburi_bank,core_area_um2,53520.3
lopburi_bank,die_area_um2,54873.3
lopburi_bank,excepted_endpoints,268
lopburi_bank,exceptions,14
lopburi_bank,hold_slack_ns,0.002013
lopburi_bank,max_delays_ns,0.909
lopburi_bank,period_ns,0.909
lopburi_bank,power_mw,154.074
lopburi_bank,read_gbps_per_lane,17.603
lopburi_bank,setup_slack_ns,0.035226
lopburi_bank,synth_cells,67149
lopburi_bank,timed_endpoints,62136
lopburi_bank,wire_length_um,694529
lopburi_bank-eco,bench_cycles,13787
lopburi_bank-eco,bench_decode_lanes,2
lopburi_bank-eco,bench_hit_latency_cycles,12
lopburi_bank-eco,bench_read_gbps,35.206
lopburi_bank-eco,cell_area_um2,11829.4
lopburi_bank-eco,core_area_um2,53520.3
lopburi_bank-eco,die_area_um2,54873.3
lopburi_bank-eco,excepted_endpoints,268
lopburi_bank-eco,exceptions,14
lopburi_bank-eco,hold_slack_ns,0.00151
lopburi_bank-eco,max_delays_ns,0.909
lopburi_bank-eco,period_ns,0.909
lopburi_bank-eco,power_mw,154.603
lopburi_bank-eco,read_gbps_per_lane,17.603
lopburi_bank-eco,setup_slack_ns,0.016584
lopburi_bank-eco,synth_cells,67149
lopburi_bank-eco,timed_endpoints,62136
lopburi_bank-eco,wire_length_um,694529
lopburi_bank_lanes4,bench_cycles,7786
lopburi_bank_lanes4,bench_decode_lanes,4
lopburi_bank_lanes4,bench_hit_latency_cycles,12
lopburi_bank_lanes4,bench_read_gbps,70.407
lopburi_bank_lanes4,cell_area_um2,12913.5
lopburi_bank_lanes4,core_area_um2,55209.5
lopburi_bank_lanes4,die_area_um2,56583.5
lopburi_bank_lanes4,excepted_endpoints,268
lopburi_bank_lanes4,exceptions,14
lopburi_bank_lanes4,hold_slack_ns,0.001923
lopburi_bank_lanes4,max_delays_ns,0.909
lopburi_bank_lanes4,period_ns,0.909
lopburi_bank_lanes4,power_mw,164.212
lopburi_bank_lanes4,read_gbps_per_lane,17.6017
lopburi_bank_lanes4,setup_slack_ns,0.03516
lopburi_bank_lanes4,synth_cells,75212
lopburi_bank_lanes4,timed_endpoints,62112
lopburi_bank_lanes4,wire_length_um,737917
